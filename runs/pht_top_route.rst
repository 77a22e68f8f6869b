.. ===========================================================================
.. pht_top_route.rst : pht_top run I, clock trunk to GDS
.. ===========================================================================

==================================
pht_top run I: clock trunk to GDS
==================================

Run I is one pass of ``make final-top`` on 8 threads, on the views of the
routed shard of shard run 09 (abstract LEF, and one timing model a corner,
each written in a session of its own from the extracted shard). Timing is
the flow's own report in its own mode, in which ``scan_en``, ``test_mode``
and the raw resets are free, setup at the slow corner and hold at the fast
one.

1 Clock trunk and balance
=========================

The shard's view session measured 269.9 ps from the shard's ``clk`` pin to
the mean of its registers. The trunk from the west edge reached the four
shard pins at 251, 312, 372 and 418 ps, one channel repeater apart. Delay
buffers ahead of the three nearer tap buffers brought them to 420, 406, 411
and 418 ps. The shards' registers then sat at 648 ps, and 11 buffers ahead
of the hub's tree root brought its registers to 652 ps.

The clock insertion of about 650 ps at the top is the cost of balancing to
the shard's own 270 ps behind a trunk of 420 ps. Nearly half of the
trunk's delay lies between the port and the first repeater, where the port
drives the hub's tree root as well. A stronger first stage and a trunk
that starts at the strip's middle are the next steps.

2 Figures
=========

The figures of the stages are given in the following table. Cells exclude
the 10,762 taps.

==========================  ==========  ==========  ==========
Figure                      Placement   Tree        Global
                                                    route
==========================  ==========  ==========  ==========
Setup WNS (ps)              -604.0      -105.2      -243.6
Setup TNS (ns)              -1,175.6    -174.9      -118.8
Hold WNS (ps)               +29.8       +12.4       +14.1
Overflow                    \-          \-          0
Standard cells              32,912      40,086      41,171
SLVT share (%)              11.9        10.9        11.4
Utilization (%)             68.6        69.1        69.2
==========================  ==========  ==========  ==========

The placement figures come from ideal clocks at the top against shard
models whose arcs hold the shard's 270 ps of clock latency, so they say
little. From the tree on, the worst paths are those of the flow's own mode:
the raw resets through the ``test_mode`` bypass into every hub register
(bounded at 1000 ps from an input delay of 653 ps, the tree's mean
arrival), ``scan_en`` and ``test_mode`` at the same reference, and the
shard chain ports, which cross up to 600 um of the strip against a fifth of
the period. In the func and mbist modes of sign-off the test controls are
held, and the raw resets reach only their synchronisers. Hold repair at the
tree inserted 5,611 buffers, at global routing 638 more.

3 Routing and final
===================

Detailed routing took 63 minutes (7.6 hours of CPU, 26.7 GB at its peak)
and stopped at 6 violations after 49 iterations. After extraction, the
flow's own mode shows -521.9 ps of setup and -18.6 ps of hold, from the
raw resets, the test controls and the chain ports. In sign-off's func and
mbist modes the functional paths meet setup and hold (runs/signoff.rst).

4 Run J
=======

Run J (``make final-top`` on 8 threads, on the views of shard run 10) put
each shard's chain ports on the north and south edges beside its shard,
replaced the M6 mesh with M6 and M7 straps within the layers' width rules,
took supply vias off the edge ports, and bounded the test controls and the
raw resets' bypass by 5 ns in the flow's own mode. The figures are given in
the following table, in the flow's own mode.

==========================  ==========  ==========  ==========  ==========
Figure                      Placement   Tree        Global      Routed,
                                                    route       extracted
==========================  ==========  ==========  ==========  ==========
Setup WNS (ps)              0.0         +11.3       +10.7       +14.7
Hold WNS (ps)               \-          +13.2       +14.3       -2.9
Overflow                    \-          \-          0           4 markers
Standard cells              32,453      39,908      40,359      \-
SLVT share (%)              \-          10.2        10.1        \-
Utilization (%)             68.5        69.0        69.1        \-
==========================  ==========  ==========  ==========  ==========

