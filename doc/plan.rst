.. ===========================================================================
.. plan.rst : Holbeach-PHT design specification
.. ===========================================================================

=================================
Holbeach-PHT design specification
=================================

1 Design
========

Holbeach-PHT is the page-ID hash translation and pin-count engine of one
LPDDR5X channel of the buffer-pool offload chip. It is built in ASAP7 at
1.0 GHz as two levels: ``pht_shard``, hardened once and placed four times, and
``pht_top``, which holds the hub logic, three memories and the four shards.
The behaviour at the ports is specified in the interface specification.
This document gives the internal design: units, words
between the levels, pipeline, memories, clocks, resets, test, floorplan and
the derivation of sizes and margins. The targets are those of the
Holbeach-PHT requirements, sections 1 to 6.

2 Parameters
============

The sizes are fixed in the package ``pht_pkg`` as local parameters, so that no
instance overrides a parameter.

=======================  =======  ==================================================
Parameter                Value    Meaning
=======================  =======  ==================================================
``OPS_IN_FLIGHT``        16       latch-table entries per shard
``PROBE_PAIRS``          3        bucket pairs searched, home pair included
``OVERFLOW_WORDS``       4        overflow words per shard, searched in every pass
``INPUT_QUEUE_DEPTH``    8        host operations queued in a shard
``SIDE_QUEUE_DEPTH``     4        fill completions and recalls queued in a shard
``STOCK_DEPTH``          4        free frames held by a shard
``LANE_QUEUE_DEPTH``     17       messages queued at the hub for each lane
``MISS_SLOTS``           32       outstanding misses
``FRAME_COUNT``          6144     frames
``SHARD_SCAN_CHAINS``    12       scan chains of a shard
``HUB_SCAN_CHAINS``      24       scan chains of the hub
=======================  =======  ==================================================

3 Words between hub and shards
==============================

3.1 Request bus
---------------

The hub drives one request-bus word per cycle from registers. The word passes
each shard through buffers only (``bus_in_*`` on the west edge to
``bus_out_*`` on the east edge), so the hub's issue register reaches shard 3
in the same cycle. A group with a one-hot select field is taken by the shard
that sees bit 0 of it set, and each shard passes the field on shifted down by
one bit. The shift is wiring, so no logic lies between ``bus_in_*`` and
``bus_out_*``. The word has three groups.

The host-operation group ``bus_req`` (85 bits) is laid out as follows.

=========  ===========  ====================================================
Bits       Field        Meaning
=========  ===========  ====================================================
84         valid        an operation is present
83:80      select       one-hot: bit k addresses the k-th shard from here
79:78      op           operation code of the request
77:56      tag          request tag
55:16      page         page ID
15:8       bucket0      home bucket in bank 0
7:0        bucket1      home bucket in bank 1
=========  ===========  ====================================================

The side group ``bus_side`` (32 bits) carries one grant, fill completion or
recall per cycle, beside the host operation.

=========  ===========  ====================================================
Bits       Field        Meaning
=========  ===========  ====================================================
31         valid        a side message is present
30:27      select       one-hot: bit k addresses the k-th shard from here
26:25      kind         0 frame grant, 1 fill completion, 2 recall
24:12      frame        granted frame, or frame of the completed fetch
11:0       position     fill completion: overflow [11], bank [10], bucket
                        [9:2], word [1:0] (section 4.1)
=========  ===========  ====================================================

The control group ``bus_ctrl`` (3 bits) is read by every shard.

=========  ===========  ====================================================
Bit        Field        Meaning
=========  ===========  ====================================================
2          pool_empty   no frame is free in the engine, the stocks included
1          test_hold    the hub holds the engine idle for BIST
0          clear        one-cycle pulse: run the core reset sequence
=========  ===========  ====================================================

3.2 Response lanes
------------------

Each shard drives its own lane from a register, as lane 0 of its ``rsp_out``
port on the west edge. Lanes 0 to 2 of ``rsp_in`` on its east edge pass
through buffers to lanes 1 to 3 of ``rsp_out``. At the hub, lane k is shard
k. No ready signal returns: the hub reserves a place for every message
before it causes one. A lane word (100 bits) is laid out as follows.

=========  =============  ====================================================
Bits       Field          Meaning
=========  =============  ====================================================
99         valid          a message is present
98:96      kind           0 RSP, 1 PARK, 2 MISS, 3 FILL_ACK, 4 RECALL_ACK
95:74      tag            tag of the request (RSP, PARK, MISS)
73:72      op             op of the request (RSP)
71:69      status         RSP: status; RECALL_ACK: 0 frame returned, 1 none
68:56      frame          entry's frame (RSP, PARK, MISS, FILL_ACK, RECALL_ACK)
55:16      page           MISS: page ID
15:4       position       MISS: overflow [15], bank [14], bucket [13:6], word
                          [5:4]
3          queue_credit   an input-queue place was freed this cycle
2          side_credit    a side-queue place was freed this cycle
1          stock_take     a frame was taken from the stock this cycle
0          starving       level: an operation waits for a frame
=========  =============  ====================================================

The credit bits are valid in every cycle, whatever the message. After the
core reset sequence a shard returns its ``INPUT_QUEUE_DEPTH`` and
``SIDE_QUEUE_DEPTH`` credits, one of each per cycle, and the hub starts with
none.

4 Shard
=======

4.1 Table word
--------------

A table word is one entry: page [63:24], frame [23:11], pin [10:2] and state
[1:0] (0 empty, 1 valid, 2 pending, 3 deleted). The all-zero word is empty,
so a cleared memory is an empty table. A word position is a bank (0 or 1), a
bucket (0 to 255) and a word (0 to 3); word w of bank b lives in memory
``4 x b + w`` at the bucket's address.

Each shard also has ``OVERFLOW_WORDS`` overflow words in registers, of the
same format. Overflow word i has the position with the overflow bit set,
bank 0, bucket 0 and word i.

4.2 Search and placement
------------------------

Pair k of a page (k = 0, 1, 2) is bucket ``bucket0 + k`` of bank 0 and bucket
``bucket1 + k`` of bank 1, modulo 256. A pass reads both buckets of one pair,
eight words, in one cycle.

- A word matches when its state is valid or pending and its page is the
  operation's page. At most one word in the table matches a page.
- The page is absent when pair k has no match and at least one empty word,
  or when the last pair has no match.
- Otherwise the operation makes another pass with pair k + 1.

Every pass also compares the four overflow words, so a page held in an
overflow word is found in its first pass. A word never returns from deleted
to empty except by a core reset or BIST, so a search that stopped at an empty
word stays correct.

A new entry is placed at the first free (empty or deleted) word that its
search passed: in the first pair searched that had a free word, in the bucket
with more free words, bank 0 on a tie, at its lowest free word. The
operation keeps that position in its stage registers from the pass that
found it, because it never leaves them between passes. If an update writes
that position before the entry is placed, the operation searches again from
its home pair without a kept position, because the first free word may now
lie in a later pair or elsewhere in the same one. If no pair searched had a
free word, the entry takes the lowest empty overflow word as the last pass
saw them, and only without one is the result FULL. A delete that removes an
entry from an overflow word leaves the word empty, not deleted, because no
search stops at an overflow word.

Under a long run of inserts and deletes the empty words are used up, so a
miss or an insert searches all three pairs before it knows that the page is
absent. Its entry still goes back into the first pair with a deleted word,
normally its home pair, so hits keep their latency and the pairs keep their
capacity. Section 8 gives the fill simulation of such a table and section 10
its throughput.

