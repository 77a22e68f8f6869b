.. ===========================================================================
.. interface.rst : ports, operations and registers of pht_top
.. ===========================================================================

====================================
Holbeach-PHT interface specification
====================================

1 Overview
==========

``pht_top`` maps 40-bit page IDs to 13-bit frame numbers for up to 6,144
frames and keeps a 9-bit pin count for each mapped page. Requests arrive on a
64-bit valid/ready port, responses leave on a 40-bit valid/ready port, page
fetches go to the memory controller and fill credits come back from it. A
32-bit register ring, clocked by ``ring_clk``, starts memory BIST and reads
status. Every ``host_`` and ``mem_`` port is synchronous to the rising edge of
``clk``, and every ``ring_`` port to the rising edge of ``ring_clk``.

2 Ports
=======

The ports of ``pht_top`` are listed in the following table. ``N`` is the
number of scan chains, 4 x ``SHARD_SCAN_CHAINS`` + ``HUB_SCAN_CHAINS`` from
``pht_pkg`` (section 9).

=====================  =====  =====  ==============================================
Port                   Dir    Width  Function
=====================  =====  =====  ==============================================
``clk``                in     1      core clock, 1.0 GHz
``ring_clk``           in     1      register ring clock, 200 MHz, asynchronous
``rst_n``              in     1      core reset, active low
``ring_rst_n``         in     1      ring reset, active low
``host_req_valid``     in     1      request valid
``host_req_ready``     out    1      request ready
``host_req_data``      in     64     request word (section 3.1)
``host_rsp_valid``     out    1      response valid
``host_rsp_ready``     in     1      response ready
``host_rsp_data``      out    40     response word (section 3.2)
``mem_fetch_valid``    out    1      fetch valid
``mem_fetch_ready``    in     1      fetch ready
``mem_fetch_data``     out    56     fetch word (section 5)
``mem_fill_valid``     in     1      fill credit valid, always accepted
``mem_fill_frame``     in     13     frame of the completed fetch
``mem_fill_epoch``     in     3      epoch of the completed fetch
``ring_in_valid``      in     1      ring word valid
``ring_in_data``       in     32     ring word (section 6)
``ring_out_valid``     out    1      ring word valid
``ring_out_data``      out    32     ring word
``scan_en``            in     1      scan shift enable
``test_mode``          in     1      scan test mode
``scan_in``            in     N      scan chain inputs
``scan_out``           out    N      scan chain outputs
=====================  =====  =====  ==============================================

A transfer takes place on a rising edge of ``clk`` at which both valid and
ready are high. A valid output stays high with its data unchanged until it is
taken. The host may withdraw or change a request until it is taken, because
the word is read only at the transfer. ``host_req_ready``, ``host_rsp_valid``,
``host_rsp_data``, ``mem_fetch_valid`` and ``mem_fetch_data`` come straight
from registers.

3 Operations
============

3.1 Request word
----------------

The request word is laid out as follows.

=========  ===========  ====================================================
Bits       Field        Meaning
=========  ===========  ====================================================
63:62      op           0 lookup-and-pin, 1 unpin, 2 insert, 3 delete
61:40      tag          returned unchanged in the response
39:0       page         page ID
=========  ===========  ====================================================

3.2 Response word
-----------------

Every accepted request gets exactly one response, except that requests
parked or in flight when a core reset or a BIST run begins are discarded
(sections 7 and 8).
Responses to different requests may return in any order, so the host matches
them by tag. Tags need not be unique. The engine returns them and does not
interpret them.

=========  ===========  ====================================================
Bits       Field        Meaning
=========  ===========  ====================================================
39:18      tag          tag of the request
17:16      op           op of the request
15:13      status       result code (section 3.3)
12:0       frame        frame of the entry, or 0 where no entry was found
=========  ===========  ====================================================

3.3 Status codes
----------------

The status codes are listed in the following table.

======  ============  ==========================================================
Code    Name          Meaning
======  ============  ==========================================================
0       OK            operation done; frame is the entry's frame
1       NOT_FOUND     unpin or delete of a page that has no entry
2       PIN_LIMIT     lookup-and-pin of an entry whose pin count is 511
3       PIN_ZERO      unpin of an entry whose pin count is 0
4       PINNED        delete of an entry that is pending or has a pin count above 0
5       EXISTS        insert of a page that already has an entry
6       FULL          no free word for a new entry within the probe limit
7       NO_FRAME      no free frame left in the engine
======  ============  ==========================================================