The routed hold figure is that of two hub chain inputs (``scan_in[58]`` and
``[59]``) in the flow's own mode, whose minimum input delay is below the
sign-off budget. Detailed routing took 114 minutes (27.2 GB at its peak)
and ended with four M4 spacing markers between ring output pins at the east
edge and the via stacks of a VDD M5 strap 0.16 um inside that edge. The
sign-off run of its database (runs/signoff.rst) passed slack, electrical,
DRC and LVS, and left the IR drop and those four markers open.

5 Run K
=======

Run K removed every M5 strap within 1 um of the east or west edge, with
its vias and stack pads (4 straps, 5,366 shapes, build/pht_top/3_pdn.rpt).
Its tree and global route matched run J's figures to the picosecond
(+11.3 ps and +10.7 ps setup, 40,356 cells at global route, no overflow).
The first attempt at detailed routing was killed by the kernel's
out-of-memory handler after 10 minutes, while a flat timing check and the
sign-off run of run J shared the machine. The second attempt ran alone with
that sign-off run.
Detailed routing then took 92 minutes (11.4 hours of CPU, 27.2 GB at its
peak) and ended with no violation. The router's count by pass was:

::

    [INFO DRT-0199]   Number of violations = 12145.
    [INFO DRT-0199]   Number of violations = 1289.
    [INFO DRT-0199]   Number of violations = 860.
    ...
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 0.

After fill and extraction the flow's own mode gives +29.4 ps of setup and
-3.7 ps of hold, the latter at ``scan_in[58]`` and ``[59]`` into the first
flops of two hub chains, which the flow times from a minimum input delay of
-20 ps and sign-off from its port budget of 0 ps. The routed top has
40,356 standard cells besides 10,762 taps and 1,255,221 fillers. Its
picture is runs/pht_top_route.png (``make picture-top-route``).

6 Runs L and M
==============

Runs L and M are the first on the outline for 52% (727.434 x 181.860 um,
hub 251.856 um wide, shards at x = 251.856 + k x 118.8 um) and on the views
of shard run 11, whose M5 supply straps are 0.216 um wide. The bump
sources of the top's sign-off configuration moved with the die
(scripts/power/bump_sources.py), and the raw resets' input delays no longer
take a register as reference (constraints specification, section 4).

Run L (``make final-top`` on 10 threads) was built on the views of shard
run 11 before its clock sink buffers, and took 75 minutes from the views to
GDS, of which detailed routing took 39 minutes (28.9 GB at its peak, no
violation). After the buffers, the shard's port arcs were unchanged to
within 0.0001 ps, but the maximum clock tree path in its timing models grew
from 280.1 to 336.3 ps and the mean register latency from 254.2 to
254.5 ps. ``make`` then rebuilt only the views, synthesis and the
floorplan, because no later stage hashed the views that it read. The top's
stages now hash them, and run M is run L again on the new views (``make
final-top`` on 12 threads). Run L was not signed off.

The figures of run M, in the flow's own mode, are given in the following
table, with run L's for comparison.

==========================  ==========  ==========  ==========  ==========  ==========
Figure                      Placement   Tree        Global      Routed,     Run L,
                                                    route       extracted   routed
==========================  ==========  ==========  ==========  ==========  ==========
Setup WNS (ps)              +71.5       +15.9       +13.1       +19.6       +36.4
Hold WNS (ps)               +5.3        +13.1       +15.0       -14.7       -14.7
Overflow                    \-          \-          0           0 markers   0 markers
Standard cells              32,566      39,579      39,886      \-          39,916
SLVT share (%)              12.1        10.3        10.2        \-          \-
Utilization (%)             66.5        67.0        67.0        \-          \-
==========================  ==========  ==========  ==========  ==========  ==========

Detailed routing of run M took 40 minutes (7.0 hours of CPU, 29.3 GB at
its peak) in seven passes and ended with no violation. The routed hold
figures of both runs are those of hub chain inputs (``scan_in[52]`` to
``[54]``) into their first flops, timed in the flow's own mode from a
minimum input delay of -20 ps. Sign-off times them from its port budget of
0 ps. The routed top has 39,886 standard cells besides the taps and
fillers. Its picture is runs/pht_top_route.png (``make
picture-top-route``).

