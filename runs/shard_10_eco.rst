.. ===========================================================================
.. shard_10_eco.rst : pht_shard run 10, margins and threshold swaps
.. ===========================================================================

=================================================
pht_shard run 10: repair margins and swap stage
=================================================

Run 10 is one pass of ``make final-shard`` on 8 threads from synthesis, on
the commit that follows the sign-off run of run 09. Timing is the flow's own
report in its own mode, setup at the slow corner and hold at the fast one.

1 Cause
=======

Run 09 met setup at global route by 9.6 ps and missed it by 14.2 ps once
routed and extracted, and one pin sat at 0.320 ns of slew against the
0.32 ns limit. Its repair worked to no slew margin and to the global
router's estimate. Three changes followed:

- ``repair_design`` works to 10% slew and capacitance margins at every
  stage.
- Global route repairs to a 30 ps setup margin, for the 24 ps that run 09
  lost between the estimate and extraction.
- A stage on the routed database (``8_eco.odb``) repairs setup on its own
  extraction by threshold-voltage swaps only, to a 5 ps margin.

2 Swap stage
============

The first form of the stage also sized cells and added buffers, then
legalised the changed cells and rerouted their nets. On run 10 it changed
18 cells and 31 nets. Detailed routing of them from the full set of guides
then reported 643,803 violations within its first pass, and was stopped.
ASAP7's threshold variants of a cell differ only in their implant layers,
so a swap moves no cell and no pin. The resizer still drops the wires of
every net that it tries a move on, so one session finds the swaps on the
extraction and writes them out, and a second applies them to the routed
database and checks that every net is still routed. Its report reads:

.. code-block:: text

   before   setup    -18.0 ps  tns     -69.6 ps  hold      8.0 ps  slew violations 0
   after    setup      6.6 ps  tns       0.0 ps  hold      8.0 ps  slew violations 0
   swapped cells 17

3 Figures
=========

The figures of the stages are given in the following table. Cells exclude
the 2,580 taps and, after routing, the fillers.

==========================  ==========  ==========  ==========  ==========  ==========
Figure                      Placement   Tree        Global      Routed      Swapped
                                                    route       extracted   final
==========================  ==========  ==========  ==========  ==========  ==========
Setup WNS (ps)              -49.7       +8.6        +1.8        -18.0       +6.6
Setup TNS (ps)              -3,346      0           0           -69.6       0
Hold WNS (ps)               +11.8       +13.5       +14.9       +8.0        +8.0
Overflow                    \-          \-          0           \-          \-
Router violations           \-          \-          \-          0           0
Standard cells              26,592      30,274      30,919      \-          \-
SLVT share (%)              10.6        10.0        13.1        \-          \-
Utilization (%)             50.8        52.7        53.4        \-          \-
==========================  ==========  ==========  ==========  ==========  ==========

Global route reached +1.8 ps against its 30 ps margin, and extraction took
20 ps off it, close to run 09's loss. Detailed routing took 103 minutes
(12.7 hours of CPU, 14.8 GB at its peak) for five passes, against 41.5
minutes in run 09, while a top run and a testbench run shared the machine.
Its first pass left 12,943 violations and its last none.

The clock tree stage still inserted 1,050 hold buffers. 2,072 of the pins
that hold buffers drive are scan inputs, so they mend the shift paths
between neighbouring flops. The comment in ``pht_shard_scan.sdc`` that
credited the cross-clock hold exception of the test controls with about a
thousand buffers was wrong and is corrected.

That exception matched no path in any sign-off mode, so the early check of
continuous integration failed on it (``exceptions``). It is now set in the
flow's own mode only, where it applies as before. Run 10 was built with
the earlier form, which the flow read in the same way.

The sign-off run of this database is recorded in runs/signoff.rst.
