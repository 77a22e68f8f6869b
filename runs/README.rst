.. ===========================================================================
.. README.rst : runs of the pht_shard and pht_top flows
.. ===========================================================================

====
Runs
====

1 Runs table
============

Each run is one pass of ``make place-shard`` on 8 threads, from synthesis to
the placed shard (build/pht_shard/5_place.odb). Timing is the placement
stage's own report at the slow corner (SS, 0.63 V, 100 C) with ideal clocks,
estimated placement parasitics and flow/sdc/pht_shard.sdc with
pht_shard_scan.sdc, in which ``scan_en`` and ``test_mode`` are free. Cells
exclude the 2,580 tap cells, and utilization counts standard cells, taps and
memories over the core of 18,403.5 um2. The runs are listed in the following
table.

===  ==================  ========  ========  ========  ========  ==========  ======  ======  =====  ============================
Run  Stage reached       WNS (ps)  TNS (ns)  Hold      Overflow  Cell area   Util.   Cells   SLVT   Record
                                             WNS (ps)            (um2)       (%)             (%)
===  ==================  ========  ========  ========  ========  ==========  ======  ======  =====  ============================
01   global placement    \-        \-        \-        0.099     \-          \-      \-      \-     shard_01_port_edit_crash.rst
02   placement           -792.0    -601.2    -5.9      0.100     3,436.7     49.6    25,088  16.3   shard_02_scan_enable.rst
03   placement           -75.3     -7.56     11.8      0.099     3,455.8     49.7    25,273  16.2   shard_03_port_budgets.rst
04   placement           -91.5     -11.51    11.8      0.100     3,459.3     49.7    25,302  16.2   \-
05   placement           -69.5     -6.88     10.2      0.099     3,451.1     49.7    25,287  13.0   \-
06   placement           -20.5     -0.79     12.5      \-        3,500.6     50.0    25,857  10.6   shard_06_one_hot_select.rst
07   clock tree          +6.0      0         +13.9     \-        \-          52.1    \-      \-     shard_07_clock_tree_and_routing.rst
08   global route        -138.5    -7.76     -3.7      0         \-          \-      \-      \-     shard_07_clock_tree_and_routing.rst
09   placement           -49.3     -3.03     +9.5      \-        \-          50.8    26,587  10.6   shard_07_clock_tree_and_routing.rst
09   clock tree          +8.5      0         -17.2     \-        \-          52.8    30,399  9.9    shard_07_clock_tree_and_routing.rst
09   global route        +9.6      0         +15.1     0         \-          53.4    31,113  10.7   shard_07_clock_tree_and_routing.rst
09   routed, extracted   -14.2     -0.08     +9.0      0 DRC     \-          53.45   \-      \-     shard_07_clock_tree_and_routing.rst
10   placement           -49.7     -3.35     +11.8     \-        \-          50.8    26,592  10.6   shard_10_eco.rst
10   clock tree          +8.6      0         +13.5     \-        \-          52.7    30,274  10.0   shard_10_eco.rst
10   global route        +1.8      0         +14.9     0         \-          53.4    30,919  13.1   shard_10_eco.rst
10   routed, extracted   -18.0     -0.07     +8.0      0 DRC     \-          \-      \-      \-     shard_10_eco.rst
10   swapped (final)     +6.6      0         +8.0      0 DRC     \-          \-      \-      \-     shard_10_eco.rst
11   placement           -47.9     -3.74     +10.1     \-        \-          49.5    26,731  10.6   shard_11_outline.rst
11   clock tree          +10.1     0         +12.9     \-        \-          51.3    30,310  10.0   shard_11_outline.rst
11   global route        +0.7      0         +15.0     0         \-          52.2    31,309  14.2   shard_11_outline.rst
11   routed, extracted   -6.4      -0.05     +12.2     0 DRC     \-          \-      \-      \-     shard_11_outline.rst
11   swapped (final)     +5.5      0         +12.2     0 DRC     \-          \-      \-      \-     shard_11_outline.rst
12   vias (final)        +5.4      0         +12.3     0 DRC     \-          \-      \-      \-     shard_12_memory_vias.rst
13   placement           -57.0     -3.63     +10.8     \-        \-          49.4    26,670  10.6   shard_13_rebuild.rst
13   clock tree          +10.1     0         +14.1     \-        \-          51.3    30,385  10.2   shard_13_rebuild.rst
13   global route        +1.3      0         +15.0     0         \-          52.2    31,627  14.1   shard_13_rebuild.rst
13   routed, extracted   -28.9     -0.28     +9.5      0 DRC     \-          \-      \-      \-     shard_13_rebuild.rst
13   slew stage (final)  +2.5      0         +6.5      0 DRC     \-          \-      \-      \-     shard_13_rebuild.rst
14   placement           -61.8     -8.26     +12.5     \-        \-          50.5    27,753  10.7   shard_14_trial.rst
14   clock tree          +4.4      0         +14.3     \-        \-          51.8    29,810  10.8   shard_14_trial.rst
14   global route        -59.5     -0.20     +13.9     0         \-          52.7    30,659  \-     shard_14_trial.rst
14   routed, extracted   -55.6     -0.43     +8.4      0 DRC     \-          \-      \-      \-     shard_14_trial.rst
15   placement           -252.6    -22.50    +10.6     \-        \-          \-      28,215  \-     shard_15_rebuild.rst
15   clock tree          +8.9      0         +12.1     \-        \-          \-      30,208  \-     shard_15_rebuild.rst
15   global route        +5.8      0         +15.0     0         \-          52.7    30,784  11.1   shard_15_rebuild.rst
15   routed, extracted   -9.1      -0.03     +6.9      0 DRC     \-          \-      \-      \-     shard_15_rebuild.rst
15   swapped             +0.5      0         +6.9      0 DRC     \-          \-      \-      \-     shard_15_rebuild.rst
15   slew stage (final)  +0.5      0         +6.9      0 DRC     \-          \-      \-      8.8    shard_15_rebuild.rst
16   placement           -297.6    -15.71    +15.0     \-        \-          51.9    29,659  8.3    shard_16_rebuild.rst
16   clock tree          +8.6      0         +14.1     \-        \-          53.3    31,686  8.6    shard_16_rebuild.rst
16   global route        +5.9      0         +12.6     0         \-          54.1    32,508  11.1   shard_16_rebuild.rst
16   routed, extracted   -8.9      -0.05     +9.6      0 DRC     \-          \-      \-      \-     shard_16_rebuild.rst
16   swapped             +5.2      0         +9.6      0 DRC     \-          \-      \-      \-     shard_16_rebuild.rst
16   slew stage (final)  +5.4      0         +9.6      0 DRC     \-          \-      32,511  \-     shard_16_rebuild.rst
18   placement           -175.1    -18.92    +11.5     \-        \-          52.0    30,153  8.9    shard_18_rebuild.rst
18   clock tree          +10.0     0         +11.6     \-        \-          53.3    32,152  10.4   shard_18_rebuild.rst
18   global route        -14.5     -0.05     +14.7     0         \-          54.5    33,158  13.5   shard_18_rebuild.rst
18   routed, extracted   -15.6     -0.06     +12.2     0 DRC     \-          \-      \-      \-     shard_18_rebuild.rst
18   swapped             -15.6     -0.04     +12.2     0 DRC     \-          \-      \-      \-     shard_18_rebuild.rst
18   feed stage (final)  +1.1      0         +12.1     0 DRC     \-          \-      33,148  \-     shard_18_rebuild.rst
===  ==================  ========  ========  ========  ========  ==========  ======  ======  =====  ============================