7 Runs N and O
==============

Run N (``make droute-top`` on 12 threads, on the views of shard run 11)
changed three things against run M:

- The M9 straps stand in pairs, each VDD strap with a VSS strap 2.6 um east
  of it (VDD at 6.0 um + k x 10.8 um, VSS at 8.6 um + k x 10.8 um), so that
  each bump covers two straps of its own net ("Constraints and budgets",
  section 5.2). With the M8 pattern, a VSS bump covered one.
- The top's scan constraints find a chain port's clock among its flat
  timing endpoints where the walk through buffers stops at a shard's pin.
  In the flow, on the shard's timing views, nothing changes.
- In the flow's own mode, the chain inputs' minimum input delay is -35 ps
  (was -20 ps), for the 7.0 ps hold miss at SS that flat timing found on
  run M.

Its tree, global route and detailed route matched run M's (setup +15.9,
+12.9 ps; hold +13.1, +14.8 ps; 39,965 cells at global route; no overflow;
detailed routing 40 minutes, 28.9 GB at its peak, no violation). The new
clock sink stage on the routed top then found one register over 50 ps of
clock slew at TT, ``u_bist.u_free_bist.expected[0]`` at 72.0 ps, and put
a buffer beside it. Its detailed routing, in a fresh session, routed the
whole die again: the first pass ended with 572 violations after
11 minutes, and the third stopped on a pin without access point
(``DRT-1231``) on a net that the stage had not touched. Run N stopped
there.

The register hung on a branch net of the tree, 67.7 um from its driver,
where that net ran 125 um to five leaf buffers. No other register stood
more than 32 um from its driver. Run O starts from run N's placement, and
the tree stage now gives each register more than 45 um from its clock
driver a buffer of its own before legalisation and repair
(build/pht_top/6_cts.log: one register, at 68.0 um).

Run O (``make final-top`` on 12 threads) rebuilt the tree, global route,
detailed route, final stage and GDS. The clock sink stage on the routed
top found no register over 50 ps and passed the database through. Each
level's GDS now names its via cells after the level
(scripts/layout/prefix_vias.py): the top's stream had merged the shard's
``VIA45_1_2_58_58`` (an M4 pad of 124 x 96 nm) into the top's own via of
that name (104 x 24 nm), which put both pads into every supply stack of the
top. That was the cause of run M's M5.AUX.3, M4.S.1 and M4.AUX.3 markers
and of its lvs short. Run M's database streamed again with the new names
passed lvs (``--only lvs``) and left only the M4.W.3 and M4.S.2 markers in
drc (``--only drc``), both on the shards' table memories (runs/signoff.rst).

The figures of run O, in the flow's own mode, are given in the following
table.

==========================  ==========  ==========  ==========  ==========
Figure                      Placement   Tree        Global      Routed,
                                        (run O)     route       extracted
==========================  ==========  ==========  ==========  ==========
Setup WNS (ps)              +71.5       +7.7        +27.7       +8.2
Hold WNS (ps)               -9.7        +13.1       +15.0       -9.1
Overflow                    \-          \-          0           0 markers
Standard cells              32,566      39,835      40,166      \-
SLVT share (%)              12.1        10.2        10.2        \-
Utilization (%)             66.5        67.0        67.0        \-
==========================  ==========  ==========  ==========  ==========

The placement figures are run N's (the same placement). Detailed routing
took 40 minutes (7.0 hours of CPU, 30.1 GB at its peak) in seven passes and
ended with no violation. The routed hold figure is that of hub chain
inputs (``scan_in[57]`` into its first flop) timed in the flow's own mode
from a minimum input delay of -35 ps, which leaves +25.9 ps against
sign-off's budget of 0 ps. Its picture is runs/pht_top_route.png.

8 Run P
=======