3.4 Entry states
----------------

An entry is valid (the page is in memory) or pending (a fetch is
outstanding). The pin count counts holders: every lookup-and-pin that returns
OK adds one, and every unpin that returns OK removes one.

3.5 Outcome of each operation
-----------------------------

The outcome of each operation, by the state of the page's entry when the
operation takes effect, is given in the following table. "Unchanged" means
that the operation changes nothing in the engine.

================  ==========================  ==========================================================
Operation         Entry found                 Outcome
================  ==========================  ==========================================================
lookup-and-pin    valid, pin < 511            pin + 1; OK with the frame at once
lookup-and-pin    pending, pin < 511          pin + 1; the request parks and gets OK with the frame
                                              when the fill of that frame completes
lookup-and-pin    valid or pending, pin 511   unchanged; PIN_LIMIT with the frame
lookup-and-pin    none, free word, frame      miss: a free frame is taken, a pending entry with pin 1
                                              is written, one fetch is sent and the request parks
lookup-and-pin    none, no free word          unchanged; FULL
lookup-and-pin    none, no frame in engine    unchanged; NO_FRAME
unpin             valid or pending, pin > 0   pin - 1; OK with the frame
unpin             valid or pending, pin 0     unchanged; PIN_ZERO with the frame
unpin             none                        unchanged; NOT_FOUND
insert            none, free word, frame      a free frame is taken and a valid entry with pin 1 is
                                              written; OK with the new frame; no fetch
insert            valid or pending            unchanged; EXISTS with the entry's frame
insert            none, no free word          unchanged; FULL
insert            none, no frame in engine    unchanged; NO_FRAME
delete            valid, pin 0                the entry is removed and its frame returns to the free
                                              pool; OK with the frame
delete            valid with pin > 0, or      unchanged; PINNED with the frame
                  pending
delete            none                        unchanged; NOT_FOUND
================  ==========================  ==========================================================

A miss or an insert that has neither a free word nor a free frame gets FULL.
One that has a free word but finds no frame in its shard's stock (section 4)
waits inside the engine and takes effect later, when a frame reaches the
shard. Whether it waits depends on the stocks, which the ports do not show,
so its order against later requests on its page is free (section 3.6). It
gets NO_FRAME instead when no frame is free anywhere in the engine, the
stocks included.

The hub's report that no frame is free lags a delete. A request accepted up
to 4 cycles after the delete that frees the last frame can therefore still
get NO_FRAME. The spacing is 5 cycles when the delete finds its entry in the
second pair and 6 cycles in the third. A delete held up behind other
operations in its shard lengthens it, but a request accepted after the
delete's response has appeared on ``host_rsp`` does not get NO_FRAME while
that frame is free.

3.6 Requests that meet
----------------------

Requests on one page are hashed to one shard and take effect in the order in
which they were accepted at ``host_req``. The exception is a lookup-and-pin or
an insert that finds no entry. It can wait for a frame (section 3.5), so its
order against later requests on its page is free, and later requests on the
page can take effect before it. Its outcome is the one that the table gives
for the entry as it is when it takes effect, so a lookup-and-pin that finds
an entry made meanwhile parks on it or hits it, and an insert gets EXISTS.

The following cases are defined.

- Two lookups of one absent page, in any two cycles: one frame is taken and
  one fetch is sent. Both requests are answered OK with the same frame after
  the fill, and the pin count is 2.
- Lookups of a pending page issued in any cycle before, with or after its
  fill credit: each is answered exactly once with OK, and the pin count equals
  the number of OK answers less the OK unpins.
- Requests on different pages of one bucket: each sees every earlier request
  completed, except that a request that needs a further pass can be overtaken
  between its passes by a later request on another page. Two inserts of
  different pages into one bucket take different words, whatever their
  spacing.
- A fill completion and an update of the same entry in any order: the entry
  ends valid, and its pin count includes every OK lookup-and-pin.
- A request after a fill: the entry is valid before the first response that
  its fill releases appears on ``host_rsp``, so every request accepted from
  then on finds it valid rather than pending.
- Runs of lookup-and-pin and unpin of one valid page, one request per cycle:
  the engine accepts one request in every cycle.
- A frame belongs to at most one entry. It returns to the free pool only by a
  delete that returns OK, a core reset or a BIST run.

3.7 Capacity, probing and latency
---------------------------------

