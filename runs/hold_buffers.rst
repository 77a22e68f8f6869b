.. ===========================================================================
.. hold_buffers.rst : hold buffers by path class, and their cause
.. ===========================================================================

===========================
Hold buffers by path class
===========================

1 Counts
========

Hold repair names its buffers ``hold*``. ``make report-hold``
(scripts/reports/hold_buffers.tcl) follows each one back through buffers
to the cell or port that drives its path and forward to the pins where the
path ends, and counts it in the first class that fits. The counts of the
routed databases of top run P and shard run 13, before the chains were
ordered by clock leaf, and of top run Q and shard run 15, after it, are
given in the following table.

========================  ===========  =============  ===========  =============
Class                     Top run P    Shard run 13   Top run Q    Shard run 15
========================  ===========  =============  ===========  =============
chain to scan input       5,406        3,343          2,188        1,124
between the levels        228          0              373          0
memory inputs             53           20             225          0
resets                    3            1              3            3
test controls             8            2              6            0
other ports               227          106            205          50
other registers           252          31             412          8
total                     6,177        3,503          3,412        1,185
========================  ===========  =============  ===========  =============

With four shards, 20,189 of the engine's 166,718 routed cells were hold
buffers in top run P with shard run 13, and 18,778 of them sat on scan
chain links. In top run Q with shard run 15 the engine has 160,762 routed
cells, of which 8,152 are hold buffers and 6,684 sit on chain links. The
top's other classes grew from 771 to 1,224 buffers, mostly on memory
inputs and on paths between hub registers.

2 Modes and corners
===================

Every class is repaired at the fast corner in the flow's own mode, in
which ``scan_en`` and ``test_mode`` are free. A scan input is timed for
hold by the shift mode of sign-off, and hold does not depend on the clock
period, so the chain links are repaired for a check that sign-off makes.
Two differences remain. The flow takes the chain inputs' minimum delay
35 ps earlier than sign-off does (its reason is given in flow/sdc/
pht_top_scan.sdc), which accounts for about 55 links at the scan input
ports. The 10 buffers on ``scan_en`` and ``test_mode`` repair paths that no
sign-off mode times, because every mode holds both by case analysis. The
other classes are timed in the functional mode.

3 Cause of the largest class
============================

The tree stage's database of top run P (6_cts.odb) was read again with the
flow's constraints and placement parasitics, its 5,861 hold buffers were
removed, and the hold slack of every scan input was taken at the fast
corner. The links are grouped in the following table by whether the two
registers hang on the same leaf net of the clock tree.

==============================  =======  ===========  ============  =======
Link                            Links    Under 0 ps   Under 15 ps   Median
==============================  =======  ===========  ============  =======
both registers on one leaf      1,458    0            8             20.5 ps
registers on different leaves   5,608    476          3,899         8.1 ps
==============================  =======  ===========  ============  =======

A link between leaves loses the common-path credit below the branch point
of the two leaves, and its short path then falls under the hold margin.
The chains were stitched by location before the tree existed, so four
links in five crossed leaves. From the next rebuild on, the tree stage
orders each chain by leaf (``restitch_by_clock_leaf`` in flow/common/
scan.tcl): a chain keeps its registers and its ports, and visits its leaves
in nearest-neighbour order from its scan input. The chain files that the
checks read (scan_chains.txt) are written by that stage, and placement
writes scan_chains_placed.txt.

The same experiment with the new order, followed by the tree stage's own
hold repair (15 ps margin), gave the figures of the following table. They
are estimates at the tree stage; the counts of the rebuilt databases will
be given here when they exist.

===============================  ==========  ==========  =============  =============
Figure at the tree stage         Top run P   Reordered   Shard run 13   Reordered
===============================  ==========  ==========  =============  =============
links between leaves             5,612       1,703       2,841          857
scan inputs under 15 ps          3,971       1,307       \-             588
hold buffers after repair        5,861       1,699       2,869          672
===============================  ==========  ==========  =============  =============

The flow itself then ran the new order. Placement and the tree stage of the
top (scripts of commit ``95a31b2``) ran again in a scratch folder from top
run P's scan database and shard views, the tree stage of shard run 15 ran
on the final RTL, and top run Q ran on shard run 15's views. Their figures
are given in the following table.

===============================  ==============  ==============  ==============  ==============
Figure at the tree stage         Top run P       Top, scratch    Top run Q       Shard run 15
===============================  ==============  ==============  ==============  ==============
links between leaves, placed     5,612           5,582           5,523           3,150
links between leaves, ordered    \-              1,694           1,714           1,086
hold buffers inserted            6,177 (total)   2,827           2,053           1,065
standard cells after the stage   39,873          37,331          37,150          30,208
setup, hold (ps)                 \-              +8.0, +12.4     +13.9, +12.4    +8.9, +12.1
===============================  ==============  ==============  ==============  ==============

The shard figures are those of its sixth attempt (run record of shard run
15). The routed counts of both runs are those of section 1.

4 Hold margin
=============

The flow repairs hold with a margin of 15 ps at the tree stage and at
global route. The margin was checked against the measured difference
between the estimated and the routed hold slack of the same endpoints in
top run P, in the flow's mode at the fast corner, over the 11,028 endpoints
whose estimated slack was under 60 ps. The distribution of the routed slack
less the estimated one is given in the following table.

==========================  =======  ==============  ================  =======
Estimate from               Median   1st percentile  0.1st percentile  Worst
==========================  =======  ==============  ================  =======
tree stage (placement RC)   +0.1     -10.1           -18.5             -36.3
global route                -0.8     -10.8           -26.9             -49.3
==========================  =======  ==============  ================  =======

A margin of 15 ps covers all but about 0.2% of the endpoints, and those
keep the slack that they had above the margin, so sign-off of top run P
read +8.6 ps. A smaller margin would leave about 1% of the endpoints to the
routed database, where a buffer costs a detailed route of its own, so the
margin stays at 15 ps. The worst differences lie on scan inputs of the
hub's miss table and fetch queue, whose nets routing lengthened.

5 Not done
==========

The cause of the growth of the top's memory-input and register classes
in top run Q was not traced. The flow's 35 ps earlier minimum delay on the
chain inputs was left as it is.
