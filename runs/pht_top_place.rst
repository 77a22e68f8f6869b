.. ===========================================================================
.. pht_top_place.rst : first placements of pht_top on the shard's views
.. ===========================================================================

==================================
pht_top runs A to G: placement
==================================

1 Setup
=======

Each run is one pass of ``make place-top`` on 6 threads, from the shard's
views to the placed top (build/pht_top/5_place.odb). The shard's abstract LEF
and its slow and fast timing models were written from the placed shard
(build/pht_shard/5_place.odb, before its clock tree), one session a corner,
from flow/sdc/pht_shard.sdc without its driving cells. Runs A to F used an
earlier placement of the shard, run G the one placed after the request bus
moved to a one-hot select. The top was timed at the slow corner (SS, 0.63 V,
100 C) with ideal clocks, placement parasitics, flow/sdc/pht_top.sdc and
pht_top_scan.sdc in the functional mode, which holds ``scan_en`` and
``test_mode`` low. Cells exclude the 10,762 tap cells. The
hub RTL changed between runs, so each run is marked with its count of scan
flops.

The floorplan was the same in every run, apart from the pins of run C
onwards. Its figures are given in the following table.

==============================  ==========================================
Item                            Value
==============================  ==========================================
Die                             707.994 x 177.000 um (4.0 to 1)
Hub                             232.416 um wide, 4,207 rows
Shards                          108.000 x 176.040 um, R0, y = 0.480 um
Shard x                         232.416, 351.216, 470.016, 588.816 um
Channels, east strip            10.800 um each, 11.178 um
Free-frame memory               (12.960, 4.320) um, MY, pins east
Waiter memories                 (139.104, 6.480) and (139.104, 125.280) um, MY
Top grid                        M5 0.12 um at 5.4 um, M8 and M9 1.6 um at 10.8 um
Vias on each shard              560 on VDD, 612 on VSS (M5 to M8 stacks)
==============================  ==========================================

2 Runs
======

The runs are listed in the following table. Run B0 failed in detailed
placement and gave no timing.

===  ===========  ======================================  ========  ========  =======
Run  Scan flops   Change                                  WNS (ps)  TNS (ns)  Cells
===  ===========  ======================================  ========  ========  =======
A    8,330        first run on the real RTL and SDC       -256.7    -3.41     31,677
B0   8,330        wire length limit of 118.8 um           \-        \-        \-
B    6,882        wire length limit of 160 um             -136.6    -1.40     31,491
C    6,882        host and memory pins over the logic     -133.4    -0.63     31,317
D    7,046        repair_timing after repair_design       -141.4    -0.63     32,263
E    7,046        run C's scripts                         -142.1    -2.02     32,405
F    7,056        new RTL, same scripts                   -136.2    -0.59     33,015
G    7,089        new shard views and RTL                 -96.2     -0.16     32,365
H    7,089        shard views in the functional mode      +2.4      0.00      32,487
===  ===========  ======================================  ========  ========  =======

Run H is the current state. It differs from run G only in the shard's
timing views, which are now written in the functional mode (``sdc_mode``
func), so the reset synchronisers' ``test_mode`` bypass no longer gives the
raw ``rst_n`` an arc to every flop of the shard. The two reset paths of run G
(section 4) then met, and run H has no violating endpoint: worst setup slack
2.4 ps on ``clk`` and 188.7 ps on ``ring_clk`` (build/pht_top/5_place_summary.rpt).
Its placement is legal (check_placement finds no violation), check_setup is
clean after the chains are stitched, and every supply pin is connected. Its
row utilization is 12.1 % (5,130.4 um2 of cells in 42,445.7 um2 of rows),
and standard cells, taps and macros fill 68.6 % of the core. The 7,089 scan
flops form 19 chains of 368 or 369 on ``clk`` and one of 79 on ``ring_clk``.
The views were written before the shard's clock tree, so the shard's
insertion delay is not in them yet.

3 Causes and fixes
==================

3.1 Long nets without repeaters (run A)
---------------------------------------

Run A left the nets that cross the strip unbuffered. A scan input of shard 3
took 905 ps from its port buffer to the shard pin with a slew of 2,732 ps:

::

  84.0  285.9 ^ input150/Y (BUFx5_ASAP7_75t_L)
 905.4 1191.3 ^ u_shard3/scan_in[0] (pht_shard)
 -256.7   slack (VIOLATED)

The shard's model has no slew limit on its pins, and the SDC sets none, so
``repair_design`` saw nothing to repair. The stage now gives it a maximum
wire length. At 118.8 um (one shard and channel) run B0 stopped with
``[ERROR DPL-0036]`` on ``wire5216``, a repeater left over the middle of a
shard, and the resizer warned ``RSZ-0065 max wire length less than 151u
increases wire delays``. At 160 um, with the legaliser allowed 60 um in x,
the repeaters moved into the channels and the scan paths met (run B).

3.2 Memory port far from the miss table (run B)
-----------------------------------------------