Each page has a home pair of buckets, one in each bank of its shard. A page
is looked for in its home pair and, while the pair has no empty word, in the
next two pairs (probe limit of three pairs). Every shard also has four
overflow words, which every pass compares. A new entry goes into the first
pair searched that has a free (empty or deleted) word, into the bucket with
more free words, and into the lowest empty overflow word if no pair searched
has one. A free word that another new entry takes first sends the search
back to the home pair, and a word that a delete frees in a pair that the
search has already passed is not seen by it. FULL is returned only when no
pair searched and no overflow word has a free word. The table holds up to
8,192 entries in buckets and 16 in overflow words.

A fill of 6,144 distinct page IDs from an empty table places every page when
the IDs are uniformly random or consecutive. The design specification gives
the fill simulation, in which none of 10,000 random fills and eight
sequential fills left a page unplaced, and no shard used more than three
overflow words. Sets whose low bits do not vary, such as IDs that step by
four, crowd one shard and can get FULL.

An entry is placed once and never moves. A delete leaves its bucket word
deleted, and a deleted word stops no search, so after a long run of inserts
and deletes a miss or an insert of an absent page searches all three pairs.
A delete leaves an overflow word empty. In a table held at 6,144 entries
under such churn, about one insert in 1,200 gets FULL.

The shard and the home pair are fixed XOR folds of the page ID ``p``, where
``rev`` reverses the order of eight bits.

==========  =================================================================
Hash        Bits of the page ID
==========  =================================================================
shard       ``p[1:0] ^ p[19:18] ^ p[29:28] ^ p[39:38]``
bucket0     ``p[9:2] ^ p[27:20] ^ p[37:30]``
bucket1     ``p[17:10] ^ rev(p[9:2])``
==========  =================================================================

Pair k (k = 0, 1, 2) is bucket ``bucket0 + k`` of bank 0 and bucket
``bucket1 + k`` of bank 1, modulo 256, and each bucket holds four entries.

A lookup-and-pin that hits in its home pair or in an overflow word, with no
other traffic, has its response valid 9 cycles after the edge on which its
request was taken, one that hits in the second pair 10 cycles after it and
one that hits in the third pair 11 cycles after it. The bound is 12 cycles.

3.8 Throughput
--------------

With requests spread over the shards (uniformly random page IDs, or pages
spread evenly over the shards) and ``host_rsp_ready`` high, the engine takes
one request and returns one response in every cycle, on a churned table as
on a fresh one, while frames are free. Once every frame is in an entry,
misses and inserts wait for the frames of deletes (section 3.5). One shard
completes one operation per cycle when successive operations update the same
entries, whether they are lookup-and-pins alone or mixed with unpins, and one
operation in two cycles when every operation writes a different word.

3.9 Flow control
----------------

``host_req_ready`` falls when the shard that the next request hashes to has no
free input-queue place, when its response lane has no reserved place left,
when the request is a lookup-and-pin or an insert and fourteen of them in
that shard are neither answered nor parked, when a lookup-and-pin cannot
reserve a waiter word in each waiter memory, during a core reset and its table
clear, and during BIST. A response that is not taken stays on ``host_rsp_data``, and
the engine goes on accepting requests until its reserved places are used up.

At least 362 lookup-and-pins can be parked at once before a further one is
held back for want of waiter words. The two waiter memories hold 256 words
each. A lookup-and-pin in flight reserves a word in each until it is answered
or parked. When a further one is checked, at most 59 others hold such a
reservation, up to fourteen in each shard that are neither answered nor
parked and three whose messages the hub is still handling. The lists of the
32 miss slots can leave one memory up to 32 words fuller than the other,
which gives 2 x (256 - 59) - 32 = 362.

4 Frames
========

Frames 0 to 6,143 are free after a core reset. The hub grants them to the
shards in one order: frames never used since the reset in increasing order,
then returned frames in the order in which they came back. A frame comes back
when the response of its delete appears on ``host_rsp``, or when the hub
takes it back from a stock.

Each shard holds a stock of up to four granted frames (``STOCK_DEPTH``) and
uses them in grant order. The hub grants a frame only while the frames in
the stocks and those taken for misses and inserts that have not completed
number fewer than 32. A miss completes when its parked requests have been
released, and an insert when its response is sent. A frame is first seen at
the ports in a fetch word or in the response to an insert.

