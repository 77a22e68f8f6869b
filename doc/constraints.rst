.. ===========================================================================
.. constraints.rst : timing constraints, port budgets and sign-off settings
.. ===========================================================================

=======================
Constraints and budgets
=======================

1 Clocks and modes
==================

Each level is constrained by one SDC (``flow/sdc/pht_shard.sdc``,
``flow/sdc/pht_top.sdc``) and by a second SDC for the scan ports
(``pht_shard_scan.sdc``, ``pht_top_scan.sdc``), which is read once the
chains are stitched. The Tcl variable ``sdc_mode`` selects the mode.
Sign-off sets it for each of its three modes, and the flow leaves it unset.
Times in the SDC are in ps and loads in fF, as in the ASAP7 libraries.

The clocks of each mode are given in the following table. ``clk`` and
``ring_clk`` are created on their ports and are asynchronous to each other.

=======  ========  ============  ============================================
Mode     ``clk``   ``ring_clk``  Use
=======  ========  ============  ============================================
func     1000 ps   5000 ps       functional operation
mbist    1000 ps   5000 ps       at-speed memory BIST
shift    10000 ps  10000 ps      scan shift at 100 MHz
(unset)  1000 ps   5000 ps       placement, clock tree and repair in the flow
=======  ========  ============  ============================================

Once the flow sets ``::clock_tree_built`` to 1, the clocks are propagated.
The SDC is read again after the clock tree is built, so that the port
delays move onto the built tree (section 2).

The test controls are held by case analysis as given in the following
table. With ``sdc_mode`` unset all of them are free, so that one round of
repair covers the functional, BIST and shift paths together.

=======  ===========  =============  =================================
Mode     ``scan_en``  ``test_mode``  BIST select registers
=======  ===========  =============  =================================
func     0            0              idle
mbist    0            0              free
shift    1            1              free, forced off by ``test_mode``
(unset)  free         free           free
=======  ===========  =============  =================================

The BIST select is the ``active`` register of each ``pht_mbist``
(``u_mbist`` in the shard, ``u_bist.u_free_bist`` and
``u_bist.u_waiter_bist`` in the hub). Synthesis names the flop after its
alias ``running``, and the case analysis is set on its Q or QN pin at the
level that means idle. The resets are never held by case analysis.

2 Common settings
=================

The settings that both levels share are listed in the following table.

============================  =====================================================
Setting                       Value
============================  =====================================================
Uncertainty                   30 ps setup, 8 ps hold, every clock
Derate of cells and nets      0.95 early, 1.05 late
Derate of the fakeram macros  0.90 early, 1.10 late, on cell delay
Input driver                  ``BUFx4_ASAP7_75t_R`` on every input, clocks included
Output load                   4 fF on every output
Reference of port delays      mean clock arrival at the level's own registers,
                              except the raw resets (section 4)
============================  =====================================================

Port delays are set through ``at_mean_arrival`` of the sign-off package.
Before the clock tree they count from the clock edge, and afterwards from
the register nearest the mean clock arrival. A budget between two levels
therefore holds only if the top delivers the shards' clock pins at the mean
arrival of its own registers. Any skew between the hub's registers and the
shards' mean arrival comes out of the budgets in section 3.

Every table memory's read path must keep 40 ps of setup slack in flat
timing (Holbeach-PHT requirements, exit criteria). In the shard's flow mode
the registers that capture read data, found by tracing forward from the
memories' outputs, therefore take 80 ps of setup uncertainty in place of
30 ps, for the 40 ps and 10 ps of difference between the shard alone and
flat timing. Shard run 10, without it, left 18.1 ps at worst. The sign-off
modes do not carry this margin.

At the top the shards are timed by their own slow, typical and fast views
with the 5% derate. Each view must come from its own corner, because views
that do not differ are taken as typical only and then need the 10% derate.

3 Port budgets
==============

3.1 Top
-------

The host, memory and ring budgets are those of the Holbeach-PHT
requirements, section 3. All of the top's budgets are listed in the
following table, and every minimum delay is 0.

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

