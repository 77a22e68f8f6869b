.. ===========================================================================
.. shard_06_one_hot_select.rst : placement run 06 of pht_shard
.. ===========================================================================

==========================================
Run 06: one-hot select and new lane budget
==========================================

Run 05 missed by 69.5 ps, and every violating path was a port path. The
request bus crossed the shard through the hop-count decrement (an XNOR
between two port buffers, 198 to 210 ps against a 150 ps budget), and the
shard's own lane register reached ``rsp_out`` in about 180 ps against the
110 ps that an output delay of 860 ps left.

The two-bit hop count was replaced by a one-hot select that each shard
shifts down by one bit, which is wiring only, so ``bus_in`` reaches
``bus_out`` through buffers alone. The lane budget was shared out again:
220 ps for the own lane (output delay 750 ps), 520 ps input delay on
``rsp_in`` and 300 ps output delay on the passed lanes. The derivation is in
the constraints document, section on port budgets.

======================  ==========  ==========
Figure                  Run 05      Run 06
======================  ==========  ==========
WNS (ps)                -69.5       -20.5
TNS (ns)                -6.88       -0.79
Hold WNS (ps)           10.2        12.5
Standard cells          25,287      25,857
Utilization (%)         49.7        50.0
SLVT share (%)          13.0        10.6
======================  ==========  ==========

The worst functional path left runs from ``bus_in_side[24]`` (the side
kind bit) through the tap decode into the side queue and the stock, 20 ps
over the 360 ps that shard 3's position leaves. The next paths start at
``test_mode``, which the flow leaves free and times against ``ring_clk``
through the ring node's crossing bound; in the func and shift modes of
sign-off it is held by case analysis. The memory read path was not among the
70 worst. No clock tree, routing or fast corner has been run.

Lines from build/pht_shard/5_place_timing.rpt::

    worst slack max -20.5
    worst slack min 12.5
    tns max -791.6
