.. ===========================================================================
.. shard_14_trial.rst : trial shard run on the RTL with overflow words
.. ===========================================================================

==============================================================
pht_shard run 14: trial on the RTL with overflow words
==============================================================

1 Purpose
=========

Run 14 tried the flow changes of this round on a shard with overflow words,
before the RTL was final: chains ordered by clock leaf at the tree stage,
nets of over 50 loads split at placement, and the shared stages on the
routed database. It was built with ``make final-shard THREADS=6`` in a
separate checkout, from the RTL of commit ``724c02b`` (overflow words, the
last-pair placement rule and the write-back threshold of four). It is not a
sign-off candidate, and it ended at the threshold-voltage stage. The final RTL (commit ``628a680``) adds the first-free
placement, the page match of the update stage and the write-back threshold
of two, and has not been built.

2 Results
=========

The figures of each stage against those of shard run 13 are given in the
following table. Timing is the stage's own report: setup at the slow
corner and hold at the fast one, in the flow's mode.

==========================  ===============  ===============
Figure                      Run 13           Run 14
==========================  ===============  ===============
synthesised cells           25,361           26,376
placed cells                26,670           27,753
placement, setup            -57.0 ps         -61.8 ps
placement, utilization      49.4%            50.5%
tree stage cells            30,385           29,810
tree stage setup, hold      +10.1, +14.1 ps  +4.4, +14.3 ps
scan links between leaves   \-               3,120 placed, 909 ordered
global route extra rounds   15               41
global route demand         560,875          610,055
global route cells          31,627           30,659
global route setup, hold    +1.3, +15.0 ps   -59.5, +13.9 ps
global route utilization    52.2%            52.7%
==========================  ===============  ===============

Ordering the chains by leaf took the tree stage below run 13's cell count
although synthesis gave 1,015 more cells. The overflow words' compares and
selects sit in the middle band with the latch table, and global routing
needed 41 extra rounds against 15 to clear its overflow.

3 Failures
==========

The first try of the global route stage stopped in the repair's incremental
route with GRT-0183 (heap underflow) on the gated clock net
``clknet_0_u_latch_table.g_entry[8].page_clock``. The stage now takes the
tree's non-default rules off before routing, and the second try completed.

The second try ended 59.5 ps short of setup on the feed-through from
``bus_in_side[13]`` to ``bus_out_side[13]``. Of its 1,106.6 ps of arrival,
111.9 ps lie on one wire across the shard into the output buffer, which
repair did not split, and 7 paths of that kind missed. Eighteen loads of one
net read 358 to 371 ps of slew against 320 ps.

Detailed routing then reached 0 violations in 68.6 minutes on six threads.
On the extracted parasitics the routed shard read the figures of the
following lines of 8_eco.rpt:

::

    before   setup    -55.6 ps  tns    -432.8 ps  hold      8.4 ps  slew violations 7
    after    setup    -55.6 ps  tns    -108.8 ps  hold      8.4 ps  slew violations 7

The threshold-voltage stage stopped, as it must, because the repair resized
port buffers (output190, output168 and others) where it may only swap
threshold flavours, and 84 endpoints missed setup before it. The run ends
there. The feed-through paths across the shard and the slew of that net are
the first things that the rebuild must close, together with the congestion
behind them.

4 Not done
==========

No sign-off run and no own check was made on run 14. The utilization for
52% and the read-path slack of the final RTL remain to be measured on a
rebuild. The new routed-database stages were tried on the databases of
shard run 13 only as far as the detailed route: the slew stage found 30
loads on one net at the slow and fast corners (28 at the slow corner
alone), inserted its buffer, chose 3,925 nets near it to route again, and
was stopped after 2 h 37 min of detailed routing on four threads of a
loaded machine.