A frame can stay in the stock of a shard that gets no miss or insert for any
length of time. A returned frame can therefore be seen while never-used
frames are still held in other shards' stocks. The hub takes a frame back
from the stock of a shard that is not waiting for one only when another shard
waits for a frame with none in its stock, and either no frame is free outside
the stocks or the count above has reached 32.

5 Fetch and fill
================

A miss sends one fetch word.

=========  ===========  ====================================================
Bits       Field        Meaning
=========  ===========  ====================================================
55:43      frame        frame that the page is to be read into
42:40      epoch        epoch of the engine when the miss happened
39:0       page         page ID
=========  ===========  ====================================================

When the page is in memory, the memory controller pulses ``mem_fill_valid``
for one cycle with the fetch's frame and epoch. The engine then marks the
entry valid and releases the parked requests, one response per cycle, each OK
with the frame. At most 32 misses are outstanding. A further miss waits
inside the engine until a fill frees a miss slot. A fill whose epoch is not
the current one, or whose frame has no outstanding fetch that has been taken
on ``mem_fetch``, is dropped and counted in register FILL_DROPS. A fill in
the same cycle as the transfer of its fetch completes it.

The epoch is 1 after both resets have been asserted together (section 8), and
advances by one, modulo 8, at every release of ``rst_n`` and at the end of
every BIST run.

6 Register ring
===============

6.1 Ring word
-------------

The ring carries one word per ``ring_clk`` cycle, laid out as follows.

=========  ===========  ====================================================
Bits       Field        Meaning
=========  ===========  ====================================================
31:26      hop          nodes to pass before the addressed one
25         reply        0 command, 1 reply
24         write        1 write, 0 read
23:16      address      register address (section 6.3)
15:0       data         write data, or read data in a reply
=========  ===========  ====================================================

6.2 Nodes
---------

The engine holds five ring nodes in the order hub, shard 0, shard 1, shard 2,
shard 3, from ``ring_in`` to ``ring_out``. Each node registers the word once,
so a word leaves ``ring_out`` 5 ``ring_clk`` cycles after it entered.

- A reply passes unchanged.
- A command whose hop is not zero passes with its hop decreased by one.
- A command whose hop is zero is executed, and the node sends its reply in
  its place: reply set, hop, write and address unchanged, and data as given
  below.

A read returns the node's copy of the register. The copy is taken from the
core domain continuously and is at most 8 ``ring_clk`` cycles old, except
during a core reset (section 8). A write is accepted only while the node has
no other write waiting or crossing, and its reply carries data 1 if it was
accepted and 0 if it was dropped. A write that arrives 5 ``ring_clk`` cycles
or more after the node's last accepted write is accepted. An accepted write
takes effect in the core domain within 5 ``ring_clk`` cycles, and takes
effect at most once if either reset meets it on the way.

6.3 Register map
----------------

Each node has the registers in the following table. Addresses not listed
read 0. A write to an unlisted address is accepted like any other write and
has no effect.

=======  ============  ======  ===================================================
Addr     Name          Access  Contents
=======  ============  ======  ===================================================
0x00     NODE_ID       R       0x0001 for the hub, 0x0002 for a shard
0x01     BIST_CTRL     W       writing 1 in bit 0 starts BIST at this node
0x02     BIST_STATUS   R       [15] running, [14] done, [13] test hold, [7:0] fail
0x03     FILL_DROPS    R/W     hub: dropped fills, saturating at 0xFFFF; a write clears
0x04     EPOCH         R       hub: epoch in [2:0]
=======  ============  ======  ===================================================

In BIST_STATUS of a shard, fail bit ``4 x bank + word`` names the table
memory of that bank and word position. In the hub's, bit 0 names the
free-frame memory, bit 1 waiter memory A and bit 2 waiter memory B. Test hold
reads 1 while the hub holds the engine idle for BIST. A shard returns 0 for
FILL_DROPS and EPOCH.

6.4 Node order
--------------

The nodes are given in ring order in the following table, from the west
edge, where ``ring_in`` enters the hub, to the east edge, where
``ring_out`` leaves shard 3. The hop is the value of the hop field that
addresses a node, and equals the number of nodes that a command passes
before it.

===  =======  ========================
Hop  Node     Instance
===  =======  ========================
0    hub      ``u_ring_node``
1    shard 0  ``u_shard0/u_ring_node``
2    shard 1  ``u_shard1/u_ring_node``
3    shard 2  ``u_shard2/u_ring_node``
4    shard 3  ``u_shard3/u_ring_node``
===  =======  ========================

