.. ===========================================================================
.. shard_16_rebuild.rst : pht_shard run 16, rebuild on the mended RTL
.. ===========================================================================

==========================================================
pht_shard run 16: rebuild on the RTL with same-page order
==========================================================

Run 16 is ``make final-shard THREADS=8`` from an empty build folder on a new
machine, on the RTL of commit ``60dca3b`` (latch entry order, the repeated
pass behind an older operation on a page, the new search after a taken
kept word, cleared memory address registers, ring copies kept through a core
reset, and nine lane places in the package). A trial of the same shard RTL
with the package's eight lane places was stopped at global routing when the
package changed, because synthesis does not repeat its netlist from run to
run and every later stage would have been redone.

1 Results
=========

The stage figures are given in the following table. Timing is the flow's
own report in its own mode, setup at the slow corner and hold at the fast
one. Cells exclude the 2,652 taps and the fillers, and utilization counts
standard cells, taps and memories over the core of 18,917.8 um2.

==========================  ============  ============  ============  ============  ============  ============
Figure                      Placement     Tree          Global        Routed        Swapped       Final
                                                        route         (extracted)                 (slew stage)
==========================  ============  ============  ============  ============  ============  ============
Setup WNS (ps)              -297.6        +8.6          +5.9          -8.9          +5.2          +5.4
Setup TNS (ps)              -15,707       0             0             -49.1         0             0
Hold WNS (ps)               +15.0         +14.1         +12.6         +9.6          +9.6          +9.6
Overflow                    \-            \-            0             \-            \-            \-
Router violations           \-            \-            \-            0             0             0
Standard cells              29,659        31,686        32,508        \-            \-            32,511
SLVT share (%)              8.3           8.6           11.1          \-            \-            \-
Utilization (%)             51.9          53.3          54.1          \-            \-            \-
==========================  ============  ============  ============  ============  ============  ============

Synthesis gave 28,145 cells, against 26,793 for run 15. The entry order
adds 240 registers and their selects, and the read stage two page compares.
The tree stage inserted 1,031 hold buffers and ordered the chains from 3,334
links between clock leaves to 928. Global routing needed 16 extra rounds
and left no overflow, and its repair rounds added 42 hold buffers.
Placement reads -297.6 ps because the nets of over 50 loads are split there
by BUFx2 buffers that only the tree stage's repair sizes.

Detailed routing took 39 minutes on eight threads (4.4 hours of CPU, 15.0
GB at its peak) and ended with no violation. The threshold-voltage stage
swapped 24 cells and held 1,035 port cells. The memory via stage replaced
4,914 vias and removed 36. The slew stage found 16 loads on 3 nets between
300.4 and 304.0 ps, over its 300 ps target, inserted 3 buffers and routed 406 nets again in
one attempt, with no violation.

2 Clock sink stage
==================

The first pass through the stages on the routed database found 22 clock
pins of latch-table registers between 50.0 and 56.6 ps of typical slew, over
the stage's aim of 50 ps, and gave each a buffer. Each buffer added about
50 ps of clock latency, and the final report then read the following.

=======================  =========================================================
Figure                   First final (22 clock sink buffers)
=======================  =========================================================
Setup WNS                -0.7 ps, ``u_read.result_source_index[0]`` to
                         ``u_latch_table.g_entry[7].page[20]`` (launch clock
                         312.6 ps, capture 253.2 ps)
Hold WNS                 -4.8 ps, scan link ``g_entry[5].tag[19]`` to
                         ``g_entry[5].tag[11]`` (capture clock 50.5 ps later)
=======================  =========================================================

Sign-off judges clock slew at the typical corner against 60 ps, and every
sink already passed. The stage now buffers only sinks over 58 ps
(flow/common/routed_eco.tcl), and the stages from the clock sink stage on
were run again. The second pass inserted no clock sink buffer and gave the
final column of section 1.

3 Not checked here
==================

The sign-off run, the own checks and the top on these views are recorded
elsewhere (Whole sign-off runs). Utilization at global route is 54.1%,
above the 52.5% that ``check-utilization`` allows and the 52.7% of run 15,
in the same outline. The DRT-1231 retry of the stages on the routed
database was not exercised.
