.. ===========================================================================
.. shard_01_port_edit_crash.rst : placement crash after scan port edits
.. ===========================================================================

==================================================
Run 01: placement crash after the scan port edits
==================================================

1 Result
========

The placement stage stopped with a segmentation fault in the first
``repair_design`` after the chains were stitched. Global placement had
finished at an overflow of 0.099. The run used provisional constraints,
written for flow development before flow/sdc/ existed, so it gives no timing
figure.

::

    0 |     +0.0% |       0 |       0 |             0 |     25062
  Signal 11 received
   2# sta::dbNetwork::net(sta::Term const*) const
   3# sta::dbNetwork::findFlatDbNet(sta::Pin const*) const
   4# rsz::RepairDesign::repairDriver(sta::Vertex*, ...)

2 Cause and fix
===============

The stitching freed each ``scan_out`` port from the tie cell that the RTL
drives it with. It disconnected the port, destroyed the tie and buffers left
without a load, and connected the port to a new net, all in the database
while the timer was loaded. The timer then looked up the net of a port pin
that no longer had one. The same code had run once without a crash on an
earlier netlist, where the tie still had other loads and was not destroyed.

The port edits moved to the scan stage (``prepare_scan_ports`` in
flow/common/scan.tcl), which runs before any timing. There each
``scan_out`` port gets its own net and a ``BUFx2`` (``scan_out_buffer_N``)
whose input is left open. The stitching after global placement now only
connects input pins, the scan inputs and those buffer inputs. The next run
(02) passed the stage.

3 Before and after
==================

The effect of the fix is summarised in the following table.

================================  ===============  ===============
Item                              Run 01           Run 02
================================  ===============  ===============
Port edits                        placement stage  scan stage
repair_design after stitching     crashed          passed
check_placement                   not reached      no violations
================================  ===============  ===============
