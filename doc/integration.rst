.. ===========================================================================
.. integration.rst : pht_top datasheet for the chip
.. ===========================================================================

==============================
Holbeach-PHT integration notes
==============================

1 Block
=======

``pht_top`` is the page-ID hash translation engine of one LPDDR5X channel,
a hard block in ASAP7 that runs at 1.0 GHz on ``clk`` and 200 MHz on
``ring_clk``. It lies between the host link controller on its north edge
and the memory controller on its south edge, and carries the register ring
from the engine to its west to the engine to its east. Its ports,
operations and registers are given in the Holbeach-PHT interface
specification. The hand-off views come from top run T, built from the RTL
of commit ``387a615`` on the views of shard run 18 (Whole sign-off runs,
sections 1.0 and 2.0), and so do the layout, timing and test figures of
these notes. Shard run 18 was built from the RTL of commit ``e99f277``,
whose shard elaborates to the same design as that of ``387a615``.

2 Outline and floorplan
=======================

The die is 727.434 x 181.86 um (132,291 um2, sign-off of top run T). This
is the 4:1 strip of 727.44 x 181.86 um derived from the shard's content in
the Holbeach-PHT design specification, section 16.1, snapped down to whole
sites. From west to east the strip holds the hub and the four shards in
ring order (Holbeach-PHT design specification, section 14). The block is
placed in orientation N, as it was signed off, so that the host ports face
north and the ring enters on the west.

The regions of top run T's routed database are given in the following
table. Every shard is 108.00 x 180.90 um, stands in orientation N and spans
y = 0.48 um to 181.38 um.

==========  ======================  ==================================================
Region      x (um)                  Contents
==========  ======================  ==================================================
hub         0 to 251.856            free-frame memory at the west edge, waiter
                                    memories A and B, host input, fetch and fill,
                                    issue and merge
shard 0     251.856 to 359.856      bank 0 along the north edge, bank 1 along the
                                    south edge, pipeline in the middle band
channel     359.856 to 370.656      bus and lane repeaters, 10.8 um
shard 1     370.656 to 478.656      as shard 0
channel     478.656 to 489.456      as above
shard 2     489.456 to 597.456      as shard 0
channel     597.456 to 608.256      as above
shard 3     608.256 to 716.256      as shard 0
east strip  716.256 to 727.434      ``ring_out`` pins and their buffers
==========  ======================  ==================================================

Signal routing stays on M7 and below (sign-off routing check, top run T),
and M8 and M9 carry the supply mesh of section 4.

3 Pins and abutment
===================

The pins of top run T's routed database lie on the edges given in the
following table. Positions are measured from the south-west corner.

=====  =====  ====================  ==================================================
Edge   Layer  Position (um)         Ports
=====  =====  ====================  ==================================================
north  M5     x 164.41 to 241.40    ``host_req_*``, ``host_rsp_*`` (108 pins)
north  M5     x 242.08 to 605.34    ``scan_in[47:0]``, the shards' chains
south  M5     x 164.46 to 240.73    ``mem_fetch_*``, ``mem_fill_*`` (75 pins)
south  M5     x 242.08 to 605.34    ``scan_out[47:0]``, the shards' chains
west   M4     y 2.03 to 179.82      ``scan_in[71:48]``, ``scan_out[71:48]``, the hub's
                                    chains
west   M4     y 51.66 to 61.98      ``scan_en``, ``test_mode``, ``rst_n``, ``clk``,
                                    ``ring_clk``, ``ring_rst_n``
west   M4     y 64.04 to 130.19     ``ring_in_valid``, ``ring_in_data`` (33 pins)
east   M4     y 128.22 to 132.83    ``ring_out_valid``, ``ring_out_data`` (33 pins)
top    M9     straps of section 4   ``VDD``, ``VSS``
=====  =====  ====================  ==================================================

The west pins run from south to north in the order ``scan_en`` (51.66 um),
``test_mode``, ``rst_n``, ``clk`` (57.85 um), ``ring_clk`` (59.92 um) and
``ring_rst_n`` (61.98 um).

The host link controller abuts the north edge. The host ports lie over the
hub's host input, and ``host_req_ready``, ``host_rsp_valid`` and
``host_rsp_data`` come straight from registers. The memory controller abuts
the south edge, with the fetch and fill ports over the hub's fetch and fill
logic, and ``mem_fetch_valid`` and ``mem_fetch_data`` likewise come from
registers. The 48 scan inputs and 48 scan outputs of the shard chains are
spread over the shards on those same edges, so the chip's scan routing
must reach them through or beside the two controllers.