6.5 Registers of each node
--------------------------

The registers of the hub node and of the shard nodes are given in the
following table, in which a shard row holds for each of the four shard
nodes. The reset value is the one read once ``host_req_ready`` has risen
after both resets were asserted together. A write to a register marked R
is accepted and has no effect.

=====  =======  ===========  ======  ======  ===============================================
Node   Address  Name         Access  Reset   Contents
=====  =======  ===========  ======  ======  ===============================================
hub    0x00     NODE_ID      R       0x0001  node type
hub    0x01     BIST_CTRL    W       0x0000  bit 0 written 1 starts BIST of the engine,
                                             reads 0
hub    0x02     BIST_STATUS  R       0x0000  [15] running, [14] done, [13] test hold,
                                             [2:0] fail bits of section 7.1
hub    0x03     FILL_DROPS   R/W     0x0000  dropped fills, saturating at 0xFFFF, cleared
                                             by a write
hub    0x04     EPOCH        R       0x0001  epoch in [2:0]
shard  0x00     NODE_ID      R       0x0002  node type
shard  0x01     BIST_CTRL    W       0x0000  bit 0 written 1 in test hold starts the
                                             shard's BIST, reads 0
shard  0x02     BIST_STATUS  R       0x0000  [15] running, [14] done, [13] test hold,
                                             [7:0] fail bits of section 7.1
shard  0x03     FILL_DROPS   R       0x0000  always 0
shard  0x04     EPOCH        R       0x0000  always 0
=====  =======  ===========  ======  ======  ===============================================

7 Memory BIST
=============

BIST runs March C- on every memory and leaves every memory at zero. A run
erases the table and frees every frame, as a core reset does, so the host must
treat it like one.

1. Write BIST_CTRL at the hub. ``host_req_ready`` falls, and the hub waits
   until every request in the shards has been answered or parked and every
   response has been taken on ``host_rsp``. It then sets test hold and starts
   its own test (20,480 cycles).
2. While test hold reads 1, write BIST_CTRL at each shard. A shard that is not
   in test hold drops the start (its reply data is 1, but running stays 0).
   Each shard tests its eight memories in parallel in 2,560 cycles. A second
   start while the shard's test runs starts that test again.
3. When the hub's test ends, it runs the core reset sequence (section 8) and
   raises ``host_req_ready``. One copy of the hub's BIST_STATUS can read
   running 0 and done 0 before done is set, so the end of a run is found by
   polling done.

The shard starts must be written within 17,000 cycles of the hub's, so that
every shard finishes before the hub ends its test. Every memory finishes
within 30,000 cycles of the first start.

A hub start clears the hub's done and fail bits only. Those of a shard are
cleared by its own start or a ring reset, and otherwise stay readable. A ring
reset during a run clears every node's done and fail bits but does not stop
the run. The hub and every shard still testing set done at their end, and
the fail bits then show only the faults found after the ring reset. A hub
start written during a run is ignored, up to and including the first cycle of
the core reset sequence that ends the run, although its reply data is 1. One
written later in that sequence, or during the table clear after a core reset,
starts a run once the table clear is over.

A fill that arrives three or more cycles before the hub sets test hold
completes its miss, and the requests parked on it are answered before the
test starts. A later fill has no effect, and those requests are discarded
with the run. A fetch that has not been taken when the run's core reset
sequence starts is discarded.

7.1 Memories under test
-----------------------

The memories under test are given in the following table, with the node
whose BIST_STATUS reports each and the fail bit that names it there.

