.. ===========================================================================
.. shard_02_scan_enable.rst : scan enable chain of repair buffers
.. ===========================================================================

=========================================
Run 02: scan enable buffered as a chain
=========================================

1 Result
========

The first run with flow/sdc/pht_shard.sdc and pht_shard_scan.sdc reached
the end of placement with a worst setup slack of -792.0 ps and a total of
-601.2 ns. Every one of the worst endpoints was a scan enable pin.

::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: u_latch_table.g_entry[4].frame[9]$_DFF_P_
    200.0  200.0 ^ input external delay
     82.7  290.9 ^ input150/Y (BUFx12_ASAP7_75t_R)
    101.7  392.7 ^ place4343/Y (BUFx6f_ASAP7_75t_L)
    ...    (eleven more buffers of fanout 22 to 58)
    125.7 1701.9 ^ place4320/Y (BUFx2_ASAP7_75t_L)
   1704.9   data arrival time
   -792.0   slack (VIOLATED)

With ``scan_en`` and ``test_mode`` held at 0 in the same session, the worst
slack was -89.7 ps, on port paths only.

2 Cause and fix
===============

The flow's constraints leave ``scan_en`` free and give it a fifth of the
core period outside, so its 3,705 loads (scan flops and clock gates) must be
reached within about 700 ps at 1 GHz. ``repair_design`` and the repair
inside timing-driven global placement buffer a net for slew and fanout
only, and they strung the scan enable into a chain of 13 buffers.

The placement stage now removes the buffers below the port buffer of
``scan_en`` and builds a tree (``build_buffer_tree`` in
flow/common/scan.tcl). The loads are split by location into halves until a
group holds at most 24 pins, a ``BUFx4`` is inserted at the centre of each
group, and the groups' buffers are grouped again the same way. In run 03
this removed 83 buffers and inserted 272 in two levels. Run 03 also gave each
scan input port a buffer of its own, as the scan outputs already had.

3 Before and after
==================

The effect of the tree is summarised in the following table.

==========================  ==============  ==============
Item                        Run 02          Run 03
==========================  ==============  ==============
WNS                         -792.0 ps       -75.3 ps
TNS                         -601.2 ns       -7.56 ns
Worst scan enable slack     -792.0 ps       +284.8 ps
Standard cell area          3,436.7 um2     3,455.8 um2
Cells                       25,088          25,273
==========================  ==============  ==============
