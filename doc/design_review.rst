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

2 Findings of the capacity change
=================================

Rows C1 to C9 of the following table come from a review of the overflow
words and the placement rule, given the requirements and the two
specifications only, and from the pipeline model. Rows K1 to K7 are faults
that the closure runs of the design showed. A test or run marked "not run
yet" needs the rebuilt databases.

+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| Row  | Finding                                      | Severity | Fix                                          | Test or run                  |
+======+==============================================+==========+==============================================+==============================+
| C1   | With a new entry placed in the last pair     | serious  | A new entry goes to the first free word that | fill simulation (churn       |
|      | searched, churn used up the empty words and  |          | its search passed, kept in its latch entry   | case), bench run test=churn, |
|      | moved every new entry into its third pair.   |          | and dropped if an update writes it first     | pht_pipeline.m               |
|      | Thirteen inserts into one churned home pair  |          | (plan 4.2).                                  |                              |
|      | put eight into pair 2 and four into overflow |          |                                              |                              |
|      | words, and FULL returned while pairs 0 and 1 |          |                                              |                              |
|      | had sixteen free words.                      |          |                                              |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| C2   | With the last-pair rule, hits on churned     | serious  | C1 brings entries back to their home pairs   | bench run test=churn         |
|      | entries took three reads, and the bench's    |          | (87.5% or more under churn). The churn run   |                              |
|      | mix needed about 1.05 latch slots a cycle in |          | measures its figure between points of equal  |                              |
|      | a shard, so the engine fell below 1,000      |          | outstanding requests (plan 10).              |                              |
|      | responses per 1,000 cycles.                  |          |                                              |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| C3   | An entry outside its home pair costs a read  | serious  | No change beyond C1. The cost of an entry in | bench run test=churn         |
|      | per pair on every hit, so a run of updates   |          | pair k is stated (plan 4.2, 10).             | (entries by pair)            |
|      | of such an entry is slower than one request  |          |                                              |                              |
|      | a cycle.                                     |          |                                              |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| C4   | An operation that writes an overflow word    | medium   | The entry is released at the update stage    | shard bench run              |
|      | has no write-back, so its latch entry was    |          | (plan 4.4).                                  | test=overflow                |
|      | never released, and fifteen lookup-and-pins  |          |                                              |                              |
|      | of such a page stopped the shard.            |          |                                              |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| C5   | The statement that every fill of 6,144 pages | medium   | The statement covers random and consecutive  | fill simulation, bench run   |
|      | places every page is false for sets that     |          | IDs, and names the sets that can get FULL    | test=fill_random             |
|      | crowd one shard, such as IDs that step by    |          | (interface 3.7).                             |                              |
|      | four.                                        |          |                                              |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| C6   | The overflow words add cells, and the        | medium   | Synthesis measured (26,376 cells against     | check-utilization on the     |
|      | outline was set for 52% without them.        |          | 25,369). The outline is derived again from   | rebuilt shard (not run yet)  |
|      |                                              |          | the rebuilt shard (plan 16).                 |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| C7   | Choosing between a table word and an         | low      | The overflow compare starts from registers   | check-macro-paths on the     |
|      | overflow word after the memory data could    |          | and joins at the match select. The read      | rebuilt shard (not run yet)  |
|      | lengthen the read path.                      |          | stage was rewritten so that the choice adds  |                              |
|      |                                              |          | no gate level (estimate 248.5 ps against     |                              |
|      |                                              |          | 259.1 ps before).                            |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| C8   | The pipeline model had no overflow word, so  | medium   | The model gained one overflow word and the   | pht_pipeline.m               |
|      | it did not check the overlay, the placement  |          | first-free rule (plan 17).                   |                              |
|      | or the release of C4.                        |          |                                              |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| C9   | Under the first-free rule, two lookups of    | serious  | The read stage matches the update stage's    | pht_pipeline.m, bench run    |
|      | one absent page a cycle apart both kept the  |          | result by page wherever it is written (plan  | test=collide                 |
|      | same deleted word. The first placed its      |          | 4.3, 4.5).                                   |                              |
|      | entry there, in a pair that the second had   |          |                                              |                              |
|      | already read, and the second got FULL        |          |                                              |                              |
|      | instead of parking.                          |          |                                              |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| K1   | 758 of 10,000 fills of 6,144 random pages    | serious  | Four overflow words in each shard (plan 4.2, | fill simulation, bench run   |
|      | left one to three pages FULL under the probe |          | 8).                                          | test=fill_random             |
|      | limit of three pairs, and a fourth pair      |          |                                              |                              |
|      | still left 4 of 1,000.                       |          |                                              |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| K2   | Behind the hub, latch entries 13 to 15 were  | medium   | A write-back is forced below two free        | bench run test=conflict,     |
|      | never allocated, because a write-back was    |          | entries, so that write-backs use entries 13  | mutation check of the shard  |
|      | forced below four free entries, and the      |          | and 14; entry 15 is left to a fill           | by the top's bench (26 of    |
|      | shard's mutants by the top's bench stood at  |          | completion or recall (plan 4.3, 10).         | 30, commit d65884e)          |
|      | 25 of 30.                                    |          |                                              |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| K3   | A run of lookup-and-pin to one shard reached | medium   | The limit stood until row P5 raised it.      | bench run test=conflict      |
|      | 934 to 941 responses per 1,000 cycles, bound |          |                                              |                              |
|      | by the hub's limit of seven outstanding      |          |                                              |                              |
|      | lookups and inserts.                         |          |                                              |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| K4   | 5,406 of top run P's 6,177 hold buffers and  | medium   | The tree stage orders each chain by clock    | make report-hold on the      |
|      | 3,343 of shard run 13's 3,503 sat on scan    |          | leaf (run record "Hold buffers by path       | rebuilt levels (not run yet) |
|      | links, four in five of which joined          |          | class").                                     |                              |
|      | registers on different clock leaves.         |          |                                              |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| K5   | The top's own logic had twice its estimated  | medium   | Cells by unit and by flow class, with        | make report-cells            |
|      | cells, with no breakdown.                    |          | corrected planned sizes (plan 16).           |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| K6   | The top's slew stage named one pin from run  | medium   | Placement splits nets of over 50 loads. Both | slew stage of the rebuilt    |
|      | P's DRT-1231, the shard's read the slow      |          | levels share procedures that read both       | levels (not run yet)         |
|      | corner only, the two levels' stages were     |          | corners, find pins by query, route again the |                              |
|      | copies, and a 103-load net had been left at  |          | nets near each new buffer and retry on       |                              |
|      | 352 ps.                                      |          | DRT-1231.                                    |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| K7   | The design specification gave hit latencies  | low      | One set, 9, 10 and 11 cycles (plan 8, 9,     | bench run test=latency       |
|      | of 8, 10 and 12 cycles in one section and 9, |          | interface 3.7).                              |                              |
|      | 10 and 11 in another.                        |          |                                              |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+