The scan ports are given a fifth of the ``clk`` period in each mode. Each
chain holds the flops of one clock, so each chain port is timed against the
clock of its own chain, found by following the port's net through buffers
to the chain's first or last flop. A chain port that reaches no flop (a
shard's chain at the top) keeps both clocks. ``scan_en`` and ``test_mode``
reach the flops of both clocks and carry a delay against each. With every
chain port timed against both clocks, the 250 ps between the shard's two
tree arrivals gave hold misses of up to 138 ps at the first flop of each
chain. The functional budgets stay in place during shift, where they
are met with the 10 ns clocks. The raw resets get a delay of 0 on their own
clock only so that the timer counts their paths as constrained, and the
bound of section 4 replaces their timing.

3.2 Shard
---------

The request bus passes each shard through buffers only, so the hub's issue
register reaches shard 3 in the same cycle. The response lanes pass through
the shards by wire in the same way. The shard is hardened once, so its
budgets are set for its worst position: shard 3 for the request bus and
shard 0 for the lanes that it carries. One cycle (1000 ps less 30 ps of
uncertainty, 970 ps) is shared out as in the following table.

===============================================================================  ======
Segment                                                                          Delay
===============================================================================  ======
Hub issue register to the west edge of shard 0                                   120 ps
Feedthrough of one shard, request bus (``bus_in`` to ``bus_out``)                150 ps
Feedthrough of one shard, lanes (``rsp_in`` to ``rsp_out``)                      180 ps
Shard lane register to its west edge                                             220 ps
West edge of shard 0 to the hub's lane queue, setup included                     210 ps
===============================================================================  ======

The request bus reaches shard 3 after the hub segment and three
feedthroughs, at 120 + 3 x 150 = 570 ps, which leaves shard 3 400 ps to its
tap registers. The output delay of ``bus_out`` is 970 - 570 - 150 = 250 ps,
which holds the feedthrough to 150 ps. The hub segment was first planned
at 160 ps. Top run P measured 104 ps at the slow corner (the issue
register's clock-to-output and one inverter), and 120 ps keeps 16 ps of
that. The 40 ps returned to the shard closed the paths from the side
group's kind bit into the frame stock, which missed setup by 15.3 ps at the
tree stage of shard run 15 with 360 ps.

Shard 3's lane reaches the east edge of shard 0 after its own 220 ps and the
feedthroughs of shards 2 and 1, at 220 + 2 x 180 = 580 ps, and leaves shard
0 at 760 ps. The hub then has the remaining 210 ps, which is the output
delay of lanes 1 to 3. The lanes were first planned with 150 ps
feedthroughs and 300 ps for the hub, an estimate for about 460 um of
repeated M4 back to the hub. In top run P the hub's lane queue sits at
shard 0's west edge (3.3 ps of wire, 31 ps of setup) and is clocked 119 ps
ahead of the shards' registers, so its segment took 154 ps, and the
feedthroughs took 96 to 117 ps. The 90 ps taken from the hub's estimate go
to the three feedthroughs. With 150 ps, the passed lanes of shard run 15
missed setup by up to 44.7 ps at global route.

A shard's own lane register is given the 750 ps that remain after its
220 ps, which covers the scan flop's clock-to-output (only QN, so an
inverter follows) and the port buffer (placement run 05 measured 180 ps).

The request bus also feeds the shard's tap registers, so its earliest
arrival sets their hold. In top run P the bus reached shard 0, the earliest
position, 46 ps after the hub's issue register was clocked at the fast
corner (register and inverter), and the later shards 62 ps apart. The
minimum input delay of ``bus_in`` is 30 ps, which keeps 16 ps of that. With
a minimum of 0, hold repair put a 35 ps delay cell on each bus input ahead
of the split to the feedthrough (shard run 15), and the feedthrough then
missed its 150 ps by 19.6 ps.

The shard's budgets are listed in the following table. Every other minimum
delay is 0. The clocks, the resets and the scan ports are treated as at the
top.

===================================================  =======  =======  ============
Ports                                                Input    Output   Clock
===================================================  =======  =======  ============
``bus_in_req``, ``bus_in_side``, ``bus_in_ctrl``     570 ps   \-       ``clk``
``bus_out_req``, ``bus_out_side``, ``bus_out_ctrl``  \-       250 ps   ``clk``
``rsp_out[99:0]`` (lane 0, own register)             \-       750 ps   ``clk``
``rsp_out[399:100]`` (lanes 1 to 3)                  \-       210 ps   ``clk``
``rsp_in[299:0]``                                    580 ps   \-       ``clk``
``ring_in_*``, ``ring_out_*``                        2000 ps  2000 ps  ``ring_clk``
===================================================  =======  =======  ============