The neighbouring engines of the ring abut the west and east edges.
``ring_in`` spans 66.1 um of the west edge while ``ring_out`` is bunched in
4.6 um of the east edge, so two engines placed side by side do not meet
pin to pin, and the chip routes the 33 ring nets between them. That wire
counts against the 2000 ps ring budgets of both engines (section 7).

4 Supply
========

The top's grid is given in the following table (Holbeach-PHT design
specification, section 15). Straps of the two nets alternate, so each
pitch is that of one net.

=====  ==========  ==================  ========  ============================================
Layer  Direction   Width (um)          Pitch     Use
=====  ==========  ==================  ========  ============================================
M5     vertical    0.120               5.4 um    outside the shards
M6     horizontal  0.608               5.4 um    landing on the shards' M5 supply pins
M7     vertical    0.544               5.4 um    over the whole strip
M8     horizontal  1.6                 10.8 um   mesh
M9     vertical    1.6                 10.8 um   supply pins of the block, each VDD strap
                                                 with a VSS strap 2.6 um east of it
=====  ==========  ==================  ========  ============================================

The M9 straps lie at x = 6.0 um + k x 10.8 um for VDD and x = 8.6 um +
k x 10.8 um for VSS, 67 of each. The drop figures assume the bump grid of
"Constraints and budgets", section 5.2: 16 um bumps on a 32.4 um square
grid of 22 columns and 5 rows, centred on the die with the first site at
x = 23.52 um and y = 26.13 um, VDD and VSS alternating in a checkerboard
with VDD at the south-west site. Every bump covers two M9 straps of its own
net and feeds each at its centre and 6 um to either side, 330 points for
each rail. The chip's bumps must keep these sites, or the top's drop has to
be analysed again on the new ones.

The static drop limit of 2.5% of each rail is shared between the levels as
given in the following table.

==============================  ==========  ===================================  =======================
Part                            Limit       Measured                             Run
==============================  ==========  ===================================  =======================
inside a shard                  1.0%        0.23% (VDD 1.62 mV)                  sign-off of shard run 18
top, bumps to the shards' pins  1.5%        1.36% (VDD 9.54 mV at shard 2,       sign-off of top run T
                                            VSS 9.49 mV at shard 0)
engine, both levels added       2.5%        1.59%                                both
==============================  ==========  ===================================  =======================

The top's analysis holds every bump at the supply voltage, and the split
gives the whole 2.5% to the engine, so no share of the limit is set aside
for the chip's package, bumps and grid above M9. The two levels use at most
1.59% between them, counted as if their worst points coincided, which
leaves 0.91% of each rail (6.4 mV) that the chip can claim for the drop
ahead of the bumps. The drop of both levels rests on the memories' power
figures, 2 mW for each 256-word memory and 4 mW for the free-frame memory,
and is an estimate (section 9).

5 Clocks
========

The insertion of each clock from its port to the mean arrival at the top's
own registers, and the spread of the registers at the ports around it, are
given in the following table (sign-off of top run T, every mode).

============  ===========  ==============  ==============  ==============  ===============
Clock         Period       Insertion, SS   Insertion, TT   Insertion, FF   Port skew, SS
============  ===========  ==============  ==============  ==============  ===============
``clk``       1.0 ns       548.5 ps        411.8 ps        333.4 ps        18.9 ps
``ring_clk``  5.0 ns       471.5 ps        353.4 ps        288.7 ps        2.3 ps
============  ===========  ==============  ==============  ==============  ===============

Inside the block the ``clk`` trunk runs from the west edge to the shards'
clock pins, which delay buffers bring to one arrival, and the hub's tree is
delayed to the shards' pin arrival plus the shard's own insertion (259.0
ps from its pin at the slow corner, sign-off of shard run 18). The tree's
largest skew over the corners is 46.3 ps, and its slew is 42.4 ps at TT,
against 60 ps (sign-off of top run T).

The port budgets count from the mean arrival at the block's own registers
("Constraints and budgets", section 2). The chip's tree must therefore
treat each clock port as a sink with the insertion above and deliver the
clock to the host link controller's and the memory controller's registers
that face the block at the block's mean arrival. Any difference between
the two comes out of the budgets of section 7, for setup from the 400 ps
and 450 ps, for hold from their minimum of 0. The same holds for
``ring_clk`` against the ring registers of the neighbouring engines.