Run P (``make views`` on 12 threads, from an empty build folder) is the top
on the views of shard run 13. A first pass on the views before the shard's
slew stage reached the tree stage (placement +56.0 ps setup, -9.2 ps hold,
32,567 cells) and was stopped when the slew stage changed the shard's
Liberty views and clock latency (245.9 to 245.6 ps). The second pass, on
the final views, ran to GDS. Its figures, in the flow's own mode, are given
in the following table.

==========================  ==========  ==========  ==========  ==========  ==========
Figure                      Placement   Tree        Global      Routed,     Slew stage
                                                    route       extracted   (final)
==========================  ==========  ==========  ==========  ==========  ==========
Setup WNS (ps)              +66.7       +23.5       +15.6       +36.9       +47.0
Hold WNS (ps)               -9.5        +11.8       +15.0       -10.7       -10.8
Slew violations (SS)        \-          \-          \-          36          0
Overflow                    \-          \-          0           0 markers   0 markers
Standard cells              32,520      39,873      40,193      \-          \-
SLVT share (%)              12.1        10.1        10.1        \-          \-
Utilization (%)             66.5        67.0        67.0        \-          \-
==========================  ==========  ==========  ==========  ==========  ==========

Global routing inserted 316 hold buffers in two rounds and left no
overflow. Detailed routing took 81 minutes (14.1 hours of CPU, 30.5 GB at
its peak) in seven passes (12,290, 1,529, 796, 21, 4, 4 and 0
violations). The clock sink stage found no register over 50 ps.

The routed database then had 36 data pins over the 320 ps slew limit at
SS, up to 351.7 ps, all on one 103-load select net in the hub
(``net4293``, driven by a BUFx10 that placement had inserted), which
global route had estimated inside the limit. The top now has the shard's
slew stage too (``make slew-top``, flow/pht_top/slew_eco.tcl and
slew_eco_apply.tcl, 8_clock.odb to 8_slew.odb), which reads the slow and
the fast corner where the shard's reads the slow one only. In run P it
found 45 loads over 300 ps on that net and put one BUFx4 at their centre
(245.3, 50.1 um). Its first detailed routing stopped in the third pass
(609 and 576 violations before) with DRT-1231, a pin without access point,
at the scan enable pin of ``g_lane[1].u_lane_queue.g_entry[5].message[17]``,
29 um from the new buffer, on a net that the stage had not touched. The
stage now removes that net's wires too, ahead of routing. The second try
routed clean in five passes (621, 584, 584, 4 and 0 violations) in 71
minutes (12.0 hours of CPU, 31.6 GB at its peak). The final stage's report
then shows no slew violation at either corner, and +47.0 ps of setup.

