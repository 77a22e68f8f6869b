.. ===========================================================================
.. shard_07_clock_tree_and_routing.rst : runs 07 to 09 of pht_shard
.. ===========================================================================

==========================================
Runs 07 to 09: clock tree, routing and GDS
==========================================

These runs took the shard from placement through the clock tree, global
and detailed routing, fill and extraction to GDS. Each ran on 8 threads
(``make final-shard``). Timing is the flow's own report in its own mode
(``scan_en`` and ``test_mode`` free), setup at the slow corner and hold at
the fast one, both corners in one session.

Run 07: memories on the register tree
======================================

The tree builder puts the memories on a macro tree of their own. The first
tree took the memories' clock pins off the net before the build and hung
each one on the nearest leaf net of the register tree. The leaf buffers lay
35 to 78 um from the memory pins, and the memories were clocked 323 to 350
ps after the source against a register mean of 253 ps. A late memory clock
takes its lateness from the read path, which must keep 40 ps of slack.

Each memory now gets a buffer of its own at its clock pin, fed from the
nearest tree net whose arrival lies 40 to 80 ps ahead of the registers'
mean (flow/common/clock.tcl). The memories then arrived at 273 to 303 ps
against a mean of 256 ps, 20 to 50 ps late instead of 70 to 100, because the
branch nets lie 57 to 129 um away. The stock tree, with the memories left
on the net, clocked them 6 to 60 ps early but ended 19 ps short in setup.

Run 08: routability
===================

With the placement density of run 06 (0.62), the logic of the middle band
was packed to about 60% and global routing was still removing overflow
after 26 extra iterations (stopped after 10 minutes). A density of 0.45 with
routability-driven placement spread the logic into the channels between
the memory pairs, and global routing ended without overflow after 27 extra
iterations, in 4 minutes. Timing after global routing was 138.5 ps short:

- Passed lanes (``rsp_in`` to ``rsp_out``) ran through one synthesis buffer
  driving 39 fF of detoured wire (247 ps), because the reroute after repair
  had lengthened nets that repair had judged short.
- The input queue's clock gates took their enable from the request bus
  (610 ps input delay), and the gates are clocked 130 ps ahead of the
  registers (-80 ps at the gate).

Three changes followed. Repair before routing cuts nets longer than 80 um,
and global routing repairs in two rounds, each followed by the incremental
reroute. The input queue's gates now open on the free slot under the write
pointer whether or not a request arrives, so their enable comes from
registers (RTL change, bench unchanged and passing). The scan constraints
no longer time a chain port of one clock against the flops of the other
(5,700 hold endpoints at the tree stage came from the 250 ps between the
two trees' mean arrivals), and each stage reads its constraints after the
parasitics are estimated, since the port budgets count from the tree's
mean arrival.

Run 09: routed to GDS
=====================

The figures of the three runs are given in the following table. Cells
exclude the 2,580 taps and, after routing, the fillers.

==========================  ==========  ==========  ==========  ==========
Figure                      Placement   Tree        Global      Final
                                                    route       (extracted)
==========================  ==========  ==========  ==========  ==========
Setup WNS (ps)              -49.3       +8.5        +9.6        -14.2
Setup TNS (ps)              -3,029      0           0           -80.5
Hold WNS (ps)               +9.5        -17.2       +15.1       +9.0
Overflow                    \-          \-          0           \-
Router violations           \-          \-          \-          0
Standard cells              26,587      30,399      31,113      \-
SLVT share (%)              10.6        9.9         10.7        \-
Utilization (%)             50.8        52.8        53.4        53.45
==========================  ==========  ==========  ==========  ==========

Detailed routing took 41.5 minutes (5 hours of CPU) and ended with no
violation after 64 iterations at most, with 382,711 vias. The worst setup
paths after extraction start at an unnamed flop of the schedule stage
(-14.2 ps into ``issue_page``) and at the read stage's source index (-13.4 ps
into ``u_update.lane``). The clock tree's latency runs from 121 ps at the
input queue's clock gates to 311 ps at the registers.

Extraction first found the memories' own clock nets named like their
buffers, so that the parasitics read those nodes as pins. Nets that share a
name with an instance are now renamed before extraction. The first GDS
stream failed because KLayout takes the format from the file name.

The utilization of 53.45% (check-utilization) misses the target of 52% by
1.45 points. Sign-off of this database is recorded in runs/signoff.rst.