From run 07 on, the runs go past placement (``make final-shard``) with
propagated clocks, setup at the slow corner and hold at the fast one in one
session. Runs 07 and 08 were stopped after the stage shown. Run 09 is the
database of the first whole sign-off run, and run 10 that of the second,
with a threshold-voltage swap stage after routing. Run 11 is built on the
outline for 52% (core of 18,917.8 um2, 2,652 taps), with 50 ps of extra
setup margin on the read-data registers in the flow's own mode, which its
setup figures include. Run 12 is run 11's routed database with the
grid's vias on the table memories given M4 pads that stand clean without
the memories' bars; its netlist and parasitics equal run 11's after its
clock sink buffers. Its row is the final stage's own report.
Run 13 is a rebuild of both levels from an empty build folder on a new
machine, whose synthesis gave 8 more cells than run 11's, with a stage on
the routed database that buffers the far loads of a net that routing left
over the slew limit. Run 14 is a trial on an intermediate RTL with overflow
words and the flow of this round (chains ordered by clock leaf, nets of
over 50 loads split), built in a separate checkout on six threads. It is no
sign-off candidate, and it stopped at the threshold-voltage stage. Run 15
is the rebuild on the RTL with overflow words and first-free placement,
with the shard's budgets on the request bus and the lanes taken from top
run P's arrivals, and is the database of the shard's sign-off on the RTL
of commit ``628a680``. Run 16 is the rebuild on the RTL of commit
``60dca3b`` (same-page order, the new search after a taken kept word),
whose clock sink stage now leaves sinks under 58 ps alone. Run 17, on the
RTL of commit ``995cc68``, was dropped in global routing when the package
changed. Run 18 is the rebuild on the RTL of commit ``cecaa37`` (every mend
of the design review's rows P1 to P9), with a stage on the routed database
that rebuilds the repeater chains of feedthroughs that miss setup.

Run 04 followed RTL edits that left the synthesised cell count at 25,197 and
a change of the pin script that moved no pin. Its WNS is 16 ps worse than
that of run 03, on the same port paths, so a difference of that size
between two runs says little.

Run 05 followed further RTL edits (25,183 cells from synthesis) and a check
of the grid over the memories, which found 275 to 330 M4 to M5 vias on each
supply net of every memory. The same port paths lead, with the own lane to
``rsp_out`` worst at -69.5 ps. ``signoff run --early`` on its database gave
SIGNOFF PARTIAL with lock, placement (taps), constrained, exceptions and sdc
passed.

The memories have a typical view only, so every
figure that includes a memory path is an estimate.

The placement runs of ``pht_top`` (``make place-top`` on 6 threads, on the
shard's views) are recorded in pht_top_place.rst. Their latest figures are
given in the following table, in the same columns. The WNS is the functional
mode's (``scan_en`` and ``test_mode`` held low); the hold figure is the
placement report's worst hold slack in the flow's own mode. Cells exclude
the 10,762 tap cells.

===  ==================  ========  ========  ========  ========  ==========  ======  ======  =====  ============================
Run  Stage reached       WNS (ps)  TNS (ns)  Hold      Overflow  Cell area   Util.   Cells   SLVT   Record
                                             WNS (ps)            (um2)       (%)             (%)
===  ==================  ========  ========  ========  ========  ==========  ======  ======  =====  ============================
G    placement           -96.2     -0.16     \-        \-        5,122.3     68.6    32,365  \-     pht_top_place.rst
H    placement           +2.4      0.00      30.8      0.099     5,130.4     68.6    32,487  13.8   pht_top_place.rst
I    clock tree          -105.2    -174.9    +12.4     \-        \-          69.1    40,086  10.9   pht_top_route.rst
I    global route        -243.6    -118.8    +14.1     0         \-          69.2    41,171  11.4   pht_top_route.rst
I    routed, extracted   -521.9    -32.1     -18.6     6 DRC     \-          \-      \-      \-     pht_top_route.rst
J    clock tree          +11.3     0         +13.2     \-        \-          69.0    39,908  10.2   pht_top_route.rst
J    global route        +10.7     0         +14.3     0         \-          69.1    40,359  10.1   pht_top_route.rst
J    routed, extracted   +14.7     0         -2.9      4 DRC     \-          \-      \-      \-     pht_top_route.rst
K    clock tree          +11.3     0         +13.2     \-        \-          69.0    39,908  10.2   pht_top_route.rst
K    global route        +10.7     0         +15.0     0         \-          69.1    40,356  10.1   pht_top_route.rst
K    routed, extracted   +29.4     0         -3.7      0 DRC     \-          \-      40,356  \-     pht_top_route.rst
L    routed, extracted   +36.4     0         -14.7     0 DRC     \-          \-      39,916  \-     pht_top_route.rst
M    clock tree          +15.9     0         +13.1     \-        \-          67.0    39,579  10.3   pht_top_route.rst
M    global route        +13.1     0         +15.0     0         \-          67.0    39,886  10.2   pht_top_route.rst
M    routed, extracted   +19.6     0         -14.7     0 DRC     \-          \-      39,886  \-     pht_top_route.rst
N    clock tree          +15.9     0         +13.1     \-        \-          67.0    39,662  10.3   pht_top_route.rst
N    global route        +12.9     0         +14.8     0         \-          67.0    39,965  10.2   pht_top_route.rst
O    clock tree          +7.7      0         +13.1     \-        \-          67.0    39,835  10.2   pht_top_route.rst
O    global route        +27.7     0         +15.0     0         \-          67.0    40,166  10.2   pht_top_route.rst
O    routed, extracted   +8.2      0         -9.1      0 DRC     \-          \-      40,166  \-     pht_top_route.rst
P    placement           +66.7     \-        -9.5      \-        \-          66.5    32,520  12.1   pht_top_route.rst
P    clock tree          +23.5     0         +11.8     \-        \-          67.0    39,873  10.1   pht_top_route.rst
P    global route        +15.6     0         +15.0     0         \-          67.0    40,193  10.1   pht_top_route.rst
P    routed, extracted   +36.9     0         -10.7     0 DRC     \-          \-      40,193  \-     pht_top_route.rst
P    slew stage (final)  +47.0     0         -10.8     0 DRC     \-          \-      40,194  \-     pht_top_route.rst
Q    placement           -276.9    -7.23     -9.0      \-        \-          66.5    32,597  13.3   pht_top_route.rst
Q    clock tree          +13.9     0         +12.4     \-        \-          66.9    37,150  12.1   pht_top_route.rst
Q    global route        +11.2     0         +15.0     0         \-          66.9    37,611  12.0   pht_top_route.rst
Q    slew stage (final)  +19.8     0         -2.9      0 DRC     \-          \-      37,614  \-     pht_top_route.rst
R    placement           -202.1    -2.16     -12.8     \-        \-          66.7    33,598  12.8   pht_top_route.rst
R    clock tree          +8.2      0         +12.6     \-        \-          67.1    38,130  11.7   pht_top_route.rst
R    global route        +11.8     0         +15.0     0         \-          67.1    38,509  11.6   pht_top_route.rst
R    slew stage (final)  -3.8      -0.004    -14.5     0 DRC     \-          \-      38,509  \-     pht_top_route.rst
S    placement           -138.8    -2.95     -14.8     \-        \-          68.0    44,481  12.5   pht_top_route.rst
S    clock tree          +10.5     0         +11.9     \-        \-          68.6    51,851  11.2   pht_top_route.rst
S    global route        +12.2     0         +15.0     0         \-          68.7    52,282  11.1   pht_top_route.rst
S    slew stage          -15.6     -0.067    -20.6     0 DRC     \-          \-      52,282  \-     pht_top_route.rst
S    hold stage (final)  +11.2     0         -8.7      0 DRC     \-          \-      52,406  \-     pht_top_route.rst
===  ==================  ========  ========  ========  ========  ==========  ======  ======  =====  ============================

Run I's figures are the flow's own mode, in which the raw resets and the test
controls are free. Run J, on the views of shard run 10, has the chain ports
beside their shards, M6 and M7 straps within the layers' width rules, and
flow-mode bounds of 5 ns on the test controls and on the raw resets'
bypass, so its flow-mode figures now show the functional paths. Run K took
the M5 straps off the east and west edges, and its detailed routing ended
with no violation. The routed hold figures of runs J and K are those of two
hub chain inputs in the flow's own mode, whose minimum input delay lies
below the sign-off budget. The sign-off runs of both databases are in
signoff.rst. Runs L and M are built on the outline for 52% and the views
of shard run 11. Run L was superseded before sign-off, because the shard's
clock sink buffers changed its views after run L had started. Run N
pairs the M9 straps under the bumps and stopped after its clock sink stage
on the routed top failed (DRT-1231). Run O is run N's placement with a
buffer for each register far from its clock driver in the tree stage. The
routed hold figures of runs L to O are those of hub chain inputs timed in
the flow's own mode from a minimum input delay below sign-off's budget
(-20 ps to run M, -35 ps from run N). Run P is the top on the views of
shard run 13, rebuilt from an empty build folder, with the slew stage on
its routed database (one buffer for 45 loads of a hub select net that
routing had left at up to 351.7 ps against 320). Run Q is the top on the RTL
of commit ``628a680`` and the views of shard run 15. Run R is a trial on the
RTL of commit ``60dca3b`` and the views of shard run 16. Run S is the top on
the RTL of commit ``e99f277`` and the views of shard run 18. Its final hold
figure is a real miss on the request bus into shard 0, which the own flat
timing check also finds, and not a flow-mode chain input.

2 Placed shard
==============

The placed shard of run 06 is shown below. The eight table memories stand
in two rows of four along the north and south edges, and the pins lie on the
west and east edges of the middle band.

.. image:: pht_shard_place.png