3 Findings at the ports
=======================

Rows P1 to P7 of the following table are faults that legal input showed at
the ports of ``pht_top`` on the RTL of commit ``bd03edf``, row P8 a fault
of the first mend of P1, in the RTL of commit ``60dca3b``, and row P9 a
shortfall shown on the RTL of commit ``f8bfefb``. Each bench run
named fails on the RTL that showed the fault and passes on the RTL of this
checkout.

+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| Row  | Finding                                      | Severity | Fix                                          | Test or run                  |
+======+==============================================+==========+==============================================+==============================+
| P1   | A later request on a page took effect before | serious  | The latch entries keep their allocation      | bench run test=page_order    |
|      | an earlier one when write-back cycles let it |          | order. An operation that would end while an  |                              |
|      | read between the earlier one's passes and it |          | older one on its page is between passes      |                              |
|      | matched the update stage's result by page.   |          | searches again from its home pair (plan 4.3, |                              |
|      | Pipelined unpins and a delete got PIN_ZERO   |          | 4.5).                                        |                              |
|      | or NOT_FOUND out of order.                   |          |                                              |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| P2   | With one free frame, a recall went to the    | serious  | A recall serves only a starving shard with   | bench run test=recall_loop   |
|      | starving shard that had just been granted    |          | no frame in its stock, from a shard that is  |                              |
|      | it, and a waiting request was never          |          | not starving or claimed (plan 5.4).          |                              |
|      | answered. A BIST start then never reached    |          |                                              |                              |
|      | test hold.                                   |          |                                              |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| P3   | A ring reset during the hub's BIST test      | serious  | The hub's test ends when neither controller  | bench run                    |
|      | cleared the done bit of the controller that  |          | runs (plan 12).                              | test=ring_reset_bist         |
|      | had finished, and the test never ended.      |          |                                              |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| P4   | Frames in idle shards' stocks took up to 12  | medium   | A recall also serves a starving shard when   | bench run test=miss_slots    |
|      | of the 32 counts of the miss-slot budget, so |          | the count is at 32, idle stocks first (plan  |                              |
|      | 40 misses to one shard had 20 fetches        |          | 5.4).                                        |                              |
|      | outstanding.                                 |          |                                              |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| P5   | Lookup-and-pins of one page stalled one      | medium   | Outstanding lookups and inserts are one      | bench run test=hot_page,     |
|      | cycle in eight on the limit of seven         |          | below lane places, 16 since P9 (plan 5.1).   | test=conflict                |
|      | outstanding lookups and inserts against a    |          |                                              |                              |
|      | round trip of eight cycles.                  |          |                                              |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| P6   | Of two racing inserts that kept the same     | medium   | A new entry whose kept word is taken         | bench run test=insert_race   |
|      | deleted word, the later fell back to the     |          | searches again from its home pair (plan      |                              |
|      | last pair and got FULL or a later pair while |          | 4.2).                                        |                              |
|      | a passed free word remained.                 |          |                                              |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| P7   | A core reset cleared the ring nodes' status  | medium   | The status words and copies are cleared by   | bench run test=ring_copies   |
|      | words and copies, so reads returned 0, and a |          | the ring reset alone (plan 11).              |                              |
|      | copy could sample a word that the reset was  |          |                                              |                              |
|      | clearing.                                    |          |                                              |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| P8   | A request deferred behind another one in the | serious  | A deferred operation searches again from its | bench run test=page_chains   |
|      | cycle in which an insert placed its page, in |          | home pair, so it reads every pair after the  |                              |
|      | a pair that the request had already passed,  |          | insert (plan 4.3).                           |                              |
|      | dropped its hit by page and made the same    |          |                                              |                              |
|      | pass again, and got NOT_FOUND after the      |          |                                              |                              |
|      | insert's OK.                                 |          |                                              |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| P9   | Random traffic on a churned table took fewer | medium   | A lane queue of ``OPS_IN_FLIGHT`` + 1        | bench run test=churn_rate    |
|      | than one request per cycle. Operations that  |          | places, so a shard holds as many host        |                              |
|      | ended out of step held the nine lane places  |          | operations as it has latch entries (plan     |                              |
|      | of a shard, and the hub held off the host    |          | 5.1, 10).                                    |                              |
|      | while the shard's input queue had room.      |          |                                              |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| P10  | With seventeen lane places and sixteen       | serious  | At most ``OPS_IN_FLIGHT`` - 2 lookups and    | bench run test=frame_wait    |
|      | lookups and inserts a shard, fifteen lookups |          | inserts a shard, so waiting operations       |                              |
|      | that waited for frames held fifteen latch    |          | always leave two latch entries to the other  |                              |
|      | entries, and a lookup and an unpin behind    |          | host operations, and a fill completion or a  |                              |
|      | them in the input queue held the last two    |          | recall gets its lane place and its entry     |                              |
|      | lane places. The shard's fill completion     |          | (plan 5.1, 10).                              |                              |
|      | could not issue and the engine stopped.      |          |                                              |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