The routed hold figures are those of a hub chain input (``scan_in[52]``
into the scan input of ``u_miss_table.g_slot[27].slot_frame[12]``) timed
in the flow's own mode from the minimum input delay of -35 ps, below
sign-off's port budget of 0 ps. Timed alone at FF as sign-off times them,
in sign-off's shift mode the worst hold was
+8.65 ps (the free-frame memory's ``ce_in``), and in the func and mbist modes the same
(a probe session on build/pht_top/final.odb and final.spef before the slew
stage, not committed).


9 Run Q
=======

Run Q (``make -j3 signoff THREADS=8``) is the top on the RTL of this
checkout and the views of shard run 15, with the scan chains ordered by
clock leaf at the tree stage, nets of over 50 loads split at placement and
the shared stages on the routed database. Its figures, in the flow's own
mode, are given in the following table. Cells exclude the 11,203 taps.

==========================  ==========  ==========  ==========  ==========
Figure                      Placement   Tree        Global      Slew stage
                                                    route       (final)
==========================  ==========  ==========  ==========  ==========
Setup WNS (ps)              -276.9      +13.9       +11.2       +19.8
Setup TNS (ns)              -7.23       0           0           0
Hold WNS (ps)               -9.0        +12.4       +15.0       -2.9
Overflow                    \-          \-          0           0 markers
Standard cells              32,597      37,150      37,611      37,614
SLVT share (%)              13.3        12.1        12.0        \-
Utilization (%)             66.5        66.9        66.9        \-
==========================  ==========  ==========  ==========  ==========

The placement figure comes from the split of high-fanout nets, which
left chains of BUFx2 with 50 loads each on the hub's lane queue pointers
(slews up to 270 ps). Timing repair at the tree stage removed them, and the
tree stage ended at +13.9 ps with 2,053 hold buffers, against 7,353 cells
added there in run P. Global routing added 392 hold buffers in two rounds
and left no overflow.

Detailed routing took 79 minutes (8.9 hours of CPU, 26.8 GB at its peak)
with 7,480 violations after the first pass and none at the end. The clock
sink stage found one register over 50 ps
(``u_free_frames.u_memory.observe[5]``, 73.5 ps), gave it one buffer and
routed 22 nets again in 49 minutes (42, 2 and 0 violations). The slew stage
found 28 loads on two nets between 300.4 and 303.1 ps at SS and put one
buffer on each. It routed 290 nets again on the first attempt in 47
minutes, so the DRT-1231 retry was again not needed. The routed top has
37,614 standard cells, 2,580 fewer than run P.

As in run P, the final hold figure is that of a hub chain input
(``scan_in[66]`` into ``u_waiters.u_list_a.memory_wdata[19]``) timed in
the flow's own mode from a minimum input delay of -35 ps, below the
sign-off budget of 0 ps.

10 Run R
========

Run R (``make final-top THREADS=8``) is a trial of the top on the RTL of
commit ``60dca3b`` (nine lane places, the new recall rule, the hub's BIST
end) and the views of shard run 16, built from an empty build folder. It
is no sign-off candidate, because the shard RTL changed again before the
top was judged (design review, row P8). Its figures, in the flow's own
mode, are given in the following table. Cells exclude the taps.

==========================  ==========  ==========  ==========  ==========
Figure                      Placement   Tree        Global      Final
                                                    route
==========================  ==========  ==========  ==========  ==========
Setup WNS (ps)              -202.1      +8.2        +11.8       -3.8
Setup TNS (ns)              -2.16       0           0           -0.004
Hold WNS (ps)               -12.8       +12.6       +15.0       -14.5
Overflow                    \-          \-          0           0 markers
Standard cells              33,598      38,130      38,509      38,509
SLVT share (%)              12.8        11.7        11.6        \-
Utilization (%)             66.7        67.1        67.1        \-
==========================  ==========  ==========  ==========  ==========

Synthesis gave 34,300 cells, 1,081 more than run Q. The tree stage inserted 1,379 hold buffers and
ordered the chains from 5,969 links between clock leaves to 1,720, and
global routing added 308 hold buffers. Detailed routing took 44 minutes
(5.2 hours of CPU, 27.2 GB at its peak) and ended with no violation. No
clock sink read over 58 ps and no load over the slew stage's target, so
neither stage inserted a buffer.

The final setup figure is a path of the new recall and waiter logic, from
``u_miss_table.state[0][31]`` through a split net of 50 loads to
``u_waiters.u_list_a.pointer[4]``, with 85.6 ps less clock latency at the
capture register than at the launch. The final hold figure is again a hub
chain input (``scan_in[54]`` into ``u_waiters.u_list_b.memory_wdata[6]``)
timed from the flow's minimum input delay of -35 ps, below the sign-off
budget of 0 ps. No sign-off run and no own check was made on run R.

11 Run S
========

Run S (``make final-top THREADS=8``) is the top on the RTL of commit
``e99f277`` (seventeen lane places, 24 hub scan chains) and the views of
shard run 18. Its first attempt stopped in placement with "23 hub chains of
at most 480 flops are needed, 20 exist", since the seventeen lane places add
about 3,000 flops to the hub, and the package's hub chain count was raised to
24. Its figures, in the flow's own mode, are given in the following table.
Cells exclude the taps.

==========================  ==========  ==========  ==========  ==========
Figure                      Placement   Tree        Global      Final
                                                    route
==========================  ==========  ==========  ==========  ==========
Setup WNS (ps)              -138.8      +10.5       +12.2       -15.6
Setup TNS (ns)              -2.95       0           0           -0.067
Hold WNS (ps)               -14.8       +11.9       +15.0       -20.6
Overflow                    \-          \-          0           0 markers
Standard cells              44,481      51,851      52,282      52,282
SLVT share (%)              12.5        11.2        11.1        \-
Utilization (%)             68.0        68.6        68.7        \-
==========================  ==========  ==========  ==========  ==========

Synthesis gave 45,259 cells, 10,959 more than run R, almost all of them in
the four lane queues. The tree stage ordered the chains from 8,777 links
between clock leaves to 3,246 and inserted 5,187 hold buffers, and global
routing added 343. Detailed routing took 43 minutes (5.2 hours of CPU,
30.2 GB at its peak) and ended with no violation. No clock sink read over
58 ps and no load over the slew stage's target.

The final report misses setup on seven paths from a lane queue's read
pointer to the control message register of the merge. The pointer selects
among the 17 places of the queue, and its net reaches 67 loads through six
buffers, the last a BUFx5 that takes 149.2 ps.

::

  g_lane[1].u_lane_queue.read_pointer[0]/QN  SDFHx1_L     102.9  689.6
  _45163_/Y                                  INVx8_L       25.6  715.3
  fanout4975/Y                               BUFx2_L       55.8  771.1
  wire4977/Y                                 BUFx16f_R     54.4  825.4
  load_slew4976/Y                            BUFx16f_R     65.4  890.8
  place3974/Y                                BUFx6f_L      40.5  931.3
  place3973/Y (67 loads)                     BUFx5_SL     149.2 1080.5
  ...
  u_merge.control_message[10]/D                                1516.0  slack -15.6

The final hold figure is on the request bus into shard 0
(``u_issue.request_fields[22]`` to ``u_shard0/bus_in_req[22]``), timed
at the slow corner against the shard view's hold time of 203.7 ps. The
clock reaches the issue register at 517.7 ps and the shard's clock pin at
403.5 ps, and the view puts the shard's registers about 239 ps behind that
pin, so the issue register launches about 125 ps ahead of the capturing
registers. The tree stage's balance had put the hub's registers at 629.9 ps
and the shards' at 637.3 ps on average (build/pht_top/6_cts_trunk.rpt), so
the issue registers sit far ahead of the hub's mean.

The own flat timing check (``make check-static``, flow's netlists and
parasitics of both levels joined) confirms both misses on the whole
engine, as given in the following table.

==============  ===============================  ===============================
Mode, corner    Setup                            Hold
==============  ===============================  ===============================
func, slow      -15.6 ps, 7 endpoints            -19.3 ps, 68 endpoints
func, fast      +232.1 ps                        -16.3 ps, 173 endpoints
mbist, slow     -15.6 ps, 7 endpoints            -19.3 ps, 68 endpoints
mbist, fast     +232.1 ps                        -16.3 ps, 173 endpoints
shift, slow     +819.2 ps                        +18.1 ps
shift, fast     +910.4 ps                        -1.6 ps, 1 endpoint
==============  ===============================  ===============================

The hold misses run from ``u_issue.request_fields`` into the input queue
of shard 0 (worst ``u_shard0/u_input_queue.g_slot[7].stored[22]``), and in
the shift mode from ``u_issue.bus_ctrl[2]`` into ``u_shard0/u_tap.pool_empty``.

11.1 Stages for the misses
--------------------------

Two stages for the routed top are written and were tried on a copy of run
S's database, outside the flow. flow/pht_top/eco.tcl makes
threshold-voltage swaps only, like the shard's stage. It swapped 23 cells on
the paths from the read pointers and read +11.2 ps of setup in its own
session, with hold unchanged. flow/pht_top/hold_eco.tcl and
hold_eco_apply.tcl put slow buffers at each shard pin within 5 ps of hold
at either corner, enough for the corner that lacks most. The first found 78
such pins (53 of the request bus, 22 scan inputs, 2 of the control group and
1 of the side group). Two trials of the second were stopped in their
detailed routing, with 92 and then 124 buffers placed (40 pins with one, 30
with two and 8 with three), when the machine ran out of memory beside the
top's sign-off run. The routing session held 25 GB at that point. No figure
after those trials exists. Both stages were then put in the top's flow
before the final stage (commit ``48157c4``). After the top's sign-off run
had ended, ``make hold-top THREADS=6`` ran the threshold-voltage stage (23
swaps, the same as in the trial) and ``make final-top THREADS=8`` the hold
stage, the final stage and the GDS on run S's database. The hold stage put
124 buffers at 78 shard pins (40 with one, 30 with two and 8 with three),
routed 836 nets again in one attempt with no violation, and the final
report then read the following.

==========================  ==================  ==================
Figure                      Run S, final        After the stages
==========================  ==================  ==================
Setup WNS (ps)              -15.6               +11.2
Setup TNS (ns)              -0.067              0
Hold WNS (ps)               -20.6               -8.7
Hold TNS (ns)               -0.441              -0.014
Standard cells              52,282              52,406
==========================  ==================  ==================

The hold figure after the stages is again a hub chain input
(``scan_in[56]`` into ``u_waiters.u_list_b.memory_wdata[8]``), timed in the
flow's own mode from a minimum input delay of -35 ps, below the sign-off
budget of 0 ps. ``make check-flat-timing`` on the new netlist and
parasitics then passed in every mode at both corners, with setup +1.1 ps
at the slow corner (a path inside the shard) and hold +19.4 ps at the slow
corner and +3.5 ps at the fast one. No sign-off run was made on
this database, and the own checks other than flat timing were not run on
it again.

12 Run T
========

Run T (``make final-top THREADS=8``, 1 hour 50 minutes) is the top on the
RTL of commit ``387a615``, which limits each shard to fourteen outstanding
lookups and inserts, and on the views of shard run 18. It is the first run
in which the stages of section 11.1 are part of the flow from the start.
Its figures, in the flow's own mode, are given in the following table.
Cells exclude the taps.

==========================  ==========  ==========  ==========  ==========
Figure                      Placement   Tree        Global      Final
                                                    route
==========================  ==========  ==========  ==========  ==========
Setup WNS (ps)              -290.1      +6.1        +12.9       +11.7
Setup TNS (ns)              -7.26       0           0           0
Hold WNS (ps)               -14.2       +11.7       +15.0       -3.4
Overflow                    \-          \-          0           0 markers
Standard cells              44,286      51,446      51,820      \-
SLVT share (%)              9.6         8.7         8.8         \-
Utilization (%)             68.0        68.6        68.6        \-
==========================  ==========  ==========  ==========  ==========

Synthesis gave 45,177 cells, 82 fewer than run S. The tree stage ordered
the chains from 8,833 links between clock leaves to 3,260 and inserted
2,124 hold buffers, and global routing added 286. Detailed routing took 39
minutes (4.3 hours of CPU, 29.9 GB at its peak) and ended with no
violation.

The routed database met setup by 0.1 ps, again on a path from a lane
queue's read pointer to the merge's control message, and the stages on it
did the following.

======================  ===================================================
Stage                   Result
======================  ===================================================
clock sinks             no buffer needed
slew                    no load over the target
threshold voltage       1 cell swapped, setup +0.1 ps to +11.7 ps
hold at the shard pins  14 buffers at 14 pins (scan inputs and request bus
                        of shard 0), 345 nets routed again with no violation
======================  ===================================================

The final report's worst setup path is the read-pointer path above, whose
first inverter drives 72 loads through three buffers.

::

  g_lane[3].u_lane_queue.read_pointer[0]/QN  SDFHx1_L      97.4  693.0
  _44842_/Y (72 loads)                       INVx8_L       35.8  728.7
  place4149/Y                                BUFx2_L      150.8  879.5
  place4148/Y                                BUFx5_L       59.7  939.3
  fanout5072/Y (50 loads)                    BUFx2_L       80.2 1019.5
  ...
  u_merge.control_message[17]/D                                 1481.5  slack +11.7

The final hold figure of -3.4 ps is a hub chain input (``scan_in[71]``
into ``u_waiters.u_list_a.memory_wdata[2]``), timed in the flow's own mode
from a minimum input delay of -35 ps, below the sign-off budget of 0 ps.
