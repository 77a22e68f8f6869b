.. ===========================================================================
.. shard_11_outline.rst : pht_shard run 11, 52% outline
.. ===========================================================================

===============================================================
pht_shard run 11: 52% outline, wider supply straps, read margin
===============================================================

Run 11 is one pass of ``make final-shard`` on 12 threads from synthesis,
on commit ``4ed9032``. Timing is the flow's own report in its own mode,
setup at the slow corner and hold at the fast one.

1 Cause
=======

Three items were open after shard run 10 and top run K:

- The shard ran at 53.38% utilization on the outline of 108.00 x 176.04 um,
  against 52%.
- The top's IR drop read 11.6 mV on VDD against its 10.5 mV share. The
  sign-off solver draws each shard's current from the centre of each of its
  0.120 um M5 supply pins, and a trial with M5 and V5 at almost no
  resistance read 4.7 mV.
- Flat timing gave 18.1 ps of slack at worst on the table memories' read
  paths, against 40 ps, because the flow repaired them to the same margin
  as every other path.

2 Changes
=========

- The die is 108.00 x 180.90 um (core 105.84 x 178.74 um, 662 rows), the
  outline for 52% derived in the design specification, section 16.1. The
  pin band moves to the new centre line (90.45 um).
- The M5 supply straps are 0.216 um wide (9 times the layer's minimum
  width) on the same 2.976 um pitch.
- In the flow's own mode the 98 registers that capture the memories' read
  data take 80 ps of setup uncertainty instead of 30 ps (constraints
  specification, section 2).
- The raw resets' input delays are set against their clocks, with no
  register as reference (constraints specification, section 4).

3 Figures
=========

The figures of the stages are given in the following table. Cells exclude
the 2,652 taps and, after routing, the fillers.

==========================  ==========  ==========  ==========  ==========  ==========
Figure                      Placement   Tree        Global      Routed      Swapped
                                                    route       extracted   final
==========================  ==========  ==========  ==========  ==========  ==========
Setup WNS (ps)              -47.9       +10.1       +0.7        -6.4        +5.5
Setup TNS (ps)              -3,738      0           0           -50.0       0
Hold WNS (ps)               +10.1       +12.9       +15.0       +12.2       +12.2
Overflow                    \-          \-          0           \-          \-
Router violations           \-          \-          \-          0           0
Standard cells              26,731      30,310      31,309      \-          \-
SLVT share (%)              10.6        10.0        14.2        \-          \-
Utilization (%)             49.5        51.3        52.2        \-          \-
==========================  ==========  ==========  ==========  ==========  ==========

The read-data registers met their 80 ps uncertainty from the clock tree
stage on, so the read paths carry at least 50 ps more than the rest in the
flow's view. Global route used 22.9% of M5 with the wider straps, and had
no overflow. Detailed routing took 32 minutes (5.7 hours of CPU, 17.1 GB at
its peak) with the machine to itself, and ended with no violation. The
clock tree stage inserted 1,010 hold buffers. The swap stage changed 16
cells to SLVT.

4 Clock sink buffers
====================

The first sign-off run of run 11 (``signoff run signoff/pht_shard.toml -j
4``) failed one check, clocks, with 26 checks passed::

   fail slew/func/TT: 115.45 ps (at most 60), u_latch_table.g_entry[3].pin[8]$_DFF_P_/CLK; 2 of 3666 pins over

Both registers over the limit (``g_entry[3].pin[8]`` at 115.4 ps and
``g_entry[15].state[0]`` at 92.3 ps) belong to a latch entry's gated
clock, whose tree has one leaf buffer for seven registers. Placement left
each of them about 30 um from the rest of its group, and the leaf wire to
it carries 22 fF. A stage on the routed database (``make clock-eco-shard``)
finds every register clock pin over 50 ps at the typical corner on the
extracted database, and a second session puts a ``BUFx4_ASAP7_75t_L``
beside each such register, legalises only the new buffers, and routes the
changed nets again.

The first form of the stage did both in one session, after extraction. Its
detailed routing reported 651,690 violations at 30% of the first pass and
was stopped, as the first form of the swap stage of run 10 had been. Once
the routing ran in a session without extraction, the first pass ended
with 482 violations.

The sign-off run of this database is recorded in runs/signoff.rst.