An operation on another page can take effect between two passes of an
operation. Racing inserts therefore get the first free words that their
searches find, whatever their spacing, since a word taken first by one sends
the other back to its home pair. A word that a delete frees in a pair that
the search has already passed is not seen by that search. Operations on one
page keep their order (section 4.3), except an operation that waits for a
frame.

4.3 Pipeline
------------

The shard pipeline has four stages, one cycle each.

=======  ===================================================================
Stage    Work
=======  ===================================================================
tap      take the bus fields addressed to this shard into the input queue,
         the side queue or the stock
latch    choose a read (an operation with a latch entry) or a write-back
         cycle, register the memories' address, data and enables
read     memories read; latched words and the update stage's result laid
         over them; compare, match select, free-word select; registered
update   new word into the operation's latch entry; message into the lane
         register; same-entry forwarding from the previous update
=======  ===================================================================

Latch stage sources, in order of priority: an operation making its next pass
(from the read stage's registered result), the oldest operation waiting for
a frame once the stock is not empty or ``pool_empty`` is set, the side queue,
the input queue. A source from the input queue needs two free latch entries,
so that one stays free for fill completions and recalls. A write-back cycle
is taken instead of a read from the other sources when none is ready, or
when fewer than two latch entries are free and a write-back is pending, the
least that keeps the input queue's source open. Entries with a pending
write-back can thus take all but the last entry, and each one held longer is
one more word whose next update cancels its write-back.

A next pass is taken as soon as its probe bit is registered, and a
write-back cycle never displaces it, so the reads of one operation are at
most three cycles apart (section 9). Other operations are taken between two
passes, so a later operation on a page can read between the passes of an
earlier one. The shard keeps the order in which its latch entries were
taken, and a replay counts as taken anew. An operation that would end in
the read stage while an older operation on its page is in the update stage
with its probe bit set, or in the latch stage with its next pass, ends
nothing and searches again from its home pair three cycles later, without a
kept position, as after a taken kept word (section 4.2). A hit by page that
it found in that read is dropped with it, because the word that gave it can
lie in a pair already passed, and the operation that wrote it has left the
update stage by the time the pass could be made again. The new search reads
every pair after that. A later operation that would only probe goes on to
its next pair, so a run on one page in its second pair keeps its rate. A replayed operation starts again at its home pair, and drops any
position it had kept.

4.4 Latch table
---------------

The latch table has ``OPS_IN_FLIGHT`` entries. An entry holds the operation
(op, tag, page, home buckets, pass number), its state (in flight, waiting for
a frame, write-back pending) and, once updated, the word that it will write
with its word position. At most one entry holds a pending write-back for any
word position: an update that writes a position cancels the older entry's
write-back and releases that entry, so a run of updates of one entry reads
every cycle and writes once. An entry is released when its write-back is
issued, or at the update stage when the operation writes nothing or writes
an overflow word.

In a write-back cycle the lowest-numbered entry with a pending write-back
writes its word. The memories share one write-data register, and each bank
has one address register, so only the addressed memory is enabled.

4.5 Read stage
--------------

Each of the eight words seen by the read stage is the first of these.

1. The result of the operation now in the update stage, if it writes that
   word position (its page and state are known from registered values).
2. The word of the latch entry with a pending write-back at that position.
3. The memory's read data.

The selection of 1 and 2 depends only on registers, so it is settled before
the read data arrive, and the memory's read data pass one two-input
multiplexer before the compare. No test cell lies on this path.

The read stage also compares its page with the page of the operation in the
update stage and with that of the latch entry written at the last edge,
wherever they write. A match counts as a hit at the written word, and the
update stage's forwarding then brings its pin and frame. An entry placed at
a position kept from an earlier pass can land in a pair that a later
operation on the same page has already read, and without this compare the
later operation missed it (the pipeline model's counterexample in section
17). The page is also compared with those of the operations in the update
and latch stages for the order of section 4.3. These compares start from
registers and reach the result only through its enables.

The read stage also compares the four overflow words. Each is the result of
the operation in the update stage if that operation writes it, and otherwise
its register. The update stage writes an overflow word at its own edge, so no
latch entry holds a write-back for one, and an entry placed there costs no
write-back cycle. The overflow compare starts from registers only and joins
the memory compare at the match select.

4.6 Update stage
----------------

If the previous operation in the update stage wrote the same word position,
its new word replaces the one registered by the read stage. The update stage
then applies the outcome table of the interface specification, section 3.5. A
miss or an insert that needs a frame takes the head of the stock. If the stock
is empty, the operation becomes a waiting entry, unless ``pool_empty`` is set,
when it gets NO_FRAME. For the two cycles after one of its own deletes has
written its RSP into the lane register, the shard treats ``pool_empty`` as
clear and lets the operation wait. Counted from that edge, the hub's
``pool_empty`` register counts the returned frame from the third cycle
(section 5.4), and the copy in each shard's tap, behind the issue register,
only from the fifth. An operation of that shard in the update stage in the
third or fourth cycle, or of another shard in the first four, therefore still
gets NO_FRAME (interface specification, section 3.5). A fill completion checks
that the word at its position is pending with its frame, sets it valid and
sends FILL_ACK. A recall takes a frame from the stock and sends RECALL_ACK.

The lane register takes the message of the operation in the update stage. A
miss sends MISS (the hub parks the requester); a lookup-and-pin of a pending
entry sends PARK; every other result sends RSP.

4.7 Frame stock and side queue
------------------------------

Grants go straight into the stock, which the hub never overfills. Fill
completions and recalls wait in the side queue and pass through the pipeline
like operations.

4.8 Core reset sequence
-----------------------

On the core reset or a ``clear`` pulse the shard empties its queues, stock,
latch table and overflow words, writes zero to all eight memories at addresses 0 to 255 in
256 cycles, and then returns its credits.

5 Hub
=====

5.1 Host path
-------------

The request passes the input register (edge 0), the hash register (edge 1) and
the issue register, which drives the request bus (edge 2). The hashes are
fixed XOR folds of the page ID. The issue register takes a hashed request when
the target shard has an input-queue credit and a lane-queue reservation, and,
for a lookup-and-pin, one free waiter word can be reserved in each waiter
memory. Every host operation keeps a place of its shard's lane queue from
its issue until its message leaves that queue, and the queue has
``OPS_IN_FLIGHT`` + 1 places, so a shard can hold as many host operations
as it has latch entries. At most fourteen lookups and inserts are
outstanding in one shard (``OPS_IN_FLIGHT`` - 2). Each of them can wait in
the shard for a frame and keep its latch entry and its lane place, and a
host operation is latched only while two entries are free (section 10).
Waiting operations therefore always leave two entries to the other host
operations, which end without a frame and give their lane places back, so
the shard's input queue keeps moving. A fill completion or a recall that
waits for a lane place holds off host operations to that shard until it has
one, and then finds the entry that host operations leave free. With more
lookups and inserts outstanding, waiting operations and the host operations
queued behind them can hold every lane place, no fill completion can issue,
no miss slot is freed and the engine stops (bench run test=frame_wait). A
lookup-and-pin leaves the lane queue eight cycles after its issue decision
(edges 1 and 9 of section 9), well inside that limit. The issue decision counts the lane pop of the same cycle, which puts
``host_rsp_ready`` on a short path into the ``host_req_ready`` register.

5.2 Merge
---------

Each lane's messages enter a lane queue at the hub. The response output
takes one response per cycle from the lane queues whose head is RSP, round
robin, and from an 8-deep queue of released waiters, which fills the cycles
that the lanes leave free. A released waiter that has waited 16 cycles goes
first. Plain round robin over the five sources reached only 998 responses per
1,000 cycles in the workload run. The control port takes one PARK, MISS,
FILL_ACK or RECALL_ACK per cycle, round robin over the lane heads.

5.3 Miss table and waiter lists
-------------------------------

A miss slot holds the frame, page, word position, shard, state and the heads
of two waiter lists, one in each waiter memory. A waiter word is tag [31:10],
next word [9:2], last [1] and 0 in bit 0. A park pushes a word at the head of
the slot's list in the memory whose turn it is, so successive waiters
alternate between the memories. The release reads the two lists in turn from
registered next pointers, one response per cycle.

A MISS allocates a free slot and queues its fetch in a 4-deep fetch queue
that holds slot, frame and page; a miss waits while the queue is full. The
first waiter of a miss goes to whichever waiter memory is free, and the
release starts with the longer list. A slot or waiter word just taken is
skipped by the next pick for one cycle, so slots are allocated at most every
other cycle. A fill of the current
epoch whose frame belongs to a slot that has sent its fetch is recorded in
the slot, which sends the fill completion to the shard as soon as the shard
has a side-queue credit. The FILL_ACK starts the release, and the slot is
freed when both lists are empty.

5.4 Free frames and grants
--------------------------

New frames come from a counter (0 to 6,143), and returned frames are kept
three to a word in the free-frame memory. The hub counts the frames that it
has handed out and that are neither free nor in an entry: the frames in the
stocks, a frame taken for an insert until its response is sent, and a frame
taken for a miss until its slot is freed. It grants a frame only while that
count is under ``MISS_SLOTS`` (32), so a miss always finds a free slot. A
starving shard gets the grant first, and otherwise the shards whose stock has
room take turns.

A recall takes a frame back from one stock for a starving shard that has no
frame counted in its stock. It is sent only when no frame is free outside the
stocks or the count is at 32, since no grant can serve that shard then, and
one recall is outstanding at a time. The source must have a frame in its stock
and must be neither starving nor claimed. Shards with no lookup or insert
outstanding go first, and the lowest-numbered source is taken. A shard that
the hub sees starving while it counts a frame in its stock is claimed until it
takes a frame from its stock or has no lookup or insert outstanding. The claim
is needed because ``starving`` reaches the hub several cycles late and falls
while the replayed operation is still on its way to the stock, so a recall
could otherwise take the frame that the replay is about to use. The recalled
frame joins the returned frames, and the count drops when its RECALL_ACK is
handled.

``pool_empty`` is set when no frame is free outside the stocks, every stock is
empty and no recall is outstanding. A frame returned by a delete counts as
free from the edge at which its RSP enters the lane queue, and ``pool_empty``
is registered from that count.

6 Ring nodes
============

Each node has one ``ring_clk`` register for the ring word and a toggle
handshake to the core domain: a request toggle from the ring side and an
acknowledge toggle from the core side, each through a two-flop synchroniser.
The ring side holds the command (valid, address, data) stable while its
request toggle differs from the synchronised acknowledge. The core side, on
each new request, executes the command if there is one, captures its status
into a held register and toggles the acknowledge. The ring side then copies
the status into its read copy and starts the next request at once, so the
read copy is refreshed continuously.

Each reset is synchronised into the other domain. Either reset clears both
toggles and both synchronisers, so the handshake restarts from zero on both
sides, and a command held during a reset is dropped.

7 Test
======

Each memory sits behind a wrapper that holds the BIST input multiplexers and
a scan observation register, which compacts the memory's address, data and
enables into a few scan flops. Read data leave the wrapper unregistered. One
BIST controller in each shard tests its eight memories in parallel. The one
in the hub tests the free-frame memory and, at the same time, the two waiter
memories. Scan flops replace the flops after floorplan, and chains are
stitched by location, at most 480 flops each, within one clock domain.
Synchroniser flops are not scanned. Clock gates are ``ICGx1_ASAP7_75t_R``
cells behind ``pht_clock_gate``, with the test enable on ``scan_en``.

8 Capacity and probing
======================

An engine has 8,192 table words (four shards of two banks of 256 buckets of
four words) and 16 overflow words, so 6,144 pages fill its table words to
75%. Whether they fit under the probe limit of three pairs was measured by
``model/fill_simulation.py``, which fills one engine with 6,144 distinct
pages using the hashes of ``pht_pkg`` and the rule of section 4.2, with no
deletes. It is run with ``python3 model/fill_simulation.py`` (also ``make -C
model fill``), takes about 2 minutes on four processes, and exits with an
error if any fill leaves a page unplaced. The random case takes uniformly
random 40-bit page IDs, with seeds 1 to 10,000. The sequential case takes
6,144 consecutive page IDs from each of eight bases (0x0000000000,
0x0000100000, 0x00ABCDE000, 0x123456789A, 0x7FFFFFF000, 0x8000000000,
0xC0FFEE0000, 0xFFFFFFE800).

The results with four overflow words per shard are given in the following
table. Entries are the mean per fill of the entries in table words.

==========================  =======  =========  ==========  =========  ===============  ===============  ===============
Case                        Fills    With FULL  Overflowed  Most over  Pair 0 entries   Pair 1 entries   Pair 2 entries
==========================  =======  =========  ==========  =========  ===============  ===============  ===============
random, seeds 1 to 10,000   10,000   0          758         3          6,118.4 (99.6%)  24.4 (0.40%)     1.1 (0.02%)
sequential, each base       1 each   0          0           0          6,144 (100%)     0                0
==========================  =======  =========  ==========  =========  ===============  ===============  ===============

"Overflowed" counts the fills that used an overflow word, and "most over" is
the largest number of overflow words used in one shard of any fill.

Every fill placed all 6,144 pages. The simulation also follows 200 of the
random fills with 50,000 steps of churn, each deleting a random entry and
inserting a new random page, so that the table stays at 6,144 entries and
its empty words are used up. The results of the two placement rules are
given in the following table.

=====================================  ===============  ===============  ============  ==============
Placement of a new entry               Inserts refused  Most in a fill   Overflow use  Home pair
=====================================  ===============  ===============  ============  ==============
first free word passed (section 4.2)   8,188 (0.08%)    77               4 of 4        87.5% or more
free word of the last pair searched    264,757 (2.6%)   1,377            4 of 4        0%
=====================================  ===============  ===============  ============  ==============

Placing an entry in the last pair searched moves every entry of a churned
table into its third pair, so that rule was replaced. Under the first-free
rule, a table held at 6,144 entries still refuses about one insert in 1,200
with FULL, because entries placed in later pairs stay there and crowd the
home pairs of other pages. Eight and twelve overflow words per shard still
refused inserts in 50,000 steps (24 and 7 at most), so more overflow words
are no cure. The engine holds 6,144 pages after any fill from an empty or
cleared table, and a FULL under churn leaves the table unchanged, so the
host can evict another page and insert again. Without overflow words (``--stash 0``), 758
of the 10,000 random fills leave one to three pages FULL, and a fourth pair
alone still left 4 of 1,000 fills with a FULL page. A fourth pair would also
take the slowest hit from 11 to 12 cycles, the bound itself (section 9). Four words per shard
leave one word of margin over the largest use measured, and an overflow hit
costs no cycle, because every pass compares the overflow words.

Page IDs that step by four (or any multiple of four) keep ``p[1:0]`` fixed
and fall into one shard until bit 18 changes, so such a set fits only 2,048
to 3,584 pages (``--stride 4`` shows it). The hashes assume that the low bits
of page IDs vary.

With a full table, 99.6% of the entries sit in their home pair or in an
overflow word and hit in 9 cycles, 0.4% in the second pair (10 cycles) and
0.02% in the third (11 cycles). These are the latencies of section 9, which
the bench run ``test=latency`` measures in every shard.

9 Latency
=========

A lookup-and-pin that hits in its home pair passes the registers in the
following table. Edge 0 is the edge at which ``host_req`` takes the request.

======  ===================================  ==========================================
Edge    Register                             Unit
======  ===================================  ==========================================
0       input register                       hub host input
1       hash register                        hub hash
2       issue register, drives the bus       hub issue
3       input queue                          shard tap
4       memory address and enables           shard latch stage
5       memory samples its inputs            fakeram (synchronous read)
6       match, free word, read word          shard read stage
7       latch entry and lane register        shard update stage
8       lane queue (lane crosses shards)     hub merge
9       ``host_rsp`` output register         hub merge
======  ===================================  ==========================================

The response is valid 9 cycles after edge 0. The memory inputs come from
registers so that the BIST multiplexers and their hold buffers stay off the
read path, and the memory's own input registers take the edge after them.
A further pair repeats the latch and read stages. When the latch stage is
idle it reads the next pair speculatively in the cycle after the first read,
so a hit without contention takes 10 cycles in the second pair and 11 in the
third. Under contention a next pass waits for the registered probe bit and
costs three cycles. An operation that meets an older one on its page
between that one's passes, or whose kept word is taken, searches again from
its home pair, one to three passes of three cycles each (section 4.3). The
bound of the Holbeach-PHT requirements, section 5,
is 12 cycles without contention. The request bus (edge 2 to 3) and the lanes
(edge 7 to 8) cross up to four shards in one cycle and are the longest wires
of the design.

10 Throughput
=============

The hub takes one request and returns one response per cycle. A shard reads
all eight memories in every read cycle, and a memory is single-ported, so a
write-back needs a cycle of its own. The cost per operation is given in the
following table.

=====================================================  ===========  ==============
Traffic in one shard                                   Write-backs  Cycles per op
=====================================================  ===========  ==============
lookup-and-pin and unpin of one entry, every cycle     1 per run    1
operations that each write a different word            1 per op     2
operations that write nothing (refusals, FULL)         0            1
=====================================================  ===========  ==============

On a run of updates to one entry, each update cancels the pending write-back
of the one before, so a single latch entry holds the entry's newest word and
more than two entries stay free. The latch stage then takes no write-back
cycle until the run ends. Operations that write different words need one
write cycle each, so a shard completes one in two cycles. With requests
spread over the four shards, each shard receives a quarter of the traffic
and uses half of its capacity. The input queues (8) and lane queues (17)
absorb the imbalance of the hash. The workload run of the testbench measures
the engine's figure (``bench_ops_per_kcycle``, at least 1,000).

On a churned table every miss and insert searches all three pairs, while
lookups, unpins and deletes end in the pair of their entry. Operations then
finish out of step and wait in the lane queue for the merge, so a burst of
requests to one shard holds more lane places than on a fresh table. Each
shard can hold sixteen host operations, as many as it has latch entries,
fourteen of them lookups and inserts, and the bench run test=churn_rate
measures this case. It churns the table
until at most 16 bucket words of each shard are empty and then offers random
traffic with one request in every cycle. The run passes only when all 10,000
requests of its window are taken in 10,000 cycles.

Under bucket conflicts, the limit that binds depends on how many words the
traffic updates. The bench run ``test=conflict`` sends lookup-and-pin and
unpin at one request per cycle to pages of one shard, in turn or in runs,
checks every response against the reference model, and counts the hub's
issue holds, the latch entries in use and the write-back cycles when the
bench is built with ``PHT_BENCH_PROBES`` defined. Its results on the RTL of
commit ``cecaa37`` are given in the following table.

==========================================  ==========  =========================================
Traffic                                     Per 1,000   Limit that binds
                                            cycles
==========================================  ==========  =========================================
one entry, one bucket or one pair in turn   1,000       none
runs of lookup-and-pin and of unpin, one    1,000       none
entry (256 each) or one pair (8 each)
two pairs of one shard (16 words)           749         write-back cycles of the shard's memories
one bucket, one pair or two pairs, each     1,000       none
spread over the four shards
==========================================  ==========  =========================================

Behind the hub at most seventeen operations, host operations and side
messages together, are in flight in a shard, because each holds a place of
the shard's lane queue from its issue until its message leaves that queue
(section 5.1). A host operation is latched only while two entries are free,
and a fill completion or a recall while one is. Below two free entries a
pending write-back goes ahead of the side queue. Host operations therefore
hold at most fifteen entries, and the last one is left to a side message.
Operations that wait for a frame hold at most fourteen (section 5.1).
In the run over two pairs the latch table held at most 15 entries, 13 of
them with a pending write-back, and every hold of the hub was for an
input-queue credit while the input queue waited for a free entry.

11 Resets
=========

Each domain's reset is synchronised in its own domain by two flops and used
synchronously, and each is also synchronised into the other domain. What a
reset does when it is asserted alone is given in the following table.

==============  ==================================================================
Reset           Effect when asserted alone
==============  ==================================================================
``rst_n``       Core domain: every queue, stock, latch table, miss slot, waiter
                list pointer and credit is cleared, and the hub holds
                ``host_req_ready``, ``host_rsp_valid`` and ``mem_fetch_valid``
                low and ignores ``mem_fill_valid``. After the release the core
                reset sequence clears the tables, the shards return their
                credits and the epoch advances. Ring nodes: both toggles and
                both synchronisers are cleared and a write that was crossing
                is dropped. The held status words and the read copies keep
                their values and are not refreshed during the reset, so the
                ring side goes on passing words and answers reads from its
                last copy.
``ring_rst_n``  Ring domain: every node's ring register and read copy are
                cleared. Through the synchronised copy, both toggles and
                synchronisers, the held status words and the BIST done and
                fail bits are cleared. Lookups, fills, grants and a BIST run
                in progress go on (section 12).
==============  ==================================================================

The minimum lengths of the interface specification, section 8, are derived
as follows. Either reset must be active in both domains at once for at least
one cycle of each clock, so that both sides of every handshake are cleared
together and restart from zero. A domain samples a reset within one cycle of its
clock, passes it through two synchroniser flops in the next two, and clears
its toggles in the fourth.
The ring domain therefore needs 4 ``ring_clk`` cycles, which is 20 ``clk``
cycles at 5 ns. The 4 ``clk`` cycles that the core domain needs in the same
way are added, because the two synchronisers start from unrelated edges.
This gives 24 ``clk`` cycles, and the 4 ``ring_clk`` cycles cover a
``ring_clk`` slower than 5 ns.

After the release of ``rst_n``, ``host_req_ready`` rises after the following
steps: the release passes the synchroniser (3 cycles), the hub sends the
``clear`` pulse (2 cycles), the shards write zero to addresses 0 to 255
(256 cycles), and the first credits cross the lanes and reach the ready
register (3 cycles). The total of 264 cycles is within the 300 cycles of the
interface specification, section 8. The waiter memories and the free-frame
memory are not cleared, because their pointers are.

12 Memory BIST
==============

Each controller runs March C-, which takes 10 accesses per word. The
controllers and their run times are given in the following table.

==========  ====================================  ======  ==============
Controller  Memories, tested in parallel          Words   Cycles
==========  ====================================  ======  ==============
shard       eight table memories                  256     2,560
hub         free-frame memory                     2,048   20,480
hub         waiter memories A and B               256     2,560
==========  ====================================  ======  ==============

The hub's start drops ``host_req_ready`` and waits until every operation in
the shards has been answered or parked. An operation waiting for a frame is
neither, so the wait includes the fills of outstanding misses or the grants
that follow them. The hub then sets test hold and starts its own test, and
the shards are started over the ring while test hold reads 1. A shard
started within 17,000 cycles of the hub's test finishes by cycle 19,560,
before the hub's test ends at cycle 20,480, after which the hub runs the core
reset sequence. Every memory thus finishes within 20,480 cycles of the hub's
test start. The 30,000-cycle bound of the Holbeach-PHT requirements (exit
criteria) holds as long as the drain before test hold takes less than 9,500
cycles, which the memory controller's fill latency decides.

The hub's test ends when neither of its controllers runs. Their done bits
cannot end it, because a ring reset clears them while the test runs. A ring
reset during a run therefore clears only the result. The tests, the core
reset sequence and the epoch step go on as without it, the hub's done bit and
that of every shard still testing are set at their end, and the fail bits
then hold only the faults found after the ring reset.

13 Clocking
===========

The clocks are given in the following table.

============  ==========  ===========================================================
Clock         Period      Tree
============  ==========  ===========================================================
``clk``       1.0 ns      trunk from the west edge along the height of the shards'
                          clock pins, one repeater in each channel and a tap buffer
                          at each shard pin, over the shards on M6 and M7; the hub's
                          own tree from the same port, delayed to the shards'
                          insertion
``ring_clk``  5.0 ns      tree builder's tree at each level, shard pins included
both          10 ns       scan shift
============  ==========  ===========================================================

Inside a shard the memory clock pins are taken off the net while the tree
is built, and each memory then gets a buffer of its own at its clock pin,
fed from the nearest tree net that arrives 40 to 80 ps ahead of the
registers' mean. The memories are so clocked close to the registers around
them, not on a separate macro tree. The hub's three memories are clocked
the same way. At the top, delay buffers ahead of the nearer shards' tap
buffers bring the four shard pins to the same arrival, and delay ahead of
the hub's tree root brings the hub registers to the shards' pin arrival
plus the shard's own register latency, which the shard's slow-corner view
session writes beside its abstract. The two clocks are asynchronous. The
only paths between them are in the ring nodes, through the two-flop
synchronisers of the toggle handshake, with the command and the status held
stable while they cross. Clock gates are used only through
``pht_clock_gate``.

14 Floorplan
============

The outline is a 4:1 strip of 727.434 x 181.86 um (section 16.1) between
the host link controller on the north edge and the memory controller on the
south edge. From west to east it holds the hub and the four shards, in ring
order, all in one orientation and separated by channels of 10.8 um. The
regions of top run P are given in the following table.

=============  ==================  ==============================================================
Region         Size (um)           Contents
=============  ==================  ==============================================================
hub            251.856 x 181.86    free-frame memory upright at the west edge with its pins
                                   facing east, waiter memories beside the miss table, host
                                   input under the north pins, fetch and fill over the south
                                   pins, issue and merge at the east edge next to shard 0
shard          108.00 x 180.90     bank 0 along the north edge, bank 1 along the south edge,
                                   pipeline and latch table in the middle band
channel        10.8 x 181.86       bus and lane repeaters, three channels between shards
east strip     11.178 x 181.86     ring and bus buffers east of shard 3
=============  ==================  ==============================================================

The hub needs about 200 um of width for its memories and takes the rest of
the strip's length. Each bank of a shard is a row of
four memories (16.72 x 42.0 um each) in two facing pairs, one of each pair
mirrored, so that each pair shares a pin channel for its BIST multiplexers
and word compares. The middle band (92 um) holds the latch, read and update
stages and carries all west-east traffic on M4. Every shard signal pin is on
the west or east edge within the middle band, and a bus that passes through
leaves at the height at which it entered, so abutting shards connect
straight across the channel. The ring enters the hub on the west edge and
leaves shard 3 on the east edge.

15 Power grid
=============

The grid layers are given in the following table. Straps of one net and
the other alternate, so the pitch is that of each net.

=========  ========  ==========  =====================================================
Level      Layer     Direction   Use
=========  ========  ==========  =====================================================
shard      M1, M2    horizontal  standard cell rails, 0.54 um pitch
shard      M3        vertical    straps 0.090 um, 10.8 um pitch
shard      M5        vertical    straps 0.216 um, 2.976 um pitch, reaching the
                                 memories' M4 supply pins, and the shard's supply pins
top        M1, M2    horizontal  rails in the hub, the channels and the east strip
top        M5        vertical    straps 0.120 um, 5.4 um pitch, outside the shards
top        M6        horizontal  straps 0.608 um, 5.4 um pitch, landing on the
                                 shards' M5 pins wherever they cross
top        M7        vertical    straps 0.544 um, 5.4 um pitch
top        M8        horizontal  straps 1.6 um, 10.8 um pitch
top        M9        vertical    straps 1.6 um, 10.8 um pitch, each VDD strap with a
                                 VSS strap 2.6 um east of it, the top's supply pins
=========  ========  ==========  =====================================================

Each layer is joined only to its neighbours. The first plan stacked vias
from the M8 straps straight down to the shards' M5 pins, which left M6
landing pads 1.5 um high against M6's maximum width of 0.64 um and V7 cuts
without M7 enclosure (top run I, sign-off DRC). The M6 and M7 straps are
odd multiples of their layers' 32 nm minimum width, as the ASAP7 rules ask
of wide lines, and stay under the maximum width. The V6 cuts between them
are placed on a 0.34 um pitch across the strap.

The M6 and M7 widths and pitch were chosen from an OpenROAD PSM analysis
of the top's grid alone, with each shard drawn as 30.9 mW at one point and
the bumps of "Constraints and budgets", section 5.2. The drop at shard 1's
point is given in the following table.

=============================================  ==========
M6 and M7 straps                               Drop (mV)
=============================================  ==========
none, M8 stacked onto the shards (run I)       19.0
M6 0.288 um and M7 0.544 um, 10.8 um pitch     22.7
M6 0.608 um and M7 0.544 um, 5.4 um pitch      13.0
=============================================  ==========

The drop is set by the spreading resistance around the point at which a
shard's current enters, so the lower straps near it matter more than the
mesh. The trial script was run outside the flow and is not kept, so these
figures are a guide only, and the top's sign-off run gives the drop that
counts.

The sign-off run of top run J read 13.0 mV (1.86%) on VDD and 10.7 mV
(1.52%) on VSS, both at a shard's centre, against the top's 10.5 mV. The
cells of the hub and the channels saw at most 5.9 mV. The sign-off solver
draws a shard's whole current from one node of each of its supply pins,
at the pin's centre, so that each of the 36 thin M5 pin straps of a VDD
net (0.120 um wide) carries about 1.2 mA from that node to the nearest M6
landings, 1.6 um away. PSM trials on run J's database, with the sign-off
run's sources and powers, gave the results in the following table.

==================================================  ==========
Trial on run J                                      VDD drop
                                                    (mV)
==================================================  ==========
as signed off                                       13.0
each bump feeding every VDD strap under its pad     11.6
M5 and V5 at almost no resistance                   4.7
M6, M7 and V6 at almost no resistance               7.1
M8, M9, V7 and V8 at almost no resistance           8.7
==================================================  ==========

About 8 mV of the figure thus lies in the shard's own M5 pin straps, where
the cells in fact draw their current along the whole strap, and which the
shard's own analysis covers (0.22%). The top's source points follow the
second row of the table (signoff/pht_top.toml, generated by
scripts/power/bump_sources.py). The shard's M5 straps are therefore
0.216 um wide from shard run 11 on. The sign-off run of top run M, on
shard run 11, read 9.1 mV (1.30%) on VDD and 10.8 mV (1.54%) on VSS, at
shard 0's centre. Each VSS bump lay over one M9 VSS strap and each VDD
bump over two. From top run N on, the M9 straps stand in VDD-VSS pairs
2.6 um apart, so that every bump covers two straps of its own net, and the
sign-off run of top run O read 9.10 mV (1.30%) on VDD and 9.08 mV (1.30%)
on VSS.

The static IR-drop limit of 2.5% per rail is shared between the levels,
because their drops add: 1.0% inside a shard and 1.5% at the top. The top
takes its supply at bump sites on M9 on a 32.4 um checkerboard, as section
5.2 of "Constraints and budgets" gives. The drop analysis charges 2 mW to
each 256-word memory and 4 mW to the free-frame memory, 72 mW in all, and
takes the standard cells' power from the workload run's activity.

16 Sizes and margins
====================

The cell counts of shard run 13 and top run P are given in the following
table, beside the first estimates. Synthesis counts the standard cells of the
flow's ``synth.v``, and the routed count includes the scan, clock tree and
repair cells. Taps, fillers and macros are not counted as cells. The planned
figure of each level is its routed count rounded up to the next thousand, and
that of the engine is the top and four shards. The cell area is that of the
routed standard cells.

==============  ========  =========  =======  =======  =======  ==========  ==========
Level           Estimate  Synthesis  Placed   Routed   Planned  Cell area   Macro area
==============  ========  =========  =======  =======  =======  ==========  ==========
shard           24,000    25,361     26,670   31,631   32,000   4,184 um2   5,618 um2
top, own logic  16,000    33,509     32,520   40,194   41,000   5,748 um2   4,089 um2
engine          112,000   134,953    139,200  166,718  169,000  22,485 um2  26,561 um2
==============  ========  =========  =======  =======  =======  ==========  ==========

The counts of 25,369 and 33,516 in ``synth_cells.txt`` include the eight
memories of a shard and the three memories and four shards of the top. A
routed cell takes 0.132 um2 on average in the shard and 0.143 um2 in the
top, against the 0.18 um2 first assumed. The cells of a shard therefore
still fit the 4,300 um2 of the first estimate, while those of the top take
twice the 2,900 um2 estimated. Section 16.1 derives the outline of the shard
from its measured content. The counts are those of the RTL at its freeze
(section 18), which has no overflow words (section 4.2) and carries 11-bit
word positions, so the planned figures leave the overflow words out. The
ceilings in ``signoff/`` are twice the first estimates (48,000 and 32,000
cells). The size check compares them with the logic cells, which leave out
buffers and ties (22,710 in shard run 13 and 30,518 in top run P).

16.1 Measured outline
---------------------

The routed shard of the first full pass (shard run 09, at RTL freeze) holds
9,836.7 um2 of standard cells, taps and memories in its core of 105.84 x
173.88 um, 53.45% (check-utilization). The outline for 52% is derived from
that content in the following table. The core's width is set by the two
rows of four memories, so only its height changes.

==============================================  ===============
Item                                            Value
==============================================  ===============
shard content, cells, taps and memories         9,836.7 um2
core area at 52%                                18,916.7 um2
core height at 105.84 um width, 0.27 um rows    178.74 um
shard die, 1.08 um margin all round             108.00 x 180.90 um
strip height, shards 0.48 um from each edge     181.86 um
strip length at 4:1                             727.44 um
die area                                        132,292 um2
==============================================  ===============

The strip length at 4:1 leaves 252.2 um for the hub beside four shards,
three channels of 10.8 um and the east strip of 10.8 um, against 232.4 um
on the outline before. The outline of 727.44 x 181.86 um is the figure for
die_area_um2, and the floorplan snaps the strip's length down to whole
sites (727.434 um). Shard runs 09 and 10 and top runs I to K were built on
the outline before (707.994 x 177.0 um, 125,315 um2), on which the shard
ran at 53.38 to 53.45%. Shard run 11 and top run L are the first on this
outline.

The overflow words and the first-free placement added content. Shard run
15, on the RTL with both, holds 9,977.0 um2 of standard cells, taps and
memories at global route, 52.7% of its core. The outline for 52% derived
from that content in the same way is given in the following table.

==============================================  ===============
Item                                            Value
==============================================  ===============
shard content at global route, shard run 15     9,977.0 um2
core area at 52%                                19,186.5 um2
core height at 105.84 um width, 672 rows        181.44 um
shard die, 1.08 um margin all round             108.00 x 183.60 um
die area                                        19,829 um2
==============================================  ===============

That outline exceeds the goal of 19,540 um2 for the shard's die area, so
the shard stays in the outline of 108.00 x 180.90 um (19,537 um2) and runs
at 52.7%, which routed clean in shard run 15. The difference is listed as
open in the project's pending items.

The read path runs from a table memory's clock to the read-stage registers.
Its budget at the slow corner is given in the following table.

==========================================================  ========
Item                                                        ps
==========================================================  ========
clock period                                                1,000
setup uncertainty                                           30
memory clock-to-output, 218 ps typical derated by 10%       240
required slack (Holbeach-PHT requirements, exit criteria)   40
left for the logic, wire, setup and 5% OCV                  690
==========================================================  ========

The logic on the path is one 2:1 overlay multiplexer, the 40-bit page
compares and the match and free-word select. The overlay selection depends
only on registers (section 4.5), so the multiplexer adds one gate to the
read data, and no test cell lies on the path. The memory figures come from
a typical-only model, so the read-path figures and the macro power are
estimates. The port budgets between the levels are derived in the constraints
specification, section on port budgets.

16.2 Cells by unit
------------------

The cells of each unit are given in the following two tables.
``make report-cells`` runs the synthesis of the flow again with every
instance under the top module of a level kept as a module of its own, and
the synthesis column holds its counts. Register bits are counted from the
RTL with the sizes of section 2, and flops are those that this synthesis
keeps. In the placed database only the flops and clock gates carry the name
of their unit. The placed column counts these, and the other synthesised
cells are unattributed.

The units of the shard (shard run 13) are given in the following table.

=================================  ====================  =====  =========  ==========
Unit                               Register bits (RTL)   Flops  Synthesis  As placed
=================================  ====================  =====  =========  ==========
tap (``u_tap``)                    3                     3      252        3
core reset sequence (``u_clear``)  14                    14     81         14
input queue                        8 x 80 + 10 = 650     650    2,050      658
side queue                         4 x 26 + 7 = 111      113    587        111
frame stock                        4 x 13 + 7 = 59       61     321        59
wait queue                         16 x 4 + 13 = 77      81     437        77
latch table                        16 x 118 + 8 = 1,896  1,896  13,632     1,944
latch stage (``u_schedule``)       205                   205    1,872      205
read stage                         115 + 193 = 308       308    4,033      308
update stage                       69 + 2 + 99 = 170     170    1,160      170
memory wrappers, eight             8 x 8 = 64            64     1,616      28
BIST                               164                   38     794        38
ring node                          214                   95     490        95
reset synchronisers, two           2 x 2 = 4             4      10         4
``pht_shard`` itself               0                     0      321        0
unattributed                                                               19,339
total                                                    3,702  27,656     23,053
=================================  ====================  =====  =========  ==========

The units of the top (top run P) are given in the following table.

=================================  ===========================  =====  =========  ==========
Unit                               Register bits (RTL)          Flops  Synthesis  As placed
=================================  ===========================  =====  =========  ==========
host input                         65 + 84 + 1 = 150            150    608        150
issue                              4 x 15 + 18 + 4 + 119 = 201  201    1,427      201
lane queues, four                  4 x (17 x 95 + 20) = 6,540   3,068  9,636      3,100
merge                              167                          165    1,023      165
miss table                         32 x 48 + 162 = 1,698        1,698  10,240     1,730
waiter lists                       2 x 335 + 310 = 980          983    5,744      978
fetch                              4 x 58 + 96 = 328            330    1,576      328
fill                               33                           33     145        33
free frames                        232                          232    1,304      232
grants                             34                           34     309        34
control                            9                            11     67         11
BIST                               113 + 94 + 1 = 208           70     699        70
ring node                          214                          123    645        123
reset synchronisers, two           2 x 2 = 4                    4      10         4
``pht_top`` itself                 0                            0      25         0
unattributed                                                                      23,359
total                                                           7,102  33,458     30,518
=================================  ===========================  =====  =========  ==========

The lane-queue row gives the register bits of the RTL with seventeen places,
while its flops and cells are those of top run P, built with eight places of
94 bits. The placed column includes the clock gates (8 in the input queue, 48 in
the latch table, 32 in the miss table and one for each lane-queue place, 8 per
queue in top run P and 17 in the RTL). The tap and the shard module itself are
almost all synthesis buffers (235 of 252 and 311 of 321), most of them on the
feed-through of the request bus and the response lanes. In a BIST controller
the write data and the expected data are one bit repeated across the word, and
some status inputs of a ring node are constant. Synthesis therefore keeps far
fewer flops there than the RTL declares. It adds two to four unnamed flops to
each of the three shard queues that are written as arrays. The kept modules
come to 2,295 cells (9.0%) more than the flat synthesis of the shard and to 51
cells fewer than that of the top. About 1,360 of the difference in the shard
lies in the eight memory wrappers. Flattened, they share the BIST multiplexers
and the observation logic on their common write data and addresses, and about
250 of their 1,616 cells and 28 of their 64 observation flops remain.

The synthesised shard is 6% over its estimate, and half of it is the latch
table. Its 16 entries hold 118 bits each, but its logic is six times its
flops. Every entry compares its page, frame, position and bucket in every
cycle, the overlay gathers eight flags and the entry index of the 16
entries for each of the eight word positions, and three read ports select
80, 75 and 64 bits out of 16 entries (replay, write-back and update
source). The read stage adds eight 40-bit page compares on the read data of
the memories, each behind a 64-bit write-over-read multiplexer. No other
unit of the shard is large, and its growth after synthesis comes from the
flow (section 16.3).

The own logic of the top is twice its estimate in synthesis already, and three
units hold 77% of it. Each of the four lane queues stores in every place the
bits of a lane word that the hub reads (kind to position) and reads them out
through a multiplexer of that width. The four held 3,068 flops in top run P.
The miss table keeps 48 bits in each of its 32 slots (frame, position, shard,
state and two list heads, but no page, which the fetch queue holds) and
registers a whole control message. Each slot compares its frame with that
message and with every fill, and 32-to-1 selections serve the fill completion,
the release and the lists of the matched slot. The waiter lists keep a 256-bit
occupancy map for each waiter memory, with a free-word search over it, and an
8-deep queue of 35-bit released waiters. The three units alone come to 25,620
cells, 1.6 times the estimate for the whole top.

16.3 Cells added by the flow
----------------------------

The cells that the flow adds to the synthesised netlist are given in the
following table. Placement first removes the synthesis buffers and then
repairs the design from the bare logic.

===================================  ==========  ==========  ==========  ==========
Class                                Shard       Shard       Top         Top
                                     placed      routed      placed      routed
===================================  ==========  ==========  ==========  ==========
synthesised cells (``synth.v``)      25,361      25,361      33,509      33,509
removed by placement                 -2,308      -2,308      -2,991      -2,991
port buffers                         707         707         369         369
resizer buffers                      2,612       3,229       1,316       1,330
tie cells                            2           2           297         297
scan buffers                         296         296         20          20
clock tree                           0           841         0           1,483
hold buffers                         0           3,503       0           6,177
standard cells                       26,670      31,631      32,520      40,194
taps and edge taps                   2,652       2,652       11,203      11,203
fillers                              0           281,198     0           1,420,253
===================================  ==========  ==========  ==========  ==========

The removed cells are buffers, with one tie cell at each level. Port buffers
are named ``input`` and ``output``. Resizer buffers are named ``place``,
``wire``, ``max_length``, ``load_slew``, ``rebuffer``, ``clone``, ``split``
and ``slew_buffer``. Scan buffers are the ``scan_en_tree``,
``scan_in_buffer`` and ``scan_out_buffer`` cells of the shard and the
``scan_out_buffer`` cells of the top. The clock tree counts
``clkbuf``, ``clkload`` (dummy loads), ``delaybuf``, ``clock_sink_buffer``
and the memories' own clock buffers, and at the top also its 36 trunk, tap
and delay buffers (``clk_trunk``, ``clk_trunk_hub``, ``clk_tap``,
``clk_tap_delay`` and ``clk_hub_delay``). Repair names each tie cell after
its load, and the 297 tie cells of the top hold inputs of shard 3 low (its
``rsp_in``, which no shard drives). The hold buffers are named ``hold``. Of
them, 3,318 in the shard and 4,978 in the top lie on scan links alone, where
the output of a flop drives the scan input of the next with no logic
between. These buffers are two thirds of the growth from placement to
routing at both levels. The engine comes to 139,200 placed and 166,718
routed cells, of which 20,189 are hold buffers and 4,847 are clock tree
cells.

The scan links between leaves of the clock tree cause most of the hold
buffers, as the run record "Hold buffers by path class" shows. From the next
rebuild on, the tree stage orders every chain by leaf, which took the hold
buffers of the tree stage from 5,861 to 1,699 at the top and from 2,869 to
672 in a shard in an estimate on the databases of top run P and shard run
13. The planned figures above are those of the measured runs, before that
change and before the overflow words. The sizes of the rebuilt levels will
replace them.

17 Protocol and pipeline models
===============================

Two Murphi models check the protocol and the shard pipeline before the RTL.
``make -C model`` runs both with rumur on four threads, outside CI, then the
fill simulation, and fails a model that runs longer than five minutes. The models are given in
the following table.

==================  ========================================  ===========  ======
Model               Size                                      States       Time
==================  ========================================  ===========  ======
``pht_protocol.m``  two shards, one page, one frame, three    165,574      2 s
                    requesters that pin and unpin, one that
                    deletes, two core resets
``pht_pipeline.m``  one shard, two buckets of one word per    1,714,910    200 s
                    bank, two pairs, one overflow word,
                    three requested and three resident
                    pages, two frames, a stock of two
                    frames, three latch entries, three
                    requests
==================  ========================================  ===========  ======

The protocol model sends MISS, PARK, RSP, FILL_ACK and RECALL_ACK on an
in-order lane, grants, fill completions and recalls on the bus side field,
and fetches and fills through a memory controller that keeps its fetches
across a core reset. A message that its receiver does not expect stops the
check. It checks that a page has one miss slot and one fetch, that every frame
is in exactly one place, that a pending entry has its fetch, that the pin
count equals the holders, that every request is answered once, and that
from every state all requests can be answered.

The pipeline model steps the latch, read and update stages cycle by cycle,
with the latch table, both overlays, forwarding, cancellation, write-back
cycles, the overflow word, fill completions and recalls through the
pipeline, and misses that wait for a frame and replay. The hub chooses the
request and side words of every cycle. The reference table holds every word
position and the overflow word. It is updated when each operation takes
effect, and it follows each search pass by pass to find the word that the
placement rule of section 4.2 gives, including a kept word that an update
writes before the last pass. It checks the outcome and the word of every
operation, the order of the operations on each page, and that the table
equals the reference word for word, so a page has at most one entry, a fill
completion is never undone and no pin update is lost. Three resident pages,
which are never requested, and a deleted word leave the pairs without an
empty word. Pages 1 and 2 keep the deleted word from their first pass and
race for it, and page 3 reaches it in its last pass. Page 3 starts in the
overflow word, so that a delete empties the word and returns the frame that
a second new entry needs. The latch table of three entries forces a
write-back when no entry is free, which stands for the threshold of section
4.3, and a stock of two frames lets two new entries take effect in
consecutive cycles. The 200 s of the last run were measured on a loaded
machine, on which the model before the overflow word took 122 s.

Writing and running the models decided the following points, which
sections 4 and 5 now state.

- ``pool_empty`` lags a delete's returned frame, so an operation in the update
  stage one or two cycles after a delete in the same shard got NO_FRAME while
  that frame was free. The shard now holds NO_FRAME back for two cycles. One
  cycle still fails in the model.
- A next pass that a write-back cycle could displace lets a later operation
  on the same page search the next pair first. The next pass is never
  displaced. This was found while writing the model, which has no displaced
  pass to show it.
- A replay may start at the home pair or at the pair where it stopped, since
  no pair regains an empty word. It starts at the home pair.
- An entry placed at a kept word lands in a pair that a later operation on
  the same page may already have read. Two lookups of an absent page, one
  cycle apart, both kept the deleted word of the home pair. The first placed
  its pending entry there, and the second, reading the next pair in that
  cycle, dropped the word and got FULL instead of parking. The read stage now
  also compares the page of the update stage's result, wherever it is
  written, and takes a match as a hit at that word (section 4.5).

The models leave out the following, which is left to the testbench:

- the order of the latch entries, by which an operation makes its pass
  again behind an older operation on its page, and the new search after a
  kept word is taken (sections 4.3 and 4.2), because the pipeline model
  places an entry whose kept word was taken in the last pair searched

- a NO_FRAME answer, because every delete in this table that frees a word
  also returns a frame (the hold-back is still checked, as a wait)
- a latch table filled with waiting misses, which needs more requests than
  fit in five minutes
- a third pair, so a kept word is dropped only in the last pass
- buckets of more than one word, the lowest free word, bank 0 on a tie and a
  search that stops at an empty word
- more than one overflow word, and write-backs pending for two words at
  once, since only one memory word can change
- inserts, PIN_LIMIT and more than one page in the protocol model
- more than one recall, the hub's queues, merge and waiter memories, BIST
  and the ring
- the wrap of the 3-bit epoch after eight core resets, since the protocol
  model resets at most twice

Each model was also run with one fix undone and then failed. The pipeline
model failed without the overlay of the update stage's result, without
cancellation, without forwarding, without the NO_FRAME hold-back, with fill
completions written to the memory at the tap, without the match on the
update stage's result, without the drop of a kept word, with a kept word
carried over a replay, with the overflow word read from its register only,
with an overflow delete leaving the word deleted, and with a new entry
placed in the last pair searched. The protocol model failed without the
hold-back, with the release started by the fill instead of FILL_ACK, and
with the fill's epoch ignored.

18 RTL freeze
=============

The RTL is frozen at commit ``eba7ae7``, the RTL of the first full pass to
GDS at both levels. Its bench reached 100% line coverage at both levels and
99.8% (top) and 99.6% (shard) branch coverage, with no exclusion. The one
branch left at each level is a FILL_ACK with status 1, which the top's ports
cannot reach. The last two changes before the freeze and every change after
it are given with their reasons in the following table.

=========================  ==========================================================
Change                     Reason
=========================  ==========================================================
input queue gate enable    the slot gates took their enable from the request bus
                           and were 80 ps short at global routing (shard run 08)
registered epoch step      the synthesised clear left the epoch unknown from an
                           unknown start in the four-state check
overflow words             758 of 10,000 fills of 6,144 random pages left pages
                           FULL under three pairs (fill simulation, section 8)
first-free placement       review of the overflow words: churn moved every new
                           entry into its third pair (design review, row C1)
match by page of the       pipeline model: two lookups of one absent page a cycle
update stage and the       apart, the second got FULL (design review, row C9)
entry just written
release on an overflow     review: fifteen updates of a page in an overflow word
write                      stopped the shard (design review, row C4)
write-back below two       latch entries 13 to 15 unused behind the hub (bench run
free entries               test=conflict, design review, row K2)
latch entry order, the     pipelined unpins and deletes of second-pair pages took
same pass again behind an  effect out of acceptance order (bench run
older operation on a page  test=page_order)
a new search from the      a request deferred behind another one in the cycle in
home pair instead of the   which an insert placed its page, in a pair already
same pass                  passed, lost its hit by page and got NOT_FOUND after
                           the insert's OK (bench run test=page_chains)
new search from the home   racing inserts got FULL or a later pair while a passed
pair after a taken kept    free word remained (bench run test=insert_race)
word
memory address registers   the overtake check compared unreset registers, which
cleared with the pipeline  stayed unknown in the four-state gate run (check-xprop
                           on top run Q and shard run 15)
recalls only for a         a request that waited for the only free frame was not
starving shard with an     answered (bench run test=recall_loop), and frames in
empty stock, from          idle stocks held back misses (bench run
unclaimed stocks, idle     test=miss_slots)
ones first, also at 32
frames handed out
nine lane places, eight    runs of lookup-and-pin to one shard took 934 and 941
lookups and inserts a      requests per 1,000 cycles (bench runs test=conflict and
shard                      test=hot_page)
hub BIST end when neither  a ring reset during the hub's test stopped the engine
controller runs            (bench run test=ring_reset_bist)
status words and copies    status reads during a core reset returned 0 instead of
cleared by the ring reset  the last copy (bench run test=ring_copies)
alone
``OPS_IN_FLIGHT`` + 1      random traffic on a churned table took 9,989 to 9,999
lane places                requests in 10,000 cycles with nine lane places (bench
                           run test=churn_rate, seeds 1 to 4)
24 hub scan chains         the hub's flops with seventeen lane places need 23
                           chains of at most 480 flops, and the top's placement
                           stage stopped with 20
fourteen lookups and       sixteen lookups that waited for frames in one shard,
inserts a shard            with the operations queued behind them, held every
                           lane place of the shard and stopped the engine (bench
                           run test=frame_wait)
=========================  ==========================================================

The rows from the overflow words to the write-back below two free entries
are in the RTL of commit ``628a680``, from which shard run 15 and top run Q
were built. The rows from the latch entry order to the status words are in
the RTL of commit ``60dca3b``, from which shard run 16 was built, except the
new search from the home pair instead of the same pass, which commit
``995cc68`` made. The RTL of commit ``387a615`` holds every row, and the
shard's elaborated design is the same as at commit ``cecaa37``.

A later change to rtl/ needs a reason from a report, a review or a failing
test, and is added to this table with it.