=======================================  =====================  ====================  =======  ========
Instance                                 Memory                 Macro                 Node     Fail bit
=======================================  =====================  ====================  =======  ========
``u_free_frames.u_memory.u_macro``       free-frame memory      ``fakeram7_2048x39``  hub      0
``u_waiters.u_list_a.u_memory.u_macro``  waiter memory A        ``fakeram7_256x32``   hub      1
``u_waiters.u_list_b.u_memory.u_macro``  waiter memory B        ``fakeram7_256x32``   hub      2
``u_shard0/u_table_b0w0.u_macro``        table, bank 0, word 0  ``fakeram_256x64``    shard 0  0
``u_shard0/u_table_b0w1.u_macro``        table, bank 0, word 1  ``fakeram_256x64``    shard 0  1
``u_shard0/u_table_b0w2.u_macro``        table, bank 0, word 2  ``fakeram_256x64``    shard 0  2
``u_shard0/u_table_b0w3.u_macro``        table, bank 0, word 3  ``fakeram_256x64``    shard 0  3
``u_shard0/u_table_b1w0.u_macro``        table, bank 1, word 0  ``fakeram_256x64``    shard 0  4
``u_shard0/u_table_b1w1.u_macro``        table, bank 1, word 1  ``fakeram_256x64``    shard 0  5
``u_shard0/u_table_b1w2.u_macro``        table, bank 1, word 2  ``fakeram_256x64``    shard 0  6
``u_shard0/u_table_b1w3.u_macro``        table, bank 1, word 3  ``fakeram_256x64``    shard 0  7
``u_shard1/u_table_b0w0.u_macro``        table, bank 0, word 0  ``fakeram_256x64``    shard 1  0
``u_shard1/u_table_b0w1.u_macro``        table, bank 0, word 1  ``fakeram_256x64``    shard 1  1
``u_shard1/u_table_b0w2.u_macro``        table, bank 0, word 2  ``fakeram_256x64``    shard 1  2
``u_shard1/u_table_b0w3.u_macro``        table, bank 0, word 3  ``fakeram_256x64``    shard 1  3
``u_shard1/u_table_b1w0.u_macro``        table, bank 1, word 0  ``fakeram_256x64``    shard 1  4
``u_shard1/u_table_b1w1.u_macro``        table, bank 1, word 1  ``fakeram_256x64``    shard 1  5
``u_shard1/u_table_b1w2.u_macro``        table, bank 1, word 2  ``fakeram_256x64``    shard 1  6
``u_shard1/u_table_b1w3.u_macro``        table, bank 1, word 3  ``fakeram_256x64``    shard 1  7
``u_shard2/u_table_b0w0.u_macro``        table, bank 0, word 0  ``fakeram_256x64``    shard 2  0
``u_shard2/u_table_b0w1.u_macro``        table, bank 0, word 1  ``fakeram_256x64``    shard 2  1
``u_shard2/u_table_b0w2.u_macro``        table, bank 0, word 2  ``fakeram_256x64``    shard 2  2
``u_shard2/u_table_b0w3.u_macro``        table, bank 0, word 3  ``fakeram_256x64``    shard 2  3
``u_shard2/u_table_b1w0.u_macro``        table, bank 1, word 0  ``fakeram_256x64``    shard 2  4
``u_shard2/u_table_b1w1.u_macro``        table, bank 1, word 1  ``fakeram_256x64``    shard 2  5
``u_shard2/u_table_b1w2.u_macro``        table, bank 1, word 2  ``fakeram_256x64``    shard 2  6
``u_shard2/u_table_b1w3.u_macro``        table, bank 1, word 3  ``fakeram_256x64``    shard 2  7
``u_shard3/u_table_b0w0.u_macro``        table, bank 0, word 0  ``fakeram_256x64``    shard 3  0
``u_shard3/u_table_b0w1.u_macro``        table, bank 0, word 1  ``fakeram_256x64``    shard 3  1
``u_shard3/u_table_b0w2.u_macro``        table, bank 0, word 2  ``fakeram_256x64``    shard 3  2
``u_shard3/u_table_b0w3.u_macro``        table, bank 0, word 3  ``fakeram_256x64``    shard 3  3
``u_shard3/u_table_b1w0.u_macro``        table, bank 1, word 0  ``fakeram_256x64``    shard 3  4
``u_shard3/u_table_b1w1.u_macro``        table, bank 1, word 1  ``fakeram_256x64``    shard 3  5
``u_shard3/u_table_b1w2.u_macro``        table, bank 1, word 2  ``fakeram_256x64``    shard 3  6
``u_shard3/u_table_b1w3.u_macro``        table, bank 1, word 3  ``fakeram_256x64``    shard 3  7
=======================================  =====================  ====================  =======  ========

8 Resets
========

Each clock domain has its own active-low reset, synchronised inside the
engine and used synchronously. The minimum lengths and effects are given in
the following table.

==============  ===============================  ==================================================
Reset           Minimum length                   Effect
==============  ===============================  ==================================================
``rst_n``       24 ``clk`` cycles and 4          clears the table (256 cycles after release), frees
                ``ring_clk`` cycles              every frame and miss slot, discards parked and
                                                 in-flight requests, advances the epoch