These figures are the first plan. The hub segment and the wire back to the
hub are estimates for about 460 um of repeated M4 along the strip, and are
to be corrected from the wire delays of the first routed top. Should a
crossing of the strip miss its budget, a register in each direction in the
channel between shard 1 and shard 2 takes one of the spare cycles of the
latency bound.

4 Crossings and asynchronous inputs
===================================

The only paths between ``clk`` and ``ring_clk`` are in the ring nodes. Each
is bounded by ``set_max_delay -ignore_clock_latency`` and has its hold check
removed by ``set_false_path -hold``. No clock groups are used, so any other
path between the clocks stays timed and shows as a violation.

``scan_en`` and ``test_mode`` are timed against both clocks, each reference
for the flops of its own clock. Their hold check from one clock's reference
to the other clock's flops is removed by ``set_false_path -hold`` at both
levels, in the flow's own mode only, since no sign-off mode has such a
path. In the flow's own mode, where both inputs are free, that check read
-108 ps at every scan enable pin of the shard (the ``clk`` tree is about
250 ps later than the ``ring_clk`` tree), which hold repair would have
met by buffering the enable tree. The sign-off modes hold both inputs constant, so none of these paths is
timed there. The setup checks against both references stay.

At the top, the flow's own mode also bounds every path from ``scan_en`` and
``test_mode`` by a maximum delay of 5 ns, half the 10 ns shift period, in
place of the fifth of a ``clk`` cycle. Their 7,000 loads along the strip
are reached through a buffer chain of about 14 stages (1.4 ns), and setup
repair at the top's clock tree stage stalled on it (7,974 endpoints at
-1,355 ps, no progress in 25 minutes, in a trial top run on the placed
shard's views). Both inputs change only between shift and capture, under
the shift clock, and no mode of the Holbeach-PHT requirements captures at
speed after shift. The sign-off modes hold both constant and do not read
this bound.

The bounded paths are listed in the following table. The registers keep
their RTL names in the synthesised netlist, and every one named is inside
``u_ring_node``.

=============================================  =========================  =======  ======================================
Endpoints                                      From                       Bound    Reason
=============================================  =========================  =======  ======================================
``u_request_sync.first_stage``                 ``ring_clk``               1000 ps  request toggle into a synchroniser
``u_ring_reset_sync.first_stage``              ``ring_clk``               1000 ps  ring reset into a synchroniser
``cmd_valid``, ``cmd_address``, ``cmd_data``   ``ring_clk``               1000 ps  command held while its toggle crosses
``u_acknowledge_sync.first_stage``             ``clk``                    1000 ps  acknowledge toggle into a synchroniser
``u_core_reset_sync.first_stage``              ``clk``                    1000 ps  core reset into a synchroniser
``copy_bist``, ``copy_drops``, ``copy_epoch``  ``clk``                    1000 ps  status held while its toggle crosses
all endpoints of the raw resets                ``rst_n``, ``ring_rst_n``  1 cycle  asynchronous inputs
=============================================  =========================  =======  ======================================

A held word is captured at least one full cycle of the capturing clock
after its toggle has passed the first synchroniser stage. A bound of one
``clk`` cycle on both the toggle and the word therefore keeps the word
stable at capture in either direction. The shard holds no ``copy_drops`` or
``copy_epoch``, because its node reports zero there.

The raw resets reach only the first stages of the reset synchronisers in
the func and mbist modes, with a bound of one ``clk`` cycle (1000 ps) from
the port. Their input delays are set against the clocks alone, with no
register as reference. With the hub's mean clock arrival as reference
(597.6 ps), flat timing of top run K charged that arrival to ``rst_n`` and
missed the bound by 36.4 ps at shard 3's synchroniser, which the shard's
timing view hides, since it folds the shard's clock latency into the pin's
setup arc. In
shift ``test_mode`` passes them to every flop while the tester holds both
resets steady, and the bound is one shift cycle (10 ns). A bound of 1000 ps
in shift would have to cross the whole strip into shard 3 (152 ps short in
the flat timing of the placed databases).

