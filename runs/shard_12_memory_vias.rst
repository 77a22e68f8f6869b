.. ===========================================================================
.. shard_12_memory_vias.rst : pht_shard run 12, memory vias clean without bars
.. ===========================================================================

====================================================================
pht_shard run 12: memory vias whose M4 pads stand clean on their own
====================================================================

Run 12 is shard run 11's routed database (after its clock sink buffers)
with one more stage on it, ``make vias-shard`` (flow/pht_shard/
memory_vias.tcl), then ``make final-shard`` on 12 threads: fill,
extraction and GDS. No stage before it ran again; every earlier stage's
input hash matched.

1 Cause
=======

The top's sign-off drc on top run O found 5,037 M4.W.3 and 8 M4.S.2
markers, all at the shards' table memories (Whole sign-off runs, section
2.1). The memories (fakeram_256x64) have no layout: they are a LEF and a
Liberty view. In the shard's own run the command draws their LEF pins,
so the grid's M4 pads merge with the memories' 96 nm supply bars. In the
top's run the memories lie inside the shard's GDS, the bars are not drawn
there, and each pad stands alone:

- pdngen's vias on the bars have M4 pads of 124 x 96 nm and 216 x 96 nm,
  the full height of the bar. 96 nm is an even multiple of the M4 width of
  24 nm, which M4.W.3 forbids for a shape of its own.
- Where an M5 strap crosses a memory's pin edge, the pad ends 12 nm before
  the bar's end, and so 36 nm from the shard's wire on a signal pin that
  the kit's LEF places 24 nm beyond the bar. M4.S.2 asks for 40 nm.

2 Change
========

The stage on the routed database replaces each M4 to M5 via inside a
memory's outline by a via with the same cuts and M5 pad and a new M4 pad
that stands clean alone and lies wholly on its bar, so that inside the
shard it merges with the bar as before. pdngen uses two such vias:

==============================  ===================  ===================  ==========================
pdngen's via                    cuts                 new M4 pad           count in the shard
==============================  ===================  ===================  ==========================
VIA45_1_2_58_58                 one row, 24 nm high  106 x 72 nm          110, of which 36 taken out
via4_5_216_96_2_1_250_58        two rows, 82 nm      240 x 88 nm          4,840
==============================  ===================  ===================  ==========================

Each pad reaches 12 nm beyond the cuts in x (the deck asks 11 nm on two
opposite sides). It is 72 nm high (three M4 widths) where that leaves
11 nm above and below the cuts, and otherwise 3 nm higher and lower than
the cuts, so that no height is an even multiple of 24 nm or above the
bar's 96 nm. A via whose new pad would still lie within 40 nm in x of one
of its memory's signal pins while overlapping it in y is taken out. The
stage stops if a pad would leave its bar, if a memory is left without a
via on either supply, or if ``check_power_grid`` fails. Signal wires,
cells and straps are not touched.

Excerpt of build/pht_shard/8_vias.rpt (the 36 ``removed`` lines left out;
18 each on the VDD bars of u_table_b0w0 and u_table_b1w0, all on one strap
at the pin edge)::

    u_table_b0w0.u_macro     VDD    312 M4-M5 vias
    u_table_b0w0.u_macro     VSS    330 M4-M5 vias
    u_table_b0w2.u_macro     VDD    275 M4-M5 vias
    u_table_b1w0.u_macro     VDD    312 M4-M5 vias
    u_table_b1w3.u_macro     VSS    330 M4-M5 vias
    replaced 4914 vias by short-pad vias, removed 36

3 First form of the stage
=========================

The first form gave both vias a 72 nm pad centred on the cuts. For the
two-row via that left the cuts 5 nm outside the pad above and below.
Inside the shard the bar covers them, so the shard's sign-off run passed.
At the top, ``signoff run signoff/pht_top.toml --only drc --seed 7``
(build/signoff/pht_top_vias_drc7, first attempt) found no M4.W.3 or M4.S.2
marker any more but 4,912 V4.AUX.1 markers (a V4 cut outside M4), one at
every such cut in its windows. A draw with the default seed had read 92 of
its 278 windows with none, and was stopped once the whole run was started.

The pad rule above mends it. As a quick probe, the shard's M4, V4 and M5
shapes alone (the bars absent, as at the top) were copied from its GDS
and run through the kit's KLayout deck (asap7.lydrc, whole shard, one
window), before and after the change:

=====================  ===========  ===========
Rule                   run 11       run 12
=====================  ===========  ===========
M4.W.3                 9,900        0
M4.S.2                 72           0
V4.AUX.1               0            0
M4.W.5                 18           18
M4.S.3, S.4, S.5       3,306        3,184
V4.M5.AUX.2            220          148
=====================  ===========  ===========

The M4.W.5 markers lie at the shard's pins on its east edge, where the
probe cuts the top's wires off; M4.S.3 to S.5 and V4.M5.AUX.2 are rules
that stock blocks break too. No marker of run 12 is absent from run 11's
list. The probe is not the sign-off command's drc, and is not part of the
flow.

4 Results
=========

- The netlist is unchanged, and the parasitics (build/pht_shard/
  final.spef) equal run 11's but for the date line. The top's views of the
  shard, written again from the new database in one session a corner,
  equal run 11's byte for byte (LEF, three Liberty views, power, clock
  latency and SDC), so no stage of the top ran again. Only the top's GDS
  was streamed again, with the new shard GDS in it.
- The sign-off runs on the new GDS are in Whole sign-off runs, sections
  1.0 and 2.0.