``ring_rst_n``  4 ``ring_clk`` cycles and 24     clears every ring node and the BIST done and fail
                ``clk`` cycles                   bits; lookups and fills go on
==============  ===============================  ==================================================

Both resets are asserted together when both are low at once for at least the
minimum length of each. Both clocks must run during either reset.
``ring_clk`` may stop outside the resets, and ring words and register reads
then wait for it.

Within four ``clk`` cycles of the assertion of ``rst_n``, ``host_req_ready``,
``host_rsp_valid`` and ``mem_fetch_valid`` fall. From then until the table
clear after the release is over they stay low and ``mem_fill_valid`` is
ignored, and a request taken in those first cycles is discarded.
``host_req_ready`` rises within 300 cycles of the release of ``rst_n``.

During a core reset, and for up to three ``ring_clk`` cycles after the release
of ``rst_n``, the ring nodes go on passing words, answer reads from the copy
that they took before the reset and drop writes. A core reset ends a BIST run
in progress. Once the reset is over, the hub's running and done read 0, and
the run must be started again.

``ring_out_valid`` falls within four ``ring_clk`` cycles of the assertion of
``ring_rst_n``, and from then until the ring reset ends it stays low and ring
words are ignored. The ring reset ends at the second ``ring_clk`` edge after
the release of ``ring_rst_n``, when its synchroniser releases, and a ring word
in the first ``ring_clk`` cycle after that is handled normally.

9 Scan
======

Scan chains are stitched after synthesis. ``scan_en`` selects shift,
``test_mode`` bypasses the reset synchronisers and forces the BIST
multiplexers to the functional side. In functional use ``scan_en``,
``test_mode`` and ``scan_in`` are held low, and ``scan_out`` is to be ignored.


9.1 Chains
----------

The scan chains of top run S, built on the views of shard run 18, are
listed in the following table with the flop counts of those runs' routed
netlists (check-scan-chains), which a new run of either level can change.
Chain ``c`` of shard ``n`` is chain 12 x ``n`` + ``c`` of the engine, and
every flop of a chain is clocked by the clock given.

