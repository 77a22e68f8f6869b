.. ===========================================================================
.. signoff.rst : whole sign-off runs of pht_shard and pht_top
.. ===========================================================================

=================
Whole sign-off runs
=================

1 pht_shard
===========

1.1 Shard run 10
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

1.2 Shard run 09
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
