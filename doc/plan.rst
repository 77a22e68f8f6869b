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
The behaviour at the ports is specified in the interface specification
(doc/interface.rst). This document gives the internal design: units, words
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
``INPUT_QUEUE_DEPTH``    8        host operations queued in a shard
``SIDE_QUEUE_DEPTH``     4        fill completions and recalls queued in a shard
``STOCK_DEPTH``          4        free frames held by a shard
``LANE_QUEUE_DEPTH``     8        messages queued at the hub for each lane
``MISS_SLOTS``           32       outstanding misses
``FRAME_COUNT``          6144     frames
``SHARD_SCAN_CHAINS``    12       scan chains of a shard
``HUB_SCAN_CHAINS``      20       scan chains of the hub
=======================  =======  ==================================================

3 Words between hub and shards
==============================

3.1 Request bus
---------------

The hub drives one request-bus word per cycle from registers. The word passes
each shard through buffers only (``bus_in_*`` on the west edge to
``bus_out_*`` on the east edge), so the hub's issue register reaches shard 3
in the same cycle. A field with a hop count is taken by the shard that sees
hop 0; each shard passes the hop count on decreased by one. The word has three
groups.

The host-operation group ``bus_req`` (83 bits) is laid out as follows.

=========  ===========  ====================================================
Bits       Field        Meaning
=========  ===========  ====================================================
82         valid        an operation is present
81:80      hop          shards to pass before the addressed one
79:78      op           operation code of the request
77:56      tag          request tag
55:16      page         page ID
15:8       bucket0      home bucket in bank 0
7:0        bucket1      home bucket in bank 1
=========  ===========  ====================================================

The side group ``bus_side`` (29 bits) carries one grant, fill completion or
recall per cycle, beside the host operation.

=========  ===========  ====================================================
Bits       Field        Meaning
=========  ===========  ====================================================
28         valid        a side message is present
27:26      hop          shards to pass before the addressed one
25:24      kind         0 frame grant, 1 fill completion, 2 recall
23:11      frame        granted frame, or frame of the completed fetch
10:0       position     fill completion: bank [10], bucket [9:2], word [1:0]
=========  ===========  ====================================================

The control group ``bus_ctrl`` (3 bits) is read by every shard.

=========  ===========  ====================================================
Bit        Field        Meaning
=========  ===========  ====================================================
2          pool_empty   the engine has no free frame outside the stocks
1          test_hold    the hub holds the engine idle for BIST
0          clear        one-cycle pulse: run the core reset sequence
=========  ===========  ====================================================

3.2 Response lanes
------------------

Each shard drives its own lane from a register, as lane 0 of its ``rsp_out``
port on the west edge. Lanes 0 to 2 of ``rsp_in`` on its east edge pass
through buffers to lanes 1 to 3 of ``rsp_out``. At the hub, lane k is shard
k. No ready signal returns: the hub reserves a place for every message
before it causes one. A lane word (99 bits) is laid out as follows.

=========  ===========  ====================================================
Bits       Field        Meaning
=========  ===========  ====================================================
98         valid        a message is present
97:95      kind         0 RSP, 1 PARK, 2 MISS, 3 FILL_ACK, 4 RECALL_ACK
94:73      tag          tag of the request (RSP, PARK, MISS)
72:71      op           op of the request (RSP)
70:68      status       RSP: status; RECALL_ACK: 0 frame returned, 1 none
67:55      frame        entry's frame (RSP, PARK, MISS, FILL_ACK, RECALL_ACK)
54:15      page         MISS: page ID
14:4       position     MISS: bank [14], bucket [13:6], word [5:4]
3          queue_credit an input-queue place was freed this cycle
2          side_credit  a side-queue place was freed this cycle
1          stock_take   a frame was taken from the stock this cycle
0          starving     level: an operation waits for a frame
=========  ===========  ====================================================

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

A word never returns from deleted to empty except by a core reset or BIST,
so a search that stopped at an empty word stays correct. A new entry is
placed in the last pair searched, in the bucket with more free (empty or
deleted) words, bank 0 on a tie, at its lowest free word. Without a free word
there the result is FULL.

Note that under a long run of inserts and deletes the empty words are used up
and searches take three passes. Placement is still correct, and a hit still
returns within 12 cycles, but misses and inserts then cost three pipeline
slots each.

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
is taken instead of a read when no source is ready, or when fewer than four
latch entries are free and a write-back is pending.

4.4 Latch table
---------------

The latch table has ``OPS_IN_FLIGHT`` entries. An entry holds the operation
(op, tag, page, home buckets, pass number), its state (in flight, waiting for
a frame, write-back pending) and, once updated, the word that it will write
with its word position. At most one entry holds a pending write-back for any
word position: an update that writes a position cancels the older entry's
write-back and releases that entry, so a run of updates of one entry reads
every cycle and writes once. An entry is released when its write-back is
issued, or at the update stage when the operation writes nothing.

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

4.6 Update stage
----------------

If the previous operation in the update stage wrote the same word position,
its new word replaces the one registered by the read stage. The update
stage then applies the outcome table of the interface specification, section
3.5. A miss or an insert that needs a frame takes the head of the stock. If
the stock is empty, the operation becomes a waiting entry, unless
``pool_empty`` is set, when it gets NO_FRAME. A fill completion checks that the
word at its position is pending with its frame, sets it valid and sends
FILL_ACK. A recall takes a frame from the stock and sends RECALL_ACK.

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

On the core reset or a ``clear`` pulse the shard empties its queues, stock
and latch table, writes zero to all eight memories at addresses 0 to 255 in
256 cycles, and then returns its credits.

5 Hub
=====

5.1 Host path
-------------

The request passes the input register (edge 0), the hash register (edge 1)
and the issue register, which drives the request bus (edge 2). The hashes are
fixed XOR folds of the page ID. The issue register takes a hashed request
when the target shard has an input-queue credit and a lane-queue
reservation, and, for a lookup-and-pin, one free waiter word can be reserved
in each waiter memory.

5.2 Merge
---------

Each lane's messages enter a lane queue at the hub. The response output
takes one response per cycle, round robin, from the lane queues whose head is
RSP and from the waiter release. The control port takes one PARK, MISS,
FILL_ACK or RECALL_ACK per cycle, round robin over the lane heads.

5.3 Miss table and waiter lists
-------------------------------

A miss slot holds the frame, page, word position, shard, state and the heads
of two waiter lists, one in each waiter memory. A waiter word is tag [31:10],
next word [9:2], last [1] and 0 in bit 0. A park pushes a word at the head of
the slot's list in the memory whose turn it is, so successive waiters
alternate between the memories. The release reads the two lists in turn from
registered next pointers, one response per cycle.

A MISS allocates a free slot and queues its fetch. A fill of the current
epoch whose frame belongs to a slot that has sent its fetch sends a fill
completion to the shard. The FILL_ACK starts the release, and the slot is
freed when both lists are empty.

5.4 Free frames and grants
--------------------------

New frames come from a counter (0 to 6,143); returned frames are kept three
to a word in the free-frame memory. The hub keeps each shard's stock topped
up while the miss slots in use plus the frames in all stocks stay under 32.
When the counter and the memory are empty and a shard reports ``starving``,
the hub recalls a frame from a shard whose stock is not empty.
``pool_empty`` is set when no frame is free anywhere, the stocks included.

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