=====  ===============  ================  =====  ============  =========
Chain  Scan input       Scan output       Flops  Clock         Partition
=====  ===============  ================  =====  ============  =========
0      ``scan_in[0]``   ``scan_out[0]``   375    ``clk``       shard 0
1      ``scan_in[1]``   ``scan_out[1]``   375    ``clk``       shard 0
2      ``scan_in[2]``   ``scan_out[2]``   375    ``clk``       shard 0
3      ``scan_in[3]``   ``scan_out[3]``   375    ``clk``       shard 0
4      ``scan_in[4]``   ``scan_out[4]``   375    ``clk``       shard 0
5      ``scan_in[5]``   ``scan_out[5]``   375    ``clk``       shard 0
6      ``scan_in[6]``   ``scan_out[6]``   375    ``clk``       shard 0
7      ``scan_in[7]``   ``scan_out[7]``   375    ``clk``       shard 0
8      ``scan_in[8]``   ``scan_out[8]``   375    ``clk``       shard 0
9      ``scan_in[9]``   ``scan_out[9]``   375    ``clk``       shard 0
10     ``scan_in[10]``  ``scan_out[10]``  65     ``ring_clk``  shard 0
11     ``scan_in[11]``  ``scan_out[11]``  376    ``clk``       shard 0
12     ``scan_in[12]``  ``scan_out[12]``  375    ``clk``       shard 1
13     ``scan_in[13]``  ``scan_out[13]``  375    ``clk``       shard 1
14     ``scan_in[14]``  ``scan_out[14]``  375    ``clk``       shard 1
15     ``scan_in[15]``  ``scan_out[15]``  375    ``clk``       shard 1
16     ``scan_in[16]``  ``scan_out[16]``  375    ``clk``       shard 1
17     ``scan_in[17]``  ``scan_out[17]``  375    ``clk``       shard 1
18     ``scan_in[18]``  ``scan_out[18]``  375    ``clk``       shard 1
19     ``scan_in[19]``  ``scan_out[19]``  375    ``clk``       shard 1
20     ``scan_in[20]``  ``scan_out[20]``  375    ``clk``       shard 1
21     ``scan_in[21]``  ``scan_out[21]``  375    ``clk``       shard 1
22     ``scan_in[22]``  ``scan_out[22]``  65     ``ring_clk``  shard 1
23     ``scan_in[23]``  ``scan_out[23]``  376    ``clk``       shard 1
24     ``scan_in[24]``  ``scan_out[24]``  375    ``clk``       shard 2
25     ``scan_in[25]``  ``scan_out[25]``  375    ``clk``       shard 2
26     ``scan_in[26]``  ``scan_out[26]``  375    ``clk``       shard 2
27     ``scan_in[27]``  ``scan_out[27]``  375    ``clk``       shard 2
28     ``scan_in[28]``  ``scan_out[28]``  375    ``clk``       shard 2
29     ``scan_in[29]``  ``scan_out[29]``  375    ``clk``       shard 2
30     ``scan_in[30]``  ``scan_out[30]``  375    ``clk``       shard 2
31     ``scan_in[31]``  ``scan_out[31]``  375    ``clk``       shard 2
32     ``scan_in[32]``  ``scan_out[32]``  375    ``clk``       shard 2
33     ``scan_in[33]``  ``scan_out[33]``  375    ``clk``       shard 2
34     ``scan_in[34]``  ``scan_out[34]``  65     ``ring_clk``  shard 2
35     ``scan_in[35]``  ``scan_out[35]``  376    ``clk``       shard 2
36     ``scan_in[36]``  ``scan_out[36]``  375    ``clk``       shard 3
37     ``scan_in[37]``  ``scan_out[37]``  375    ``clk``       shard 3
38     ``scan_in[38]``  ``scan_out[38]``  375    ``clk``       shard 3
39     ``scan_in[39]``  ``scan_out[39]``  375    ``clk``       shard 3
40     ``scan_in[40]``  ``scan_out[40]``  375    ``clk``       shard 3
41     ``scan_in[41]``  ``scan_out[41]``  375    ``clk``       shard 3
42     ``scan_in[42]``  ``scan_out[42]``  375    ``clk``       shard 3
43     ``scan_in[43]``  ``scan_out[43]``  375    ``clk``       shard 3
44     ``scan_in[44]``  ``scan_out[44]``  375    ``clk``       shard 3
45     ``scan_in[45]``  ``scan_out[45]``  375    ``clk``       shard 3
46     ``scan_in[46]``  ``scan_out[46]``  65     ``ring_clk``  shard 3
47     ``scan_in[47]``  ``scan_out[47]``  376    ``clk``       shard 3
48     ``scan_in[48]``  ``scan_out[48]``  457    ``clk``       hub
49     ``scan_in[49]``  ``scan_out[49]``  458    ``clk``       hub
50     ``scan_in[50]``  ``scan_out[50]``  458    ``clk``       hub
51     ``scan_in[51]``  ``scan_out[51]``  458    ``clk``       hub
52     ``scan_in[52]``  ``scan_out[52]``  458    ``clk``       hub
53     ``scan_in[53]``  ``scan_out[53]``  457    ``clk``       hub
54     ``scan_in[54]``  ``scan_out[54]``  458    ``clk``       hub
55     ``scan_in[55]``  ``scan_out[55]``  458    ``clk``       hub
56     ``scan_in[56]``  ``scan_out[56]``  458    ``clk``       hub
57     ``scan_in[57]``  ``scan_out[57]``  458    ``clk``       hub
58     ``scan_in[58]``  ``scan_out[58]``  458    ``clk``       hub
59     ``scan_in[59]``  ``scan_out[59]``  457    ``clk``       hub
60     ``scan_in[60]``  ``scan_out[60]``  458    ``clk``       hub
61     ``scan_in[61]``  ``scan_out[61]``  458    ``clk``       hub
62     ``scan_in[62]``  ``scan_out[62]``  458    ``clk``       hub
63     ``scan_in[63]``  ``scan_out[63]``  458    ``clk``       hub
64     ``scan_in[64]``  ``scan_out[64]``  458    ``clk``       hub
65     ``scan_in[65]``  ``scan_out[65]``  457    ``clk``       hub
66     ``scan_in[66]``  ``scan_out[66]``  458    ``clk``       hub
67     ``scan_in[67]``  ``scan_out[67]``  79     ``ring_clk``  hub
68     ``scan_in[68]``  ``scan_out[68]``  458    ``clk``       hub
69     ``scan_in[69]``  ``scan_out[69]``  458    ``clk``       hub
70     ``scan_in[70]``  ``scan_out[70]``  458    ``clk``       hub
71     ``scan_in[71]``  ``scan_out[71]``  458    ``clk``       hub
=====  ===============  ================  =====  ============  =========