``clk`` and ``ring_clk`` are asynchronous, so the chip need not balance one
against the other or hold any phase between them. The only paths between
them lie in the five ring nodes, through two-flop synchronisers with the
command and status words held while their toggles cross ("Constraints and
budgets", section 4). In scan shift both clocks run at 10 ns, and each
chain shifts on its own clock only (section 8).

6 Resets
========

Both resets are active low, asynchronous to both clocks and synchronised
inside the block in each domain and into the other. Their minimum lengths
are given in the following table (Holbeach-PHT interface specification,
section 8).

==============  =========================================  ==================================
Reset           Minimum length                             Clears
==============  =========================================  ==================================
``rst_n``       24 ``clk`` cycles and 4 ``ring_clk``       the table, frames, miss slots and
                cycles                                     requests in flight
``ring_rst_n``  4 ``ring_clk`` cycles and 24 ``clk``       the ring nodes and the BIST done
                cycles                                     and fail bits
==============  =========================================  ==================================

Both clocks must run during either reset. At power-up both resets are
asserted together, both low at once for at least the minimum length of each,
since only then does the epoch start at 1 and FILL_DROPS clear. The interface
specification sets no order for their release.
``host_req_ready`` rises within 300 ``clk`` cycles of the release of
``rst_n``, 270 cycles in the gate-level run of top run T with shard run 18
(check-gate-mbist). The ring takes words from the first ``ring_clk`` cycle
after the second edge that follows the release of ``ring_rst_n``. Either
reset can later be asserted alone, but a ring reset clears the BIST result,
so it must not fall between the start of a BIST run and the reading of its
status.

Inside the block the raw resets reach only the first stages of their
synchronisers, within 1000 ps of the port. In scan shift ``test_mode``
bypasses the synchronisers, and the tester holds both resets steady.

7 Port budgets
==============

The budgets of the block's ports are given in the following table
("Constraints and budgets", section 3.1). Each is the delay left outside
the block, counted from the mean clock arrival at the block's registers,
and every minimum delay is 0.

=============================  =======  =======  ============  ===========
Ports                          Input    Output   Clock         Modes
=============================  =======  =======  ============  ===========
``host_*``                     400 ps   400 ps   ``clk``       all
``mem_*``                      450 ps   450 ps   ``clk``       all
``ring_in_*``, ``ring_out_*``  2000 ps  2000 ps  ``ring_clk``  all
``scan_*``, ``test_mode``      200 ps   200 ps   see below     func, mbist
``scan_*``, ``test_mode``      2000 ps  2000 ps  see below     shift
``rst_n``, ``ring_rst_n``      0 ps     \-       own clock     all
=============================  =======  =======  ============  ===========

An input driven by the chip must therefore settle at its pin within the
budget after the clock edge at the block's registers, and the chip's path
from an output pin to its capturing register, setup included, must fit
within the budget. The host, memory and ring budgets are those of the
Holbeach-PHT requirements, section 3. The scan ports get a fifth of the
``clk`` period of each mode. Each chain port is timed against the clock of
its own chain, and ``scan_en`` and ``test_mode`` against both clocks. The
budgets assume a ``BUFx4_ASAP7_75t_R`` driving every input and 4 fF on
every output, with 30 ps of setup and 8 ps of hold uncertainty on every
clock ("Constraints and budgets", section 2). The raw resets are bounded by
one ``clk`` cycle from the port instead of a budget ("Constraints and
budgets", section 4).

The sign-off of top run T meets every budget. In the func and mbist modes
its worst setup path from a port starts at ``mem_fetch_ready``, with a
slack of +33.8 ps at SS. The worst output keeps +223.8 ps of setup
(``scan_out[0]``, SS), and the worst functional output keeps +321.2 ps
(``mem_fetch_valid``, SS). The worst input hold is +10.6 ps
(``host_req_data[22]``, FF) and the worst output hold is +44.5 ps
(``mem_fetch_data[40]``, FF).

8 Test
======

8.1 Scan
--------

Scan is controlled as given in the following table. In functional use
``scan_out`` is to be ignored.

===========================  ===============  ===============
Signal                       Functional use   Scan shift
===========================  ===============  ===============
``scan_en``                  0                1
``test_mode``                0                1
``scan_in``                  0                chain data
``clk``                      1.0 ns           10 ns (100 MHz)
``ring_clk``                 5.0 ns           10 ns (100 MHz)
``rst_n``, ``ring_rst_n``    section 6        held steady
===========================  ===============  ===============

The 72 chains hold 27,373 scan flops (check-scan-chains on top run T with
shard run 18) and are summarised in the following table, in which ``n``
is the shard. Each chain runs from ``scan_in[k]`` to ``scan_out[k]`` and
holds the flops of one clock, and every chain is listed in the
Holbeach-PHT interface specification, section 9.1. A chain of odd length
delivers its stream inverted and one of even length as it was shifted in
(check-scan-shift on the same netlists).

=================================  =========  ============  =====  =============
Chains                             Partition  Clock         Flops  At scan_out
=================================  =========  ============  =====  =============
12 n + 0 to 9                      shard n    ``clk``       375    inverted
12 n + 11                          shard n    ``clk``       376    as shifted in
12 n + 10                          shard n    ``ring_clk``  65     inverted
48, 53, 59 and 65                  hub        ``clk``       457    inverted
49 to 52, 54 to 58, 60 to 64, 66   hub        ``clk``       458    as shifted in
and 68 to 71
67                                 hub        ``ring_clk``  79     inverted
=================================  =========  ============  =====  =============

The longest chain holds 458 flops, so a load takes 458 shift cycles, 4.58
us at 100 MHz. The chains of ``ring_clk`` shift only on ``ring_clk`` edges
and those of ``clk`` only on ``clk`` edges (check-scan-shift), so the tester
pulses both clocks in every shift cycle. The memories are not scanned.
Their inputs are observed by a few scan flops in each memory's wrapper, and
synchroniser flops are left out of the chains (Holbeach-PHT design
specification, section 7).

8.2 Memory BIST
---------------

BIST runs March C- on all 35 memories and is started and read over the
ring. A run erases the table and frees every frame, so the host treats it
as a core reset. The steps, with the ring words for them and the cycles
from the hub's start in the gate-level run of top run T with shard run 18
(check-gate-mbist, idle engine), are given in the following table.

====  ====================================  ===========================  ============================
Step  Action                                Ring words                   Cycles from the hub's start
====  ====================================  ===========================  ============================
1     write 1 to BIST_CTRL at the hub       ``0x01010001``               0
2     read BIST_STATUS at the hub until     ``0x00020000``               test hold read at 89
      test hold ([13]) reads 1
3     write 1 to BIST_CTRL at shards 0      ``0x05010001``,              119, 149, 179 and 209
      to 3, within 17,000 cycles of step 1  ``0x09010001``,
                                            ``0x0D010001``,
                                            ``0x11010001``
4     read BIST_STATUS at every node until  ``0x00020000``,              shards read done at 2,719
      done ([14]) is 1 and running ([15])   ``0x04020000``,              to 2,809, hub at 20,559
      is 0                                  ``0x08020000``,
                                            ``0x0C020000``,
                                            ``0x10020000``
5     wait for ``host_req_ready``, which    \-                           113 after the last done
      rises after the core reset sequence                                read
====  ====================================  ===========================  ============================

In that run the waiter memories finished 2,579 cycles after the hub's
start, the table memories 2,667 to 2,772 cycles after it and the
free-frame memory 20,499 cycles after it, against the limit of 30,000.
A busy engine first drains before the hub sets test hold, and the limit
holds as long as that drain takes less than 9,500 cycles (Holbeach-PHT
design specification, section 12). The fail bits of BIST_STATUS name the
memories as listed in the Holbeach-PHT interface specification, section
7.1, and stay readable until the next start or a ring reset.

8.3 Map check
-------------

``make check-maps`` reads the tables of the Holbeach-PHT interface
specification, sections 6.4, 6.5, 7.1 and 9.1, and compares them with the
routed netlists. The node order is traced through the top's ring nets, the
registers are read at every node after the resets, after stale fills and
after writes, a gate-level BIST run with a stuck bit in each memory in turn
must set exactly the table's fail bit at the table's node, and every chain
is traced from its scan input for its scan output, flops, clock and
partition. ``make check-maps-fault`` runs it on a copy of the tables with a
wrong row in each, on which it must fail. On top run T with shard run 18
the check passed (150 checks) and its fault run failed with 23 FAIL lines,
among them one for each wrong row.

9 Hand-off views
================

The views handed off for each level are given in the following table.
``make views`` writes them into build/handoff.

==============================  ============================  ============================
View                            ``pht_shard``                 ``pht_top``
==============================  ============================  ============================
Layout                          GDS                           GDS, with the shards' GDS
                                                              merged
Abstract                        LEF                           LEF
Timing, slow, typical, fast     Liberty, one file a corner    Liberty, one file a corner
Netlist                         Verilog                       Verilog
Parasitics                      SPEF                          SPEF
Constraints                     SDC and scan SDC, read with   SDC and scan SDC, read with
                                ``sdc_mode`` set to func,     ``sdc_mode`` set to func,
                                mbist or shift                mbist or shift
Pin order and budgets           pin order, port budgets       pin order, port budgets
==============================  ============================  ============================

The memories have typical timing models only, which the constraints derate
by 10%, so every figure that rests on them is an estimate. They are the
timing of every path that touches a memory at either level, which the sign-off
of shard run 18 and of top run T both report as estimated, the memory read
paths (54.7 ps worst slack against 40 ps, check-macro-paths on top run T
with shard run 18), the power of the memories and so the block's power
(153.5 mW on the workload, sign-off of top run T) and the drop of section
4.

The top's timing model was read into OpenROAD with the kit, its LEF and the
top's constraints in the functional mode, and its boundary timing was
compared with that of the whole top (final database and extracted
parasitics of top run T, the same constraints and corner) by
``make compare-model`` (flow/handoff/compare_model.tcl). The worst slack of
each port group is given in the following table, setup at the slow corner
and hold at the fast one. A positive difference means that the model is
optimistic, and the last column gives the largest difference at one port
of the group.

===============  =======  ==========  ==========  ==========  ==========
Ports            Check    Whole top   Model       Difference  Largest
===============  =======  ==========  ==========  ==========  ==========
host inputs      setup    43.9 ps     59.9 ps     +16.0 ps    +19.6 ps
host outputs     setup    359.4 ps    337.0 ps    -22.4 ps    -22.8 ps
memory inputs    setup    33.8 ps     48.8 ps     +15.0 ps    +21.5 ps
memory outputs   setup    321.2 ps    298.4 ps    -22.8 ps    -22.8 ps
ring inputs      setup    2,341.5 ps  2,356.8 ps  +15.3 ps    +18.8 ps
ring outputs     setup    2,714.5 ps  2,699.8 ps  -14.7 ps    -16.9 ps
resets           setup    621.1 ps    953.8 ps    +332.7 ps   +350.8 ps
host inputs      hold     10.6 ps     13.9 ps     +3.3 ps     +4.1 ps
host outputs     hold     62.5 ps     72.2 ps     +9.7 ps     +11.9 ps
memory inputs    hold     15.3 ps     18.2 ps     +2.9 ps     +4.6 ps
memory outputs   hold     44.5 ps     54.7 ps     +10.2 ps    +14.2 ps
ring inputs      hold     12.9 ps     13.9 ps     +1.0 ps     +4.7 ps
ring outputs     hold     112.3 ps    119.0 ps    +6.7 ps     +6.8 ps
===============  =======  ==========  ==========  ==========  ==========

The model times each port from a stand-in register at the mean clock
arrival (the clock files beside the Liberty give it), while the whole top
times it from its own reference register, and this accounts for most of the
15 to 23 ps left at setup. The chip should therefore keep 25 ps of margin
on the model's setup figures and 15 ps on its hold figures. The raw resets'
arcs hold the internal clock latency, which their bound of one ``clk``
cycle ignores, so the reset figures of the model must not be used.

10 Open items
=============

The items that stay open for integration are listed here, the hand-off
first and then the open items of the project that bear on it.

- No release tag has been made. Top run T and shard run 18 were built with
  ``make final-top`` and ``make final-shard``, and ``make signoff`` then ran
  in one piece on those build folders. It gave SIGNOFF PASS at both levels
  and failed on the own check of the shard's utilization (below). It has not
  run from an empty build folder.
- The timing margins are thin. The sign-off of top run T keeps +11.7 ps of
  setup (SS) on a path from a lane queue's read pointer, whose first
  inverter drives 72 loads, to the merge's control message, and +3.4 ps of
  hold (FF) on the request bus into shard 0. check-flat-timing on top run T
  with shard run 18, which times the shards flat, passes in every mode at
  both corners, with a setup slack of +1.1 ps on a path inside the shards
  and a hold slack of +3.9 ps, both at the slow corner.
- The top's drc reads 278 of 1,387 windows a draw. Only the default draw
  was run on top run T's GDS, and it passed. The windows that it did not
  read are not judged.
- A table held at 6,144 entries under churn refuses about one insert in
  1,200 with FULL (fill simulation, churn case). The bench run test=churn,
  which measures the workload on a churned table, fails on its window rule
  with seed 1 (35 requests outstanding 5,001 cycles after its window,
  against 28 at its start) while every model check of the churn passes,
  and its seeds 2 and 3 were stopped without a verdict. Throughput on a
  churned table is measured by test=churn_rate instead, which takes 10,000
  requests in 10,000 cycles with seeds 1 to 4.
- The shard is built at 54.46% utilization in the outline of 19,537 um2,
  over the 52.5% that check-utilization allows (shard run 18).
- The top's own logic has 51,834 routed cells (top run T) against the
  estimate of 16,000.
- The figures of section 9 that rest on the memories' typical-only models
  stay estimates until the memories have views of their own for each
  corner.
