.. ===========================================================================
.. pht_top_route.rst : pht_top run I, clock trunk to GDS
.. ===========================================================================

==================================
pht_top run I: clock trunk to GDS
==================================

Run I is one pass of ``make final-top`` on 8 threads, on the views of the
routed shard of shard run 09 (abstract LEF, and one timing model a corner,
each written in a session of its own from the extracted shard). Timing is
the flow's own report in its own mode, in which ``scan_en``, ``test_mode``
and the raw resets are free, setup at the slow corner and hold at the fast
one.

1 Clock trunk and balance
=========================

The shard's view session measured 269.9 ps from the shard's ``clk`` pin to
the mean of its registers. The trunk from the west edge reached the four
shard pins at 251, 312, 372 and 418 ps, one channel repeater apart. Delay
buffers ahead of the three nearer tap buffers brought them to 420, 406, 411
and 418 ps. The shards' registers then sat at 648 ps, and 11 buffers ahead
of the hub's tree root brought its registers to 652 ps.

The clock insertion of about 650 ps at the top is the cost of balancing to
the shard's own 270 ps behind a trunk of 420 ps. Nearly half of the
trunk's delay lies between the port and the first repeater, where the port
drives the hub's tree root as well. A stronger first stage and a trunk
that starts at the strip's middle are the next steps.

2 Figures
=========

The figures of the stages are given in the following table. Cells exclude
the 10,762 taps.

==========================  ==========  ==========  ==========
Figure                      Placement   Tree        Global
                                                    route
==========================  ==========  ==========  ==========
Setup WNS (ps)              -604.0      -105.2      -243.6
Setup TNS (ns)              -1,175.6    -174.9      -118.8
Hold WNS (ps)               +29.8       +12.4       +14.1
Overflow                    \-          \-          0
Standard cells              32,912      40,086      41,171
SLVT share (%)              11.9        10.9        11.4
Utilization (%)             68.6        69.1        69.2
==========================  ==========  ==========  ==========

The placement figures come from ideal clocks at the top against shard
models whose arcs hold the shard's 270 ps of clock latency, so they say
little. From the tree on, the worst paths are those of the flow's own mode:
the raw resets through the ``test_mode`` bypass into every hub register
(bounded at 1000 ps from an input delay of 653 ps, the tree's mean
arrival), ``scan_en`` and ``test_mode`` at the same reference, and the
shard chain ports, which cross up to 600 um of the strip against a fifth of
the period. In the func and mbist modes of sign-off the test controls are
held, and the raw resets reach only their synchronisers. Hold repair at the
tree inserted 5,611 buffers, at global routing 638 more.

3 Routing and final
===================

Detailed routing took 63 minutes (7.6 hours of CPU, 26.7 GB at its peak)
and stopped at 6 violations after 49 iterations. After extraction, the
flow's own mode shows -521.9 ps of setup and -18.6 ps of hold, from the
raw resets, the test controls and the chain ports. In sign-off's func and
mbist modes the functional paths meet setup and hold (runs/signoff.rst).
