.. ===========================================================================
.. shard_15_rebuild.rst : pht_shard run 15, rebuild on the final RTL
.. ===========================================================================

======================================================================
pht_shard run 15: rebuild on the RTL with overflow words
======================================================================

Run 15 is ``make -j3 signoff THREADS=8 SIGNOFF_JOBS=6`` from an empty build
folder, on the RTL of commit ``628a680`` (overflow words, first-free
placement, write-back below two free entries). The make was stopped four
times on a stage that failed or missed its figure, the cause was fixed in a
commit, and the make was started again, so each restart reran the stages
whose inputs had changed. Timing is the flow's own report in its own mode,
setup at the slow corner and hold at the fast one.

1 Restarts
==========

The following table gives each attempt, how far it went and what it
changed for the next one.

=======  ========  ==========================  ==================================================
Attempt  Commit    Stopped at                  Cause and fix
=======  ========  ==========================  ==================================================
1        d54e109   tree stage                  repair_design stopped with ORD-2018 on a buffer
                                               that the chain order had removed; the trees and
                                               the chain order now run in one session and the
                                               repair in a second (``cts_repair.tcl``)
2        6c156b3   global route, -30.3 ps      a wire limit of 50 um strung seven repeaters along
                                               the passed lanes (``rsp_in[200]`` to
                                               ``rsp_out[300]``); back to 80 um
3        5892885   tree stage, -19.6 ps        hold repair put a 35 ps delay cell on each bus
                                               input ahead of the split to the feedthrough; the
                                               bus's minimum input delay is now 30 ps
4        f2037e7   tree stage, -15.3 ps        the side group's kind bit into the frame stock;
                                               the hub segment is now budgeted at 120 ps, from
                                               top run P's 104 ps, and ``bus_in`` at 570 ps
5        1d98ba6   global route, -44.7 ps      the final incremental route detoured five passed
                                               lanes (``rsp_in[148]`` to ``rsp_out[248]``: 21.7
                                               fF on one segment); the lanes' feedthrough is now
                                               budgeted at 180 ps from top run P's measurements
6        90c38fd   see section 2
=======  ========  ==========================  ==================================================

A trial that instead held the feedthrough nets during hold repair left
1,175 hold buffers and 32.2 ps of hold unrepaired on registers behind them,
and was not used. Attempt 2 also showed the effect of the router's
priority for the worst 10% of nets: its global route needed 11 extra rounds
against 41 for the trial run 14.

2 Results
=========

The stage figures of attempt 6 are given in the following table. Cells
exclude the 2,652 taps, and utilization counts standard cells, taps and
memories over the core of 18,917.8 um2.

==========================  ============  ============  ============  ============  ============  ============
Figure                      Placement     Tree          Global        Routed        Swapped       Final
                                                        route         (extracted)                 (slew stage)
==========================  ============  ============  ============  ============  ============  ============
Setup WNS (ps)              -252.6        +8.9          +5.8          -9.1          +0.5          +0.5
Setup TNS (ps)              -22,501       0             0             -26.4         0             0
Hold WNS (ps)               +10.6         +12.1         +15.0         +6.9          +6.9          +6.9
Overflow                    \-            \-            0             \-            \-            \-
Router violations           \-            \-            \-            0             0             0
Standard cells              28,215        30,208        30,784        \-            \-            \-
SLVT share (%)              \-            \-            11.1          \-            \-            8.8
Utilization (%)             \-            \-            52.7          \-            \-            \-
==========================  ============  ============  ============  ============  ============  ============

The tree stage inserted 1,065 hold buffers and ordered the chains from
3,150 links between clock leaves to 1,086. Global routing needed 10 extra
rounds (41 in trial run 14), and its three repair rounds added 100 hold
buffers. Placement reads -252.6 ps because the nets of over 50 loads are
split there by BUFx2 buffers that only the tree stage's repair sizes.

Detailed routing took 48 minutes on eight threads (5.9 hours of CPU, 14.5
GB at its peak) and ended with no violation. The threshold-voltage stage
swapped 13 cells and held 1,035 port cells. No clock sink read over 50 ps
of typical slew, so the clock sink stage inserted nothing. The slew stage
found 21 loads on 3 nets over its 300 ps target (the limit is 320 ps),
inserted 3 buffers, routed 387 nets near them again in one attempt, and
left setup and hold where they were. The SLVT share of the final row counts
the fillers among the cells and is not comparable with the others.

3 Stages on the routed database, on trial run 14
================================================

While run 15 was being placed, the stages that follow detailed routing ran
on the routed database of trial run 14 in a scratch folder, on four threads
beside the run, with the scripts of commit ``95a31b2``. The figures of each
stage are given in the following table.

===================  ==============================================================
Stage                Result
===================  ==============================================================
threshold voltage    28 swaps, none sized; tns -432.8 to -158.0 ps, WNS -55.6 ps
clock sinks          7 buffers, 398 nets routed again, no violation, 38 minutes
memory vias          4,914 vias replaced, 36 removed
slew                 58 loads on 3 nets, 3 buffers, 337 nets routed again, one attempt
===================  ==============================================================

The first pass of the threshold-voltage repair sized six buffers up
(BUFx6f to BUFx12f) although its sequence names only swaps, so the repair
now skips sizing, buffering, pin swaps and its last pass, and a size change
is reported and not applied. The first clock sink pass routed again every
net within 10 um of a new buffer (2,531 nets) and had not finished after 50
minutes, so the margin is now 2 um. Each detailed route of a stage on the
routed database spends about 17 minutes in its first pass over the whole
shard, however few nets changed. No pin without access point (DRT-1231)
was met, so the retry was not exercised.