The top's flow runs in a mode of its own with ``test_mode`` free, so both
kinds of path are live there at once. Held to 1000 ps, the bypass into
every hub flop stalled setup repair at the clock tree stage (1,571
endpoints at -786 ps in a trial top run on the placed shard's views),
because the input delay at the tree's mean arrival then left only about
350 ps of the bound. In that mode the raw resets are bounded at 5 ns, half
a shift cycle, and their paths into the reset synchronisers and the
shards' reset pins keep 1000 ps. The sign-off modes keep the bounds above.

5 Sign-off configurations
=========================

5.1 Modes, scan and crossings
-----------------------------

``signoff/pht_shard.toml`` and ``signoff/pht_top.toml`` read both SDC files
in every mode and set ``sdc_mode`` through the mode's variables. Scan is
declared as inserted at layout, with ``scan_en`` and ``test_mode`` held at
0 for the comparison with the RTL.

The crossing entries are listed in the following table. Both levels have
the same entries, and the top adds one for the raw resets into the shards'
reset pins.

============  ====================================================  ===========  ========================================
Scheme        From                                                  Modes        Reason
============  ====================================================  ===========  ========================================
synchroniser  ``request``, ``acknowledge``                          all          toggle handshake of the ring node
qualified     ``command_*``, ``held_*``                             all          words held while their toggle crosses
synchroniser  ``u_core_reset.u_sync.q``, ``u_ring_reset.u_sync.q``  all          each reset into the other domain
other         ``rst_n``, ``ring_rst_n`` to the shards (top only)    all          synchronised inside each shard
reset         ``rst_n``, ``ring_rst_n``                             func, mbist  raw resets into their synchronisers
other         ``rst_n``, ``ring_rst_n``                             shift        ``test_mode`` bypasses the synchronisers
============  ====================================================  ===========  ========================================

5.2 Power sources
-----------------

The shard is fed over its M5 supply pins, which the top's grid reaches
through stacked vias, so the shard's configuration names no sources.

The top is fed from bumps on a 32.4 um square grid (three M9 strap
pitches), with VDD and VSS alternating in a checkerboard. Each rail's bumps
are therefore 45.8 um apart on the diagonal and 64.8 um apart along a row.
The array has 22 columns and 5 rows, centred on the 727.434 um by
181.86 um die, with its first site at x = 23.52 um and y = 26.13 um. A 16 um bump
feeds every M9 strap of its net that lies wholly under it, at its centre
and 6 um to either side along the strap. The top grid's M9 straps are
1.6 um wide on a 10.8 um pitch, with VDD centred at x = 6.0 um + k x 10.8 um
and VSS at x = 8.6 um + k x 10.8 um (67 straps each). Every bump column's
centre lies at 1.917 um modulo 10.8 um, so two straps of each net lie
within 7.2 um of it, and every bump covers two straps of its own net. This
gives 330 VDD points and 330 VSS points, which scripts/power/bump_sources.py
writes into the top's sign-off configuration. They must move with the grid
or the outline. Up to top run M, the M9 straps followed the M8 pattern
(VDD at 7.4 um and VSS at 2.0 um + k x 10.8 um), under which a VSS bump
covered only one strap.

The drop analysis takes 2 mW for each 256-word memory and 4 mW for the
free-frame memory (Holbeach-PHT requirements, section 3). The fakeram
Liberty gives 1.345 pJ for each clock edge, about 2.7 mW at 1 GHz, so only
the free-frame memory gets 1.3 mW added. The static drop limit of 2.5% of
each rail is shared as 1.0% inside a shard and 1.5% at the top.

6 Checks run
============

The constraints were read on the flow's own builds of both levels. The flow
writes slow and fast views of the shard only, so a typical view was written
for these checks from the placed shard in the same way (an OpenSTA timing
model at TT), since the top's configuration needs all three. In the crossing
runs the placed databases stood in for the final ones, so the open item for
the missing final database was reported as covering nothing. The results
are listed in the following table.

==========================================  =======================  =======  ===========================================================
Run                                         Database                 Verdict  Result
==========================================  =======================  =======  ===========================================================
``pht_shard`` early                         placed, chains stitched  PARTIAL  placement 2/2, sdc 30/30, constrained 26/26, exceptions 3/3
``pht_top`` early                           synthesised netlist      PARTIAL  sdc 30/30, constrained 26/26, exceptions 3/3
``pht_shard`` crossings                     placed, chains stitched  pass     10 of 10 crossing items
``pht_top`` crossings                       scan flops replaced      pass     11 of 11 crossing items
``pht_shard``, ``pht_top`` lock and design  sources                  PARTIAL  both pass
==========================================  =======================  =======  ===========================================================

Nothing has been timed with parasitics or after the clock tree, and no drop
analysis has been run.
