.. ===========================================================================
.. shard_18_rebuild.rst : pht_shard run 18, rebuild on the final RTL
.. ===========================================================================

====================================================
pht_shard run 18: rebuild with the feedthrough stage
====================================================

Run 18 is ``make final-shard THREADS=8`` on the RTL of commit ``cecaa37``,
which holds every mend of the design review's rows P1 to P9. The shard's
own RTL is that of commit ``995cc68``, and only the package's lane places
changed after it, which the shard does not use. Synthesis does not repeat
its netlist from run to run, so the partial run 17 on ``995cc68`` was
dropped and every stage was built again.

1 Results
=========

The stage figures are given in the following table. Timing is the flow's
own report in its own mode, setup at the slow corner and hold at the fast
one. Cells exclude the 2,652 taps and the fillers, and utilization counts
standard cells, taps and memories over the core of 18,917.8 um2.

==========================  ============  ============  ============  ============  ============  ============
Figure                      Placement     Tree          Global        Routed        Swapped       Final
                                                        route         (extracted)                 (feed stage)
==========================  ============  ============  ============  ============  ============  ============
Setup WNS (ps)              -175.1        +10.0         -14.5         -15.6         -15.6         +1.1
Setup TNS (ps)              -18,917       0             -46.1         -60.5         -42.2         0
Hold WNS (ps)               +11.5         +11.6         +14.7         +12.2         +12.2         +12.1
Overflow                    \-            \-            0             \-            \-            \-
Router violations           \-            \-            \-            0             0             0
Standard cells              30,153        32,152        33,158        \-            \-            33,148
SLVT share (%)              8.9           10.4          13.5          \-            \-            \-
Utilization (%)             52.0          53.3          54.5          \-            \-            \-
==========================  ============  ============  ============  ============  ============  ============

Synthesis gave 28,279 cells. The tree stage inserted 1,062 hold buffers and
ordered the chains from 3,320 links between clock leaves to 1,111. Global
routing needed 13 extra rounds and left no overflow, and its repair rounds
added 148 hold buffers. Detailed routing took 35 minutes on eight threads
(4.1 hours of CPU, 15.7 GB at its peak) and ended with no violation. The
threshold-voltage stage swapped 9 cells and held 1,035 port cells. The
clock sink stage found two latch-table registers at 59.2 ps, gave each a
buffer and routed 146 nets again in one attempt. The slew stage found no
load over its 300 ps target.

2 Feedthrough stage
===================

Global route and the routed database missed setup on four bus
feedthroughs, ``bus_in_req`` to ``bus_out_req`` bits 33, 67, 73 and 2, by
15.6 to 1.0 ps on the extracted parasitics. The threshold-voltage stage
cannot reach them, since every cell on them is already SLVT and the port
cells are held. Each path ended in a string of single-load repeaters that
the three repair rounds at global route had added one by one, some a few
microns apart, and on bit 67 they followed the global route's detour 48 um
south of the straight line. The report lines of bit 33 on the routed
database were these (cell, x in um, arrival in ps).

::

  input30     BUFx12f    1.51   872.3
  place6471   BUFx12f    5.83   890.6
  wire9142    BUFx12f   28.94   910.7
  wire9545    BUFx6f    42.77   929.3
  wire9717    BUFx12f   45.31   947.2
  output180   BUFx6f   105.95  1014.1   slack -15.6

A new stage on the routed database (flow/pht_shard/feed_eco.tcl and
feed_eco_apply.tcl) takes every port-to-port path within 5 ps of its
setup limit, keeps the first buffer of its chain of single-load repeaters,
moves it halfway between the chain's driver and the output port's cell,
removes the others and routes the changed nets and their neighbours again.
Hold buffers are never removed. On run 18 it rebuilt six chains, removed
12 buffers and routed 516 nets again with no violation.

The final stage's report then read +1.1 ps of setup and +12.1 ps of hold.
Its worst setup path is no longer a feedthrough but a register path of the
latch stage, ``_50815_`` through two split nets of 50 loads to
``u_schedule.issue_page[36]``, which the routed database read at +8.4 ps
before the fill and the final extraction. The worst feedthrough on the
database after the stage, extracted in a separate session, was
``bus_out_req[23]`` at +5.3 ps.

3 Not checked here
==================

The sign-off run, the own checks and the top on these views are recorded
elsewhere (Whole sign-off runs). Utilization at global route is 54.5%,
above the 52.5% that ``check-utilization`` allows. The feedthrough stage
treats the effect of the repair rounds on the routed database. The repair
rounds at global route still add the repeaters, and no run has yet been
made with a repair that leaves a feedthrough's repeaters alone. The
DRT-1231 retry of the stages on the routed database was not exercised.
