.. ===========================================================================
.. shard_13_rebuild.rst : pht_shard run 13, rebuild and slew stage
.. ===========================================================================

=====================================================================
pht_shard run 13: rebuilt from an empty build folder, one slew buffer
=====================================================================

Run 13 is ``make views`` on 12 threads from an empty build folder, on a
new machine of the same kind, on commit ``44c1ba9``, followed by ``make
final-shard`` on 12 threads once the slew stage below was added. Timing
is the flow's own report in its own mode, setup at the slow corner and hold
at the fast one.

1 Rebuild
=========

The build folder that held shard run 12 and top run O was lost with the
machine, so both levels were built again from the committed files.
Sign-off counts 25,361 synthesised cells, as for run 11, and the top's
synthesis gave 33,516 cells, as before. Placement came out different
(26,670 cells against 26,731), so the rebuild is a new run and not a copy
of run 12. Whether the synthesised netlist equals run 11's byte for byte
was not checked, since run 11's is gone. The stage figures are given in the
following table, beside run 11's. Cells exclude the 2,652 taps and, after
routing, the fillers.

==========================  ============  ============  ============  ============  ============  ============
Figure                      Placement     Tree          Global        Routed        Swapped       Final
                                                        route         (extracted)                 (slew stage)
==========================  ============  ============  ============  ============  ============  ============
Setup WNS (ps), run 13      -57.0         +10.1         +1.3          -28.9         +5.2          +2.5
Setup WNS (ps), run 11      -47.9         +10.1         +0.7          -6.4          +5.5          +5.4
Setup TNS (ps), run 13      -3,630        0             0             -283.4        0             0
Hold WNS (ps), run 13       +10.8         +14.1         +15.0         +9.5          +9.5          +6.5
Overflow                    \-            \-            0             \-            \-            \-
Router violations           \-            \-            \-            0             0             0
Standard cells              26,670        30,385        31,627        \-            \-            \-
SLVT share (%)              10.6          10.2          14.1          \-            \-            \-
Utilization (%)             49.4          51.3          52.2          \-            \-            \-
==========================  ============  ============  ============  ============  ============  ============

The tree stage inserted 1,238 hold buffers (1,010 in run 11), and the swap
stage changed 21 cells to SLVT. Detailed routing took 79 minutes (13.9
hours of CPU, 17.2 GB at its peak), against 32 minutes for run 11, and the
clock sink stage, which routes the whole shard again, 45 minutes for three
sinks at 52.8 to 60.1 ps of typical clock slew. The memory via stage
replaced 4,914 vias and removed 36, as in run 12.

2 Slew on one select net
========================

The final stage of the first pass reported 25 data pins over the slow
corner's 320 ps slew limit, and the first ``signoff run
signoff/pht_shard.toml -j 3 --record`` on it failed electrical, with
setup and hold passed in every mode and corner (slack, 54 of 54)::

   fail slew/func/SS: 19 pins over; worst place4215/A 0.3364 ns (at most 0.32), _35435_/B 0.3361 ns (at most 0.32)
   fail slew/func/FF: 25 pins over; worst place4215/A 0.3487 ns (at most 0.32), _35435_/B 0.3483 ns (at most 0.32)

That run was stopped after 18 checks, once its result was known, so that
the final stage could be run again. Every pin over the limit lies on one
net (net4204), which a BUFx10 at (88.5, 50.2) um drives to 68 AND gate
inputs. Global route estimated it inside the limit (no slew violation at
that stage). The 25 pins over the limit form the net's far cluster, 25 to
30 um from the driver at x = 59.7 to 64.6 um. An SLVT driver, tried in a
scratch session, took only 2 ps off, since the wire's RC sets the slew.

A stage on the routed database (``make slew-shard``, flow/pht_shard/
slew_eco.tcl and slew_eco_apply.tcl) now finds the data loads over 300 ps
at the slow corner on a fresh extraction, and gives each net with such
loads one BUFx4 at their centre, driving them. Only the new buffer may
move in legalisation, the changed net is routed again, and detailed
routing ends with no violation. In run 13 it found 28 loads on net4204
and placed one buffer with no displacement. Detailed routing of the stage
took 50 minutes, with the top's flow running beside it, since the router
passes over the whole shard.

3 Results
=========

After the slew stage, the final stage reports setup +2.5 ps, hold +6.5 ps
and no slew violation. ``signoff run signoff/pht_shard.toml -j 10
--record`` on it ended in SIGNOFF PASS (27 checks), with setup +5.55 ps,
hold +6.5 ps and electrical 19 of 19 (Whole sign-off runs, section 1.0.1). The stage looks at the slow corner, while the
command read the worst slews at the fast one (0.349 ns for 0.336 ns at
the slow corner), so a load between about 300 and 310 ps at the slow
corner could still be over 320 ps at the fast one; the final stage's own
report reads both corners and showed none.

The routed picture (runs/pht_shard_route.png) is now made by ``make
picture-shard-route`` from run 13's final database.
