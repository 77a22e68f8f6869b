.. ===========================================================================
.. design_review.rst : review findings of the design and their fixes
.. ===========================================================================

====================================
Holbeach-PHT design review findings
====================================

1 Findings
==========

Each row of the following table is a fault that a review showed with a
failing case, together with its fix in the design specification or the
interface specification, and the testbench run, model
or flow run that covers it. Rows R1 to R14 come from the review of the
architecture plan, and rows S1 to S6 from a second review of the design
specification. A serious fault breaks a requirement or a sign-off check, a
medium one breaks the project's own tests or a figure, and a low one is a
wrong number. Testbench runs are named by their plusargs.

+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| Row  | Finding                                      | Severity | Fix                                          | Test or run                  |
+======+==============================================+==========+==============================================+==============================+
| R1   | An operation going on to the next pair       | serious  | Every pass goes through the latch, read and  | bench run test=collide,      |
|      | bypassed the latch table. An insert homed at |          | update stages, and the read stage lays       | test=fill_table,             |
|      | that pair then read a stale bucket and took  |          | pending write-backs and the update stage's   | pht_pipeline.m               |
|      | the same word, and two lookups of one absent |          | result over the pair (plan 4.3, 4.5). A next |                              |
|      | page took two frames and sent two fetches.   |          | pass is never displaced.                     |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| R2   | Forwarding carried one word, so an operation | serious  | The read stage reads the whole pair from the | bench run test=collide,      |
|      | on another page of a bucket in use saw a     |          | memories and lays every pending write-back   | pht_pipeline.m               |
|      | stale bucket, missed the existing entry and  |          | over it (plan 4.5).                          |                              |
|      | inserted the page a second time.             |          |                                              |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| R3   | A lookup that parked in the cycles around    | serious  | The fill completion goes to the shard, which | bench run test=fill_race,    |
|      | the fill credit could reach the hub after    |          | answers FILL_ACK on its in-order lane. The   | pht_protocol.m               |
|      | the release, park on a freed or reused slot, |          | hub releases and frees the slot only on      |                              |
|      | go unanswered and keep its pin.              |          | FILL_ACK (plan 5.3).                         |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| R4   | An empty frame stock deadlocked a cold       | serious  | Grants travel in the side field straight     | bench run test=cold_start,   |
|      | start. A miss held the pipeline, the input   |          | into the stock, and a miss with an empty     | pht_pipeline.m               |
|      | queue filled, host_req_ready stayed low, and |          | stock waits in its latch entry (plan 3.1,    |                              |
|      | the grant that would free it needed an       |          | 4.3, 4.7).                                   |                              |
|      | input-queue credit.                          |          |                                              |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| R5   | Grants and fill completions took request-bus | serious  | The bus word carries a side field with its   | bench run test=workload      |
|      | cycles. At 10% misses, 1,000 operations      |          | own hop count for one grant, fill completion | (bench_ops_per_kcycle)       |
|      | needed 1,200 bus words, so at most 833       |          | or recall per cycle (plan 3.1).              |                              |
|      | completed per 1,000 cycles.                  |          |                                              |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| R6   | The 9-bit pin count wrapped at 512. After    | serious  | The pin count saturates at 511, and a        | bench run test=pin_limit     |
|      | 511 parks it read 0, a delete freed a frame  |          | further lookup-and-pin gets PIN_LIMIT and    |                              |
|      | that was still held, and the next miss       |          | changes nothing (interface specification,    |                              |
|      | handed it out again.                         |          | section 3.5).                                |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| R7   | Leaving BIST left the engine inconsistent.   | serious  | A BIST start drops host_req_ready and drains | bench run test=mbist,        |
|      | March C- zeroed the memories while the free- |          | the shards, the end of BIST runs the core    | test=mbist_fault             |
|      | frame pointers, miss slots and waiter heads  |          | reset sequence, and BIST is specified to     |                              |
|      | still pointed into them, and a fill walked   |          | erase the table (plan 12).                   |                              |
|      | zero words and released tag 0 without end.   |          |                                              |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| R8   | A fill for a fetch sent before a core reset  | serious  | The epoch goes out in mem_fetch_data and     | bench run test=resets,       |
|      | released the requesters of a new miss that   |          | comes back on mem_fill_epoch. A fill of      | pht_protocol.m               |
|      | reused the frame, before their page was      |          | another epoch, or for a frame with no fetch  |                              |
|      | fetched.                                     |          | taken, is dropped and counted in FILL_DROPS. |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| R9   | A reset of one domain alone made a ring      | medium   | Each reset is synchronised into the other    | bench run test=resets        |
|      | node's toggle handshake see an edge and run  |          | domain and clears both toggles and           |                              |
|      | its last command, a BIST start, a second     |          | synchronisers (plan 6, row S5).              |                              |
|      | time.                                        |          |                                              |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| R10  | The top had no horizontal layer over the     | serious  | The shard grid ends at M5 with its pins on   | top global route: no         |
|      | shards. With shard straps and pins on M6,    |          | M5, the top routes horizontally on M6 over   | overflow, shard abstract     |
|      | the clock trunk, resets, scan enables and    |          | the shards, and clk enters on the west edge  | blocks M1 to M5 only         |
|      | about 54 shard scan nets had only M7 to      |          | (plan 13, 15).                               |                              |
|      | cross 432 um of shards, and the clock pin    |          |                                              |                              |
|      | was on two edges.                            |          |                                              |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| R11  | One home bucket with next-bucket probing     | serious  | Two home buckets, one in each bank, are read | fill simulation (plan 8),    |
|      | could not hold 6,144 entries within 12       |          | together, and at most three pairs are        | bench run test=fill_table    |
|      | cycles. A fill to 75% needed 10 to 47        |          | searched (plan 4.2). Still 80 of 1,000       |                              |
|      | further buckets, and a limit of three left   |          | random fills leave one or two pages FULL     |                              |
|      | about 86 entries unplaced.                   |          | (plan 8).                                    |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| R12  | Releasing one waiter per cycle from one list | serious  | Each miss slot has two lists, one in each    | bench run test=fill_race,    |
|      | ran a waiter memory's read data into its own |          | waiter memory, walked in turn from           | read paths in the top timing |
|      | address through the BIST multiplexer, a test |          | registered pointers (plan 5.3).              | run                          |
|      | cell on a read path. Registering the pointer |          |                                              |                              |
|      | halved the release rate.                     |          |                                              |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| R13  | The fakeram simulation models OR the write   | medium   | The memory wrappers use a simulation model   | bench run test=random (seeds |
|      | data into the stored word, so an unpin, a    |          | with exact write behaviour, named as the     | 1 and 2), test=resets        |
|      | delete or the zero clear stored a wrong      |          | macro model.                                 |                              |
|      | value in simulation.                         |          |                                              |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| R14  | Two figures were wrong. The hub's memories   | low      | The figures are corrected (plan 16), and the | first power run              |
|      | cover 4,089 um2, not 3,740 um2, and the      |          | power added to the memories in the drop      |                              |
|      | fakeram Liberty already charges about 2.7 mW |          | analysis is set from the first power run.    |                              |
|      | per memory at 1 GHz.                         |          |                                              |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| S1   | A fill completion that bypassed the latch    | serious  | Fill completions pass the latch, read and    | bench run test=fill_race,    |
|      | table could be undone by a deferred write-   |          | update stages like operations, with a        | pht_pipeline.m               |
|      | back of the same word, leaving the page      |          | reserved latch entry, and FILL_ACK is sent   |                              |
|      | pending with no fetch.                       |          | from the update stage (plan 4.3, 4.6, 4.7).  |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| S2   | Two inserts of different pages into one      | serious  | The read stage lays the update stage's       | bench run test=collide,      |
|      | bucket in adjacent cycles could take the     |          | result over the words it reads (plan 4.5).   | pht_pipeline.m               |
|      | same free word, because the overlay missed   |          |                                              |                              |
|      | the update stage's result.                   |          |                                              |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| S3   | Misses waiting for a frame while every frame | serious  | An operation gets NO_FRAME when no frame is  | bench run test=fill_table,   |
|      | was mapped could fill the latch table and    |          | free anywhere, stock frames of other shards  | test=cold_start              |
|      | block the deletes that would free one.       |          | are recalled before that, and one latch      |                              |
|      |                                              |          | entry is kept for fill completions and       |                              |
|      |                                              |          | recalls (plan 4.3, 4.6, 5.4).                |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| S4   | Nothing limited the parked lookups to the    | serious  | The issue stage reserves a free waiter word  | bench run test=pin_limit,    |
|      | 512 waiter words, so a long fetch could      |          | in each waiter memory for every lookup-and-  | test=fill_race               |
|      | overflow the waiter lists.                   |          | pin (plan 5.1).                              |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| S5   | In reset, toggles that copied each other's   | medium   | Each reset is synchronised into the other    | bench run test=resets        |
|      | synchronised value could loop and replay     |          | domain, and either one clears both toggles   |                              |
|      | ring commands.                               |          | and both synchronisers (plan 6).             |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| S6   | Repeated operations on one entry ran at half | medium   | An update of a word position cancels the     | bench run test=workload,     |
|      | rate, because every update needed its own    |          | older pending write-back of it (plan 4.4).   | test=latency, pht_pipeline.m |
|      | write cycle.                                 |          |                                              |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