The south pins had been spread over the whole hub, so ``mem_fetch_ready``
stood about 150 um west of the miss table and reached it through three
repeaters (216 ps). Run C puts the host and memory pins over the hub logic
only, east of the waiter memories, and every path of the miss table met.
Runs D and E, on RTL with 164 more flops, brought them back to -101.1 ps:
``mem_fetch_ready`` (450 ps outside) then passed 12 levels of logic into the
slot state registers. The RTL of run F takes the fetch slot from a register,
and the path has not failed since.

3.3 Timing repair at placement (run D)
--------------------------------------

``repair_timing -setup`` works in the flow's mode, in which ``scan_en`` is
free and its 7,000 loads are strung into a chain of 10 to 13 buffers by
``repair_design`` (flow-mode WNS -1,194.3 ps in run E, on that chain). It
spent its moves on that chain and ended with ``RSZ-0062 Unable to repair all
setup violations``. The functional WNS was -141.4 ps with it and -142.1 ps
without it in run E, which has the same flop count (the RTL was
resynthesised in between), so it was taken out again. A tree for the scan
enable, as the shard builds with ``build_buffer_tree``, is the fix. That
procedure reads back each inserted buffer as ``NAME/A``, but ``insert_buffer``
appends a number to the name (``scan_en_tree_0_904595``), so the top does not
call it yet.

3.4 Rebuffering inside global placement
---------------------------------------

With stand-in constraints, used before flow/sdc/pht_top.sdc existed,
timing-driven global placement stopped with
``[CRITICAL RSZ-2008] buffering pin input120/Y: wire step options empty`` on
the net from a scan port buffer to a shard pin. The 133 nets from port
buffers to shard pins are now held through global placement and repaired
afterwards. Whether the real constraints alone trigger the error was not
tried.

4 Worst paths of run G
======================

The worst functional paths of run G are listed in the following table.

==========================  ========  ========  =====================================
Endpoint                    Arrival   Slack     Path
==========================  ========  ========  =====================================
u_shard3/rst_n              534.2     -96.2     port buffer and four repeaters
u_shard2/rst_n              502.1     -64.0     port buffer and repeaters
scan_out[47]                758.0     +12.0     shard 3's scan output to the west edge
u_shard3/bus_in_side[25]    638.6     +17.5     issue register, shards 0 to 2
==========================  ========  ========  =====================================

The raw resets are bounded to 1,000 ps by the constraints, and the shard's
model asks for 561.9 ps of setup on ``rst_n`` (445.4 ps on ``ring_rst_n``).
The model was written with ``test_mode`` free, so it includes the bypass of
the reset synchroniser to every flop of the shard, which the functional mode
does not use. The top's part is 534 ps over 600 um, estimated with the
platform's average wire resistance of 32 ohm/um, where M6 has 12.

::

   50.1   50.1 v rst_n (in)
   91.1  196.2 v input119/Y (BUFx4_ASAP7_75t_R)
  126.2  390.9 v wire4319/Y (BUFx16f_ASAP7_75t_R)
   39.5  534.2 v u_shard3/rst_n (pht_shard)
 -561.9  438.1   library setup time
  -96.2   slack (VIOLATED)

On the request bus, the top's own part ends at 184.5 ps at shard 0's pin,
each shard's pass-through adds 150 ps, and shard 3 asks for 313.9 ps of
setup. With the views of run F the pass took 181 to 185 ps and the setup
462.6 ps, and the bus failed by 136 ps.

5 Drop estimate
===============

The placement stage also estimates the static drop with the flow's solver,
with one feed point a net every 50 um on M9 and the extraction rules'
resistance on M8 and M9 (8.4e-3 and 8.9e-3), which the platform leaves at
zero. In run G the hub drew 38.0 mW at the default activity and each shard
the 38.8 mW that its own database gave. The results are given in the
following table.

============  ==========  =============
Net           Hub cells   Shard pins
============  ==========  =============
VDD           0.93 %      2.98 %
VSS           1.10 %      0.62 %
============  ==========  =============

The solver draws each shard's current from one node, so the figure at the
shard pins is not a drop that the shard's cells see. The hub figures are
within the top's share of 1.5 %.

6 Open points
=============

- WNS is -96.2 ps against the target of -50 ps, on the two reset paths of
  section 4. Every path of the ``clk`` and ``ring_clk`` groups meets.
- The top has 32,365 own cells, over the ceiling of 32,000 in the limits and
  twice the estimate of 16,000. The lane queues hold 3,096 flops, the miss
  table about 1,700 and the waiter lists about 1,000 (counts of run E).
  Tying shard 3's ``rsp_in`` low costs 297 tie cells.
- The scan enable is a buffer chain, not a tree (section 3.3).
- The shard's views come from its placed database without a clock tree, so
  every figure here is an estimate. The hub memories have a typical view
  only.
- No clock tree, routing, hold repair or sign-off check has been run on the
  top, and ``signoff run --early`` was not run, as the top has no sign-off
  configuration yet.
