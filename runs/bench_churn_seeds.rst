.. ===========================================================================
.. bench_churn_seeds.rst : churn seeds 2 and 3 against the placement rule
.. ===========================================================================

==============================================================
Bench run test=churn: seeds 2 and 3 against the placement rule
==============================================================

1 Result
========

The misses of seeds 2 and 3 of the bench run test=churn come from the
reference model, not from the RTL. On its own table, the RTL placed every
new entry of both runs where the placement rule of the design
specification, section 4.2, puts it, and each failing hit made three passes
because its entry lies in the third pair. The model had dropped that word
from the entry's allowed words before the hit. On both seeds the loss that
was traced came when a group of undecided entries was cut to its first row
past the limit of 4,096 rows. The runs were made on commit
``8b7e421`` of branch tb-churn, whose reworked reference model keeps up to
4,096 rows of undecided placements where this checkout's keeps 256, with
the bench of ``make bench-own`` and the RTL unchanged. The branch was not
merged, because the sign-off runs of shard run 15 and top run Q were made
with the model of the main line, and it is not part of this repository.
The model of this checkout places entries by the rule of the design
specification, section 4.2. On churn seed 1 it cut no group of undecided
entries and every model check passed, and the run failed only on its
throughput figure (999 of 1,000). Seeds 2 and 3 did not end within 40
minutes.

2 Check of the RTL
==================

A debug build of the same bench recorded every pass of the shards' read
stage (page, pass, pair, free words, kept position, target word). A script
then rebuilt each shard's table from the new entries and deletes of its
update stage and judged every new entry by the rule: the first free word that the search
passed, in the bucket with more free words, bank 0 on a tie, at its lowest
free word, dropped when an update writes it before the last pass, then the
last pair, then the lowest empty overflow word. An operation that waited for
a frame is judged on the search of its replay. The results up to the cycle
of each miss are given in the following table.

==================  ===============  ===========  =====================
Run                 Stopped at       New entries  Unlike the rule
==================  ===============  ===========  =====================
churn, seed 2       cycle 110,240    39,397       0
churn, seed 3       cycle 123,855    43,913       0
==================  ===============  ===========  =====================

Up to each miss every response had the status and frame that the model
expected. The hit that a later request overtook was in both runs a
three-pass search, so the order of responses in its shard is the one that
the design specification, section 4.3, gives.

3 Traces
========

3.1 Seed 3
----------

The insert of page ``0xf4326f9430`` (tag ``0x2760b8``, shard 3) read pair 0
(bank 0 bucket 250, bank 1 bucket 213) at cycle 122,120 and pair 1 at cycle
122,123, both without a free word, and pair 2 at cycle 122,126. It wrote bank
0 bucket 252 word 3, deleted since cycle 95,148. The model allowed that word
or overflow word 0.

At cycle 122,927 the model judged the insert of page ``0x071235a7fb`` (tag
``0x3ecabc``), whose region holds the overflow words. The groups of
undecided entries in that region held more than 4,096 rows together, so the
model cut the group of page ``0xf4326f9430`` to its first row, which put the
page in overflow word 0. The rest of the region kept 3,456 rows.

The unpin of page ``0xf4326f9430`` (tag ``0x1f7040``, taken at cycle 123,834)
read its three pairs at cycles 123,840, 123,843 and 123,846 and hit at bank
0 bucket 252 word 3. One later request of shard 3 was answered before it, and
the model, which held the entry in an overflow word, stopped the run.

3.2 Seed 2
----------

The insert of page ``0xbd4c9abf70`` (tag ``0x3ad5f3``, shard 0) read pair 0
(bank 0 bucket 224, bank 1 bucket 148) at cycle 105,830 and pair 1 at cycle
105,831, both without a free word on the RTL's table, read pair 2 at cycle
105,832 and wrote bank 1 bucket 150 word 2. None of the five words that the model
allowed lies in pair 2. The unpin of that page (tag ``0x1de967``, taken at
cycle 110,219) hit in its third pass, and the run stopped at cycle 110,240.

The first entry of shard 0 that the model decided in another bucket than
the RTL is page ``0x564635fd74`` at cycle 101,583. The model put it at bank 0
bucket 103 word 0, the RTL at bank 1 bucket 197 word 1, because the model
held page ``0x06db654328`` at bank 0 bucket 104 word 1 (pair 1). The RTL wrote
that page at bank 0 bucket 103 word 2 at cycle 93,469, a word that the model
still allowed when it judged the insert. At cycle 100,168 the model judged
the insert of page ``0x3aa57fbb6d`` (tag ``0x2db95b``), whose second and third
pairs hold bank 0 buckets 103 and 104. The groups in that region passed 4,096 rows together,
and the group of page ``0x06db654328`` was cut to its first row, which is the
word in pair 1. The rest of the region kept 1,728 rows. The churn reports of
seed 2 give no cut after 98,304 cycles of churn and 106 cuts after 106,496.

4 Limit of 16,384 rows
======================

The same debug build was run with the limit raised to 16,384 rows, with the
model otherwise unchanged. Neither run made a cut, and both went past the
cycle of their miss, but their groups then grew until the runs were stopped
to keep the machine's memory free. The results are given in the following table.

==================  ===============  ==============  =====================
Run                 Old miss         Stopped at      Resident when stopped
==================  ===============  ==============  =====================
churn, seed 2       cycle 110,240    cycle 126,065   9.4 GB
churn, seed 3       cycle 123,855    cycle 143,421   4.4 GB
==================  ===============  ==============  =====================

A larger limit therefore moves the misses later but does not remove them,
because the groups of joint choices keep growing under churn.

5 Not checked
=============

The debug build and the script are not part of the repository. It was not
shown that the traced losses are the first of each run, and the loss of the
word of page ``0xbd4c9abf70`` on seed 2 was not traced to its own step. The
runs of section 4 did not reach a verdict. No change to the model was made,
and the pending row for the own bench runs lists seeds 2 and 3 as misses.
