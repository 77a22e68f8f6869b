.. ===========================================================================
.. signoff.rst : whole sign-off runs of pht_shard and pht_top
.. ===========================================================================

===================
Whole sign-off runs
===================

1 pht_shard
===========

1.0 Shard run 13
----------------

Shard run 13 is the rebuild of the shard from an empty build folder, with
the slew stage on its routed database (run record "pht_shard run 13:
rebuilt from an empty build folder, one slew buffer"). A first run on the
database without that stage (``-j 3 --record``) failed electrical on 25
pins of one net over the 0.32 ns slew limit (0.349 ns at FF) and was
stopped after 18 checks, with slack passed in every mode and corner. On
the database with the stage, ``signoff run signoff/pht_shard.toml -j 10
--record`` (build/signoff/pht_shard, 22 minutes, with the top's flow
running beside it) ended in SIGNOFF PASS, with 27 checks passed and
frozen, antenna, rebuilt, levels, goals, faults and record not applicable.
Its figures are given in the following table, beside run 12's.

=======================  ==========================  ==========================
Figure                   Run 13                      Run 12
=======================  ==========================  ==========================
Setup slack (SS)         +5.55 ps (func and mbist)   +5.4 ps
Hold slack (FF)          +6.5 ps, every mode         +7.9 ps
Clock slew (TT)          49.1 ps (limit 60)          59.6 ps
Port skew                23.0 ps                     \-
IR drop                  0.20% (1.39 mV)             0.20% (1.39 mV)
drc                      0 judged, 24,941 stock      0 judged, 24,957 stock
                         markers on 42 windows       markers on 42 windows
Mutants                  29 of 30, 19 of 20          29 of 30, 19 of 20
Coverage                 100% lines and branches     100% lines and branches
Power (workload)         30.9 mW                     31.1 mW
Utilization              52.22%                      52.15%
Wire length              328,333 um                  329,885 um
=======================  ==========================  ==========================

``make check-utilization`` on run 13's final database passed at 52.22% of
the core (at most 52.5%). The other own checks need the routed top, which
was not finished on run 13's views, and were not run on it.

1.0.1 Shard run 12
..................

Shard run 12 is run 11's routed database with the grid's vias on the table
memories given M4 pads that stand clean without the memories' bars, 36 of
4,950 such vias taken out next to signal pins
(run record "pht_shard run 12: memory vias whose M4 pads stand clean on
their own"). ``signoff run signoff/pht_shard.toml -j 6
--record`` on the first form of the stage ended in SIGNOFF PASS, but that
form left the cuts of the two-row vias outside their pads, which only the
top's drc showed. On the mended stage, ``signoff run
signoff/pht_shard.toml -j 6 --record`` (build/signoff/pht_shard, 15
minutes, on the bench with the miss slot cases) ended in SIGNOFF PASS with
27 checks passed and frozen, antenna, rebuilt, levels, goals, faults and
record not applicable. Every recorded figure equals run 11's
(runs/signoff.csv unchanged for the shard): setup +5.4 ps, hold +7.9 ps,
clock slew 59.6 ps, IR drop 0.20% (1.39 mV), drc 0 judged with 24,957
stock-block markers on 42 windows, lvs passed, mutants 29 of 30 and 19 of
20, coverage 100% of lines and branches, power 31.1 mW.

1.1 Shard run 11
----------------

``signoff run signoff/pht_shard.toml -j 4`` on the routed database of shard
run 11 ended in SIGNOFF FAIL with 26 checks passed. Only clocks failed, on
two latch-table registers at 115.45 and 92.3 ps of clock slew against
60 ps at TT (runs/shard_11_outline.rst, section 4). After the clock sink
buffers, ``signoff run signoff/pht_shard.toml -j 8 --record`` on the new
database (build/signoff/pht_shard) ended in SIGNOFF PASS with 27 checks
passed and frozen, antenna, rebuilt, levels, goals, faults and record not
applicable. The main figures are given in the following table.

==========================  ===============================================
Figure                      Value
==========================  ===============================================
setup slack, func, SS       +5.4 ps
hold slack, func, FF        +7.9 ps
setup slack, shift, SS      +810 ps
clock latency, skew         268 ps, 118 ps (clk, SS); slew 59.6 ps at worst
power (workload)            31.1 mW, 22.7 mW of it in the memories
IR drop                     0.20% (1.39 mV), limit 1.0%
DRC                         0 judged, 24,957 stock-block markers
LVS                         passed (metal traced to the cells' pins)
mutants                     29 of 30 (96.7%), control 19 of 20 (95.0%)
coverage                    100% lines, 100% branches
utilisation                 52.15% (cells, taps and memories over the core)
==========================  ===============================================

After each level's via cells took the level's name in the GDS
(scripts/layout/prefix_vias.py), ``signoff run signoff/pht_shard.toml -j 6
--record`` ran again on the same database and the new GDS: SIGNOFF PASS
with 27 checks passed and every recorded figure unchanged. A drc run with
``--seed 7`` (42 other windows) passed too.

By the top's bench alone the shard's mutant score stays at 25 of 30
(83.3%), below the release bar of 85%. The five survivors are in latch
entries 13 to 15 and in the frame compare of a fill completion. A probe
bound into a separate build of the unchanged top bench found that entry 12
is the highest ever allocated from the top's ports, because each hub lane
has eight places and the schedule forces a write-back while fewer than
four entries are free. Every fill completion from the hub carries the
frame of the pending word at its position, so the compare never sees a
mismatch from the top. The shard's own bench reaches both.

1.2 Shard run 10
----------------

``signoff run signoff/pht_shard.toml -j 3`` ran on the routed database of
shard run 10 (after its threshold-voltage swaps) in the func, shift and
mbist modes at the SS, TT and FF corners. The first run ended in SIGNOFF
FAIL with 24 checks passed: ``exceptions`` (the two cross-clock hold
exceptions of the test controls matched no path in any sign-off mode),
``record``, and the pending rows of slack and electrical, under which
nothing failed any more. With those exceptions set in the flow's mode only
and the pending rows and runs/signoff.csv brought up to date, the second
run on the same database (build/signoff/pht_shard_b) ended in SIGNOFF PASS
with 28 checks passed and frozen, antenna, rebuilt, levels, goals and
faults not applicable. The main figures are given in the following table.

==========================  ===============================================
Figure                      Value
==========================  ===============================================
setup slack, func, SS       +6.6 ps
hold slack, func, FF        +8.0 ps
setup slack, shift, SS      +810 ps
clock latency, skew         267 ps, 67 ps (clk, SS)
power (workload)            31.0 mW, 22.6 mW of it in the memories
IR drop                     0.22% (1.6 mV), limit 1.0%
DRC                         0 judged, 20,415 markers in 12 stock-block rules
                            (40 of 198 windows)
LVS                         passed (metal traced to the cells' pins)
mutants                     29 of 30 (96.7%), control 19 of 20 (95.0%);
                            83.3% and 85.0% by the top's bench alone, which
                            is what binds at a release
coverage                    100% lines, 100% branches
utilisation                 53.38% (cells, taps and memories over the core)
==========================  ===============================================

The mutant survivors are line 316 of the latch table (frame compare of
entry 15, which only fills and recalls reach) and line 128 (the release of
entry 0, which the allocation falls back to). The shard's own testbench
counts for the mutants and coverage checks but not at a release, where the
top's bench alone gives 83.3% against the bar of 85%.

1.3 Shard run 09
----------------

``signoff run signoff/pht_shard.toml -j 4 --record`` ran on the routed
database of shard run 09 (build/pht_shard/final.odb and final.gds) in the
func, shift and mbist modes at the SS, TT and FF corners. It ended in
SIGNOFF OPEN: 24 checks passed, and mutants, slack and electrical are open
(signoff/pending). Its figures are in runs/signoff.csv. The main figures are
given in the following table.

==========================  ===============================================
Figure                      Value
==========================  ===============================================
setup slack, func, SS       -14.2 ps, 12 of 7,969 endpoints, -80.5 ps in all
hold slack, func, FF        +9.0 ps
setup slack, shift, SS      +805 ps
clock latency, skew         283 ps, 81 ps (clk, SS)
power (workload)            30.9 mW, 22.6 mW of it in the memories
IR drop                     0.22% (1.6 mV), limit 1.0%
DRC                         0 judged, 20,264 markers in 12 stock-block rules
LVS                         passed (metal traced to the cells' pins)
utilisation                 53.4% (cells, taps and memories over the core)
coverage                    100% lines, 99.6% branches
mutants                     25 of 30 (83.3%, bar 85%), control 85%
==========================  ===============================================

The database was built with the constraints of commit ``6a799ac``. The run
read those of commit ``9571cc5``, in which the chain ports are timed
against their own chain's clock and the raw resets are bounded by one
cycle of the mode's clock. The flow's repair did not see that form.

Two earlier whole runs on the same database were stopped or superseded.
The first, with pending rows from before routing, failed on rows under
which nothing failed, on the bench's power-on counts and fault naming at
gate level, and on the constant select outputs. The second showed hold
misses of up to 138 ps at the first flop of each chain, from the chain
ports timed against both clocks, and was stopped for the per-chain form.

2 pht_top
=========

2.0 Top run P
-------------

Top run P is the top built again on the views of shard run 13, with the
slew stage on its routed database (run record "pht_top run I: clock trunk
to GDS", section 8). ``signoff run signoff/pht_top.toml -j 12 --record``
(build/signoff/pht_top, 2 hours 8 minutes, with the own checks running
beside it) ended in SIGNOFF PASS, with 29 checks passed and frozen,
antenna, rebuilt, faults and record not applicable. levels read the
report of shard run 13's whole run, made after the shard's GDS. Its
figures, written to runs/signoff.csv, are given in the following table.

=======================  ==============================================
Figure                   Top run P
=======================  ==============================================
Setup slack (SS)         +47.0 ps (func and mbist)
Hold slack (FF)          +8.6 ps (func, shift and mbist)
Clock slew, skew         32.1 ps, 52.1 ps
Port skew                21.5 ps
IR drop                  1.30% (9.07 mV), limit 1.5%
drc                      passed, 278 of 1,387 windows (default draw);
                         283,590 markers in 17 rules that stock blocks
                         break too, not judged
lvs                      passed (metal traced to the cells' pins)
Mutants                  28 of 30, 19 of 20 (survivors 9, 20 and 94)
Coverage                 100% lines, 99.8% branches
Power (workload)         145.9 mW, each shard counted at its run's 30.94 mW
Utilization              67.0%
Placed cells             40,194 standard cells, 0 router violations
=======================  ==============================================

Only the default drc draw was run on this database; no run with
``--seed`` was made.

2.0.1 Top run O with shard run 12's GDS
.......................................

Shard run 12 left the top's views of the shard byte for byte as they were,
so no stage of the top ran again and only the top's GDS was streamed with
the new shard GDS. ``signoff run signoff/pht_top.toml --only drc --seed 7``
(build/signoff/pht_top_vias_drc7) passed. A whole run, ``signoff run
signoff/pht_top.toml -j 8 --record``, then passed drc on the default draw
of 278 of 1,387 windows, with no marker beyond the classes that stock
blocks break, and every other check but levels: the shard's report that
it read had been made on the GDS of the stage's first form, so it ended in
SIGNOFF FAIL. That run also wrote a top power of 22.1 mW to
runs/signoff.csv, without the shards' share, which was not kept. A repeat
on the shard's current report (``-j 7 --record``) had passed lvs, mutants
and rtl when the machine was stopped, and its result was lost with the
build folder. No whole top run has ended in SIGNOFF PASS on these
databases, and the top is being built again on the views of shard run 13
(top run P, not finished in this record).

2.1 Top run O
-------------

``signoff run signoff/pht_top.toml -j 10 --record`` ran on the routed top of
top run O (views of shard run 11, GDS with each level's via cells named
after it). It ended in SIGNOFF FAIL with 25 checks passed: ir, lvs and
clocks failed only on their pending rows from run M, under which nothing
failed any more, and drc stayed open. The rows were then taken out, and the
run was repeated as ``signoff run signoff/pht_top.toml -j 12 --record``
(section 2.1.1). The figures are given in the following table.

=======================  ======  ==========================================================
Check                    Result  Figure or cause
=======================  ======  ==========================================================
slack                    pass    setup +8.2 ps (func, SS, miss table), hold +9.0 ps (FF,
                                 a hub chain input of the waiter BIST); shift setup
                                 +820 ps
clocks                   pass    slew 31.2 ps worst at TT (limit 60); port skew 22.1 ps
                                 for clk at SS (limit 50)
ir                       pass    VDD 9.10 mV (1.30%), VSS 9.08 mV (1.30%), limit 1.5%,
                                 330 feed points on each net
lvs                      pass    metal traced to every cell's and shard's pins
drc                      open    5,037 M4.W.3 and 8 M4.S.2 markers at the shards' table
                                 memories, on 278 of 1,387 windows ('tool:' row in
                                 signoff/pending; check-nested-bars stands in)
routing                  pass    0 router violations; 267,590 um of signal wire
power                    pass    146.3 mW in the workload
other checks             pass    lock, design, size, equiv, structure, bench, coverage,
                                 gatesim, crossings, mutants, placement, rtl, grid,
                                 parasitics, electrical, corners, constrained,
                                 exceptions, sdc, macros, levels, goals
=======================  ======  ==========================================================

Before the via cells were renamed, run M's GDS held in every supply stack
of the top both the top's VIA45 pads (104 x 24 nm on M4, 120 nm on M5) and
the shard's pads of the same via name (124 x 96 nm, 124 nm), which made
its M5.AUX.3, M4.W.3, M4.S.1 and M4.AUX.3 markers and its lvs short. Run M
streamed again with the new names passed ``--only lvs`` and, in ``--only
drc``, kept only the markers that run O shows.

The 5,037 M4.W.3 markers are the vertical edges of the shard grid's M4
pads (216 x 96 nm and 124 x 96 nm) on the supply bars of the shards' table
memories. The command draws the LEF pins of the black boxes of the level
that it checks (at the top, the hub's memories), but not of the memories
inside the shard's GDS, which has no layout for them. A drc run with the
memory's LEF named under the top's [[macro]] still held the pad alone in
the window of the first marker, so that entry was taken out again. The
8 M4.S.2 markers lie inside a memory, between such a pad and the shard's
wire onto a memory pin, which the kit's LEF puts 24 nm from the memory's
own bar. ``make check-nested-bars`` placed the bars and outlines from the
kit's LEF through both DEFs: all 5,037 M4.W.3 markers touch a bar and all
8 M4.S.2 markers lie within a memory. It fails on the marker list with one
marker of each rule added in the hub.

2.1.1 Repeated run
..................

With the rows of ir, lvs and clocks taken out of signoff/pending, the
repeated run (build/signoff/pht_top, 61 minutes) ended in SIGNOFF OPEN
with 28 checks passed, drc open under its 'tool:' row, and frozen,
antenna, rebuilt, faults and record not applicable. Its figures equal the
first run's (setup +8.175 ps, hold +8.999 ps, 146.32 mW) and were written
to runs/signoff.csv. ``make check-nested-bars`` on its marker list passed
again (5,037 and 8 markers).

2.1.2 Trial with the memories' pins drawn
.........................................

The command draws a black box's LEF pins and judges no marker inside it,
but only for the black boxes of the level that it checks. To see whether
the top's markers come from that alone, the memories' LEF pins were drawn
into copies of the two GDS files (scripts/layout/memory_pins.py, every
port rectangle on its metal's drawing layer), and ``--only drc`` and
``--only lvs`` ran on them with ``-D build`` pointing at the copies. The
flow was not changed. The results are given in the following table.

==========================  ==============  ==============  ======================================
Run                         M4.W.3          M4.S.2          Other
==========================  ==============  ==============  ======================================
shard run 11, as streamed   0               0               drc pass (42 windows)
shard run 11, pins drawn    0               30              drc fail
top run O, as streamed      5,037           8               drc open ('tool:' row)
top run O, pins drawn       0               210             lvs fails gds/cells, since the
                                                            shard's copy in the top differs
                                                            from build/pht_shard/final.gds
==========================  ==============  ==============  ======================================

With the pins drawn, every M4.W.3 marker of the top is gone, since the
shard grid's pads then lie on the memories' bars. Every M4.S.2 marker of
both runs lies between a memory's signal pin and the end of its own supply
bar, 24 nm apart in the kit's LEF (pins at x 0 to 0.024 um, bars from
0.048 um). 192 of the top's 210 lie within a shard's table memory
(``check_nested_bars.py`` on the trial's list) and the other 18 at the
hub's memories, which the trial drew too. The shard's run as streamed has
the same markers in its windows' marker databases (20 in window 37 and
14 in window 40 of build/signoff/pht_shard/drc), but the command leaves
them out of its list because they lie within a black box. A layout of the
memories in the GDS therefore trades the M4.W.3 markers for M4.S.2 markers
of the kit's own pins at both levels, and the trial was not taken into
the flow. The top's drc stays open under its 'tool:' row.

2.1.3 ``make signoff`` on the built databases
..............................................

``make signoff THREADS=10 SIGNOFF_ARGS=--record`` ran in one piece in a
clean checkout of commit 826c990 whose build folder held shard run 11 and
top run O. Every stage's input hash matched the committed files, so no
stage was rebuilt, and the target ran the command on both levels, the own
checks and every own check's fault run (11:54 to 13:44). The results are
given in the following table.

==========================  ==============================================================
Step                        Result
==========================  ==============================================================
pht_shard                   SIGNOFF PASS, 27 checks passed (13 minutes)
pht_top                     SIGNOFF OPEN, 28 checks passed, drc open under its 'tool:'
                            row with the same 5,037 M4.W.3 and 8 M4.S.2 markers
check-static, check-sim     every check passed, with the figures of section 3
check-nested-bars           pass
fault runs                  all 11 failed their checks as intended
runs/signoff.csv            written again with equal figures
==========================  ==============================================================

The whole runs used the testbench of that commit. Two cases were then
added to the top bench's ``pin_limit`` run: lookups parked behind a held
fill in every miss slot, and a miss one cycle behind a park on another
page, so that its first waiter goes to waiter memory B. They catch top
mutants 1 and 102 (the miss table's ``turn`` and ``head_a_valid``).
``--only design,bench,mutants`` then gave 28 of 30 and 19 of 20 at the
top (was 27 and 18) and an unchanged 29 of 30 and 19 of 20 at the shard.
The figures of the other runs on the new bench are in section 2.1.4.

2.1.4 Top bench with the new cases
..................................

``--only design,bench,coverage,gatesim`` on the top with the new bench
(build/signoff/top_bench_new) passed: 16 bench items, coverage 100% of
1,372 lines and 549 of 550 branches as before, and the bench on the
routed netlist (24 items). Lock, power and the layout checks were not run
again, since the change touches only the testbench and not the workload
run. The remaining survivors are listed in the following table, with the
reason why no test through the ports catches them.

=========================  ======================================================================
Survivor                   Reason
=========================  ======================================================================
top 9 (shard 3's ring      The mutant holds shard 3's ring reset synchroniser in bypass, so shard
reset bypass held on)      3 enters and leaves ring reset two ``ring_clk`` cycles before the other
                           nodes. At the release nothing changes at ``ring_out``, because shard 3
                           receives ring words only through shard 2, which is still in reset. At
                           the assertion a word in flight at shard 2 is lost in the mutant and
                           still leaves ``ring_out`` without it, and a read of shard 3's BIST
                           status can differ when the ring reset falls within about 12 cycles of
                           the end of shard 3's test. The interface specification (section 8)
                           leaves both open: ring words are ignored while ``ring_rst_n`` is
                           active, and the end of a test is bounded only to a few cycles.
top 20 (shard 0's          The mutant changes only the cycles on which shard 0's four side queue
credit_index[2])           credits return after a reset (return cycles 2, 4, 5 and 7 in place of
                           1 to 4). The hub starts on the eighth input queue credit, which comes
                           last in both, and grants use no side credit, so every side credit is
                           back before the first fill completion or recall can be sent.
top 94 (latch entry 13     The hub keeps at most seven lookups and inserts open per shard, and
overlay, shard 1)          the schedule writes back before entry 13 is given out, so the top
                           never uses an entry above 12. The shard bench's ladder test reaches it.
shard 28 (fill frame       At most one entry holds a pending write-back for a word position, so
compare, entry 14)         the term that the mutant clears is always 0 there.
shard 91 (entry 0 not      The free count is kept apart from the busy flags, so scheduling does
released after an empty    not change. 180 runs of mutants 91 and 28 (latch, clear and ladder at
update)                    30 seeds each) passed.
=========================  ======================================================================

Probes in a scratch build of every top run confirmed the highest latch
entry, and the runs named in the table confirmed the last row. Top mutants
9 and 20 were probed on commit ``44c1ba9`` with a lockstep bench outside
the project (not committed). It drove the top without the mutant and the
mutated top of ``signoff run signoff/pht_top.toml --only
design,bench,mutants`` (28 of 30 and 19 of 20 on that commit) with the same
inputs, and compared every output in every cycle. Its mismatch counts are
given in the following table.

==================================  ==========  ============  ==========
Probe (Verilator, zero start)       No mutant   Mutant 9      Mutant 20
==================================  ==========  ============  ==========
Random traffic, resets and BIST,    0           24 (seed 1    0
9 seeds of about 150,000 cycles                 only)
Word in flight at ``ring_rst_n``    0           140           \-
assertion, 70 resets
BIST end swept across a ring        0           a window of   \-
reset release                                   about 12
                                                cycles
``rst_n`` pulses across the credit  0           \-            0
return, 95 clears
==================================  ==========  ============  ==========

Every difference of mutant 9 lies in behaviour that the specification
leaves open. A check written to catch it would follow the RTL's timing
rather than the specification, so the bench was not changed. A check that
compares shard 3 with shard 2 started on the same ring edge could catch
it, but it rests on equal crossing latency of the shards, which the
specification does not state, and it was not written. Not probed:
gate-level, all-ones and random starts, ``test_mode``, ``scan_en`` and
``scan_in`` active, a formal proof, and seeds other than 1 for mutant 9.

2.2 Top run M
-------------

``signoff run signoff/pht_top.toml -j 9 --record`` ran on the routed top of
top run M (build/pht_top/final.odb and final.gds, with the GDS of shard run
11 merged) and the views of shard run 11, in the func, shift and mbist
modes at the SS, TT and FF corners. The results are given in the following
table.

=======================  ======  ==========================================================
Check                    Result  Figure or cause
=======================  ======  ==========================================================
lock, size, design       pass
bench, coverage          pass
mutants                  pass
gatesim, equiv, rtl      pass    shard netlists in place of their RTL
crossings, structure     pass
placement, grid, power   pass
parasitics, electrical   pass
slack, corners           pass    setup +19.6 ps (SS), hold +6.2 ps (FF), the same in func
                                 and mbist; shift setup +820 ps
ir                       open    VDD 1.30% (9.1 mV), VSS 1.54% (10.8 mV) at u_shard0's
                                 centre, against 1.5%
lvs                      fail    one short, VDD to VSS to ``_00259_`` to ``_00266_``, at
                                 M4 (718.500, 170.340 um) in the east strip
drc                      fail    M5.AUX.3 45,881, M4.W.3 26,896, M4.S.1 4,640, M4.AUX.3
                                 1,387, M4.S.2 10 markers, classes that stock blocks lack
clocks                   fail    clock slew 71.85 ps at TT against 60 ps at
                                 ``u_bist.u_free_bist.expected[0]`` (1 of 7,102 pins)
routing, levels, goals   pass    0 router violations; 146.3 mW in the workload
=======================  ======  ==========================================================

The run ended in SIGNOFF FAIL with 25 checks passed, drc, lvs and clocks
failed, ir open, and frozen, antenna, rebuilt, faults and record not
applicable. DRC counted 78,814 markers in the five classes above besides
306,647 in stock-block classes.

The M5.AUX.3 markers stand at the supply stacks of the top's M5 straps.
At the first markers (x = 178.44 and 178.56 um), the strap is 0.120 um wide
and the M5 pad of each VIA45 array in the stack is 0.124 um wide, so the
strap's edge steps out by 2 nm at every stack. The same grid code passed
in top run K's run, which judged 256 of 1,278 windows. The M4 classes
cluster at the same places and were not traced further. The lvs short
was not traced to a cause either. In the database the point lies on the
M4 pad of a VSS stack at x = 718.5 um, which the GDS also holds.

2.3 Top run K
-------------

``signoff run signoff/pht_top.toml -j 8 --record`` ran on the routed top of
top run K (build/pht_top/final.odb and final.gds, with the GDS of shard run
10 merged) and the views of shard run 10, in the func, shift and mbist
modes at the SS, TT and FF corners. The results are given in the following
table.

=======================  ======  ==========================================================
Check                    Result  Figure or cause
=======================  ======  ==========================================================
lock, size, design       pass
bench, coverage          pass
mutants                  pass
gatesim, equiv, rtl      pass    shard netlists in place of their RTL
crossings, structure     pass
placement, macros, grid  pass
lvs                      pass    metal traced to the cells' and blocks' pins
power, parasitics        pass    146.0 mW in the workload
electrical               pass
slack                    pass    setup +29.4 ps (SS), hold +1.9 ps (FF), the same in func
                                 and mbist; shift setup +765.1 ps
corners                  pass
ir                       open    VDD 1.66% (11.6 mV) at shard 2, VSS 1.52% (10.7 mV) at
                                 shard 3, against 1.5%
drc                      pass    0 judged, 249,578 markers in 18 stock-block rules
                                 (256 of 1,278 windows)
routing                  pass    no marker of the router's checker
levels                   pass    shard run 10 is SIGNOFF PASS on the same GDS
=======================  ======  ==========================================================

The run ended in SIGNOFF OPEN after about 90 minutes, with 28 checks passed,
the IR drop open, and frozen, antenna, rebuilt, faults and record not
applicable. Its figures are in runs/signoff.csv. The IR drop is taken apart
in the design specification, section 15.

2.4 Top run J
-------------

``signoff run signoff/pht_top.toml -j 3`` ran on the routed top of top run
J, on the views of shard run 10, in 3 hours 13 minutes while the next run
was being built beside it. It ended in SIGNOFF FAIL with 22 checks passed.
Slack, electrical, DRC, LVS and levels failed only on their pending rows,
which were left from run I and under which nothing failed any more. Open
were the IR drop and the four M4 spacing markers of the router's checker
at the east edge. ``record`` failed against figures recorded from run I.
The results are given in the following table.

=======================  ======  ==========================================================
Check                    Result  Figure or cause
=======================  ======  ==========================================================
slack                    pass    setup +14.7 ps, hold +2.5 ps, every mode and corner
electrical, lvs          pass
drc                      pass    0 judged, 250,686 markers in 18 stock-block rules
                                 (256 of 1,278 windows)
levels                   pass    the shard's run 10 is SIGNOFF PASS on the same GDS
ir                       open    VDD 1.86% (13.0 mV) at shard 1, VSS 1.52% (10.7 mV) at
                                 shard 3, against 1.5%
routing                  open    4 M4 spacing markers, ring outputs against VDD stacks
=======================  ======  ==========================================================

The IR figure is taken apart in the design specification, section 15.
Power was 146.0 mW in the workload.

2.5 Top run I
-------------

``signoff run signoff/pht_top.toml -j 10 --record`` ran on the routed top of
top run I (build/pht_top/final.odb and final.gds, with the shard's GDS
merged) and the views of the routed shard. It ended in SIGNOFF FAIL after 44
minutes, with 22 checks passed, levels open (the shard is OPEN) and six
failed. Its figures are in runs/signoff.csv. The results are given in the
following table.

=======================  ======  ==========================================================
Check                    Result  Figure or cause
=======================  ======  ==========================================================
lock, design, bench      pass
coverage, mutants        pass
gatesim, equiv, rtl      pass    shard netlists in place of their RTL, from four starts
crossings, constrained   pass
exceptions, clocks, sdc  pass
placement, macros, grid  pass
power, parasitics        pass
corners                  pass
slack                    fail    shard chain ports across the strip (setup -37.8 ps in,
                                 -119.6 ps out), hub chain input hold -9.5 ps
electrical               fail    16 pins at up to 0.329 ns of slew against 0.32 ns
ir                       fail    VDD 2.72% at shard 1 against 1.5%
drc                      fail    M6 mesh straps 1.6 um wide (limit 0.64 um), V7 enclosure
lvs                      fail    one short of VDD to two ring_out_data bits
routing                  fail    2 shorts and 4 spacing markers, VDD against ring output
                                 pins on M4 at the east edge
levels                   open    pht_shard is SIGNOFF OPEN
=======================  ======  ==========================================================

The pending rows of the top were written while the run went on, so the
run itself reports its misses as failed rather than open. The functional
paths of the top meet setup and hold at every corner in the func and
mbist modes. Power is 145.7 mW in the workload. The misses in slack all start or end at a chain
port.

3 Own checks
============

``make -k check-static check-sim`` (3 threads) ran on the routed netlists,
extracted parasitics and databases of top run P and shard run 13, beside
the top's sign-off run. Every check passed:

=====================  ======  ==============================================================
Check                  Result  Figure
=====================  ======  ==============================================================
check-flat-timing      pass    setup +5.5 ps (func and mbist, SS), +803.5 ps (shift, SS);
                               hold +20.5 ps at SS (func, mbist), +27.9 ps (shift, SS),
                               +6.5 ps at FF (func, mbist), +8.6 ps (shift, FF)
check-macro-paths      pass    61.7 ps worst read path slack, against 40 ps; no test cell
                               on any read path
check-utilization      pass    52.22% of the shard's core, at most 52.5%
check-channels         pass    10.8 um between each pair of shards
check-slvt             pass    shard 14.2%, top 10.1%, engine 13.2% of 166,718 cells
check-scan-chains      pass    68 chains, longest 369 flops, 21,706 of 21,706 scan flops
check-scan-shift       pass    every chain shifts on its own clock and holds on the other
check-gate-mbist       pass    35 of 35 memories 2,579 to 20,499 cycles after the first
                               start; the injected fault named correctly
check-xprop            pass    no control output unknown after reset (Icarus, four-state)
=====================  ======  ==============================================================

``make -k check-static-faults check-sim-faults`` (3 threads) then ran on
the same inputs and ended with status 0: each of the 10 fault runs failed
its check as intended. The seven static ones were flat timing on heavy
shard wires and on a missing parasitics file, a test gate on two read
paths, extra cells in the shard, a shard moved apart, cells swapped to
SLVT and two chains crossed; the three gate-level ones were a skipped flop
(4 FAIL lines name it), a dead memory enable (2) and an unreset
``host_req_ready`` (1).

3.0.0 Own checks on top run O and shard run 12
----------------------------------------------

``make -k check-static check-sim`` ran on the routed netlists, extracted
parasitics and databases of top run O and shard run 12 (3 threads). Shard
run 12's netlist and parasitics equal run 11's, and its database differs
only in the memory vias. Every check passed, with the same figures as on
run 11:

=====================  ======  ==============================================================
Check                  Result  Figure
=====================  ======  ==============================================================
check-flat-timing      pass    setup +5.7 ps (func and mbist, SS), +809.9 ps (shift, SS);
                               hold +19.7 ps at SS and +8.2 ps at FF in every mode
check-macro-paths      pass    71.4 ps worst read path slack, against 40 ps; no test cell
                               on any read path
check-utilization      pass    52.15% of the shard's core, at most 52.5%
check-channels         pass    10.8 um between each pair of shards
check-slvt             pass    shard 14.2%, top 10.2%, engine 13.2% of 165,410 cells
check-scan-chains      pass    68 chains, longest 369 flops, 21,706 of 21,706 scan flops
check-scan-shift       pass    every chain shifts on its own clock and holds on the other
check-gate-mbist       pass    35 of 35 memories 2,579 to 20,499 cycles after the first
                               start; the injected fault named correctly
check-xprop            pass    no control output unknown after reset (Icarus, four-state)
=====================  ======  ==============================================================

``make -k check-static-faults`` and ``make -k check-sim-faults`` then ran
on the same inputs, and each of the 10 fault runs failed its check as
intended. An earlier pass of the same commands (started before the stage's
second form) ended with status 1: its ``check-sim-faults`` step found the
shard's final stage out of date while the stage was being run by hand,
ran it a second time at once, and the two sessions' writes collided, so
that step stopped and the database was built again alone.

``check-nested-bars``, which stood in for the top's drc at the memories
while it was a 'tool:' row, was retired with it, since it fails by design
on a marker list with no marker at the memories. The records below keep
its results on runs M and O.

3.0.1 Own checks on top run O and shard run 11
----------------------------------------------

The same commands had run on top run O and shard run 11 with every check
passing (figures as above, and ``check-nested-bars`` on top run O's
marker list: 5,037 of 5,037 M4.W.3 markers on a memory bar, 8 of 8
M4.S.2 markers within a memory). ``make -k check-static-faults`` and
``make -k check-sim-faults`` then ran
on the same inputs of top run O and shard run 11, and each check failed on
its bad input as intended. The seven static fault runs were flat timing on
heavy shard wires and on a missing parasitics file, a test gate on two read
paths, extra cells in the shard, a shard moved apart, cells swapped to
SLVT and two chains crossed. The three gate-level ones were a skipped flop
(4 FAIL lines name it), a dead memory enable (2) and an unreset
``host_req_ready`` (1). ``check-nested-bars-fault`` ran on run M's marker
list.

``make check-nested-bars`` also passed on the marker list of a second drc
draw of top run O (``--only drc --seed 7``, build/signoff/pht_top_drc_seed7,
38 minutes on 6 threads). That draw read 278 other windows, mostly
different from the first, and found only 4,974 M4.W.3 markers, all on a
memory bar, and 40 M4.S.2 markers, all within a memory. The two draws
together hold 9,664 distinct M4.W.3 markers, and no marker of any other
class that stock blocks lack.

3.0 Own checks on top run M
---------------------------

``make check-static`` and ``make check-sim`` ran on the routed netlists,
extracted parasitics and databases of top run M and shard run 11 in
build/, on 4 threads each. Make stopped the static checks after flat
timing failed, and ``make -k`` ran the other five. The results are given
in the following table.

=====================  ======  ==============================================================
Check                  Result  Figure
=====================  ======  ==============================================================
check-flat-timing      fail    setup -233.4 ps in func and mbist at SS, -2,040.5 ps in shift,
                               from ``scan_in[10]``, ``[22]``, ``[34]`` and ``[46]`` into
                               ``u_ring_node.copy_bist[14]`` (SI) of each shard; hold
                               -7.0 ps at SS from ``scan_in[63]`` into the hub ring node's
                               ``request`` (SI), +8.2 ps at FF; the raw resets keep
                               +560.6 ps of their one-cycle bound
check-macro-paths      pass    71.4 ps worst read path slack in the shards, 146.4 ps in the
                               hub, against 40 ps; no test cell on any read path
check-utilization      pass    52.15% of the shard's core, at most 52.5%
check-channels         pass    10.8 um between each pair of shards
check-slvt             pass    shard 14.2%, top 10.2%, engine 13.3% of 165,130 cells
check-scan-chains      pass    68 chains, longest 369 flops, 21,706 of 21,706 scan flops
check-scan-shift       pass    every chain shifts on its own clock and holds on the other
check-gate-mbist       pass    35 of 35 memories 2,579 to 20,499 cycles after the first
                               start
check-xprop            pass    no control output unknown after reset (Icarus, four-state)
=====================  ======  ==============================================================

The chain input of shard 0's ``ring_clk`` chain crosses the hub through
ten hold buffers at the top (``scan_in[10]``, 1,216 ps of arrival). The top's scan constraints look for the
clock of the chain behind each ``scan_in`` port by walking forward through
buffers, and the walk stops at the shard's pin, so those four ports are
given both clocks. Flat timing then applies the shard's one-cycle bound
from ``clk`` into its ring crossings, of which ``copy_bist`` is one, to the
``clk``-referenced input delay, with the reference's 602 ps of clock
arrival. The walk must continue into the shard, or read the shard's chain
list. From run N on, the constraints take the clock from the port's flat
timing endpoints where the walk stops (run M's own shift session read
+809.9 ps of setup with that change). The hold miss at SS is a top-only path with 94 ps of skew between
the ``ring_clk`` reference register and the chain's first flop, which the
top's sign-off run reads as met (no hold below +8.1 ps at SS). The fault runs of the
checks below were made on top run K and were not repeated.

3.1 Own checks on top run K
---------------------------

The same checks on top run K and shard run 10 gave a flat setup miss of
-36.4 ps from ``rst_n`` into shard 3's core reset synchroniser, 18.1 ps of
worst read path slack and 53.38% utilization, each now mended, and passed
the rest.

``make check-sim-faults`` on the same netlists failed each gate-level check
on its broken netlist as intended: the scan shift check on a shard netlist
with one flop skipped (4 FAIL lines name it), the MBIST check on a top
netlist with a dead memory enable (2), and the unknown-value check on a
top netlist with an unreset ``host_req_ready`` (1).

The flat timing miss is hidden from the top's sign-off run because the
shard's timing view folds the shard's own clock latency into the setup arc
of its ``rst_n`` pin, while the bound of one cycle is set with
``-ignore_clock_latency``. The port's input delay is referenced to the hub
registers' mean clock arrival (597.6 ps), which leaves about 400 ps for
the 650 um from the west edge to shard 3.

``make check-static-faults`` on the same inputs failed each static check on
its deliberately bad input: flat timing on shard wires made heavy and on a
missing parasitics file, memory read paths with a test gate on two read
paths, utilization with extra cells, channels with a shard moved apart,
SLVT with cells swapped to SLVT, and scan chains with two chains crossed.

4 Release runs
==============

``signoff run --release`` was run on the databases of shard run 13 and top
run P before the rebuild, to learn which release bars they miss. The
shard's run used the checkout of this round before the RTL changed (limits
with the outline goals), and the top's run a checkout of commit ``9cf9874``
with the same limits, in which the lock check had no reference to compare
(N/A). The verdicts are given in the following table.

===========  ================  ==========================================================
Level        Verdict           Failed
===========  ================  ==========================================================
pht_shard    SIGNOFF FAIL      mutants: 25 of 30 caught by the top's bench alone (83.3%,
                               at least 85%), because the shard's own bench does not count
                               at a release; 28 checks passed
pht_top      SIGNOFF FAIL      levels: the shard's release report says FAIL; 28 checks
                               passed, among them mutants (28 of 30, 19 of 20), drc and
                               lvs
===========  ================  ==========================================================

The shard's survivors lie in the latch table's overlay and in the gate of
entry 13, which the top's ports never allocated. On the RTL of commit
``628a680`` with the bench of commit ``d65884e``, ``signoff run --only
lock,design,bench,mutants`` gave the figures of the following table (the
top's with the bench cases of commit ``408ec06``, which catch its survivors
27, 97 and 99 of the run before). A release run needs the rebuilt
databases.

===========  =======================  ============================  ============================
Level        All modules              Control logic                 Survivors
===========  =======================  ============================  ============================
pht_top      28 of 30 (93.3%)         20 of 20 (100%)               9, 20
pht_shard    27 of 30 (90%), 26 by    19 of 20 (95%), 17 by the     18, 24, 29; control 91
             the top's bench (86.7%)  top's bench (85%)
===========  =======================  ============================  ============================

