.. ===========================================================================
.. signoff.rst : whole sign-off runs of pht_shard and pht_top
.. ===========================================================================

=================
Whole sign-off runs
=================

1 pht_shard
===========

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
