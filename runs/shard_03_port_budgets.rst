.. ===========================================================================
.. shard_03_port_budgets.rst : placed shard, long paths at the ports
.. ===========================================================================

=============================================
Run 03: placed shard, long paths at the ports
=============================================

1 Result
========

The shard was placed with the scan enable tree and buffered scan inputs.
``check_placement`` found no violation, and scripts/check_floorplan.tcl
passed every item. The placement report gave the following figures.

::

  worst slack max -75.3
  worst slack min 11.8
  tns max -7559.3
  standard cells                    25273
  SLVT                               4091    16.2 %
  utilization                        49.7 %

Every violating endpoint is on a port path. The worst register-to-register
path, from a table memory's read data through the compare to
``u_read.result_previous``, has 95.5 ps of slack with the memories derated by
10%. The scan enable keeps 284.8 ps and ``test_mode`` 112.2 ps.

2 Long paths
============

The violating paths, grouped by start and end, are listed in the following
table. The budget is what the port delays leave of the 1,000 ps period after
30 ps of uncertainty, and the path is the budget less the worst slack, so it
includes the setup time of a capturing flop.

===========================================  ======  =====  ======  =========
From, to                                     Budget  Path   Worst   Endpoints
                                             (ps)    (ps)   (ps)
===========================================  ======  =====  ======  =========
``u_update.lane`` to ``rsp_out`` lane 0      110     185    -75.3   81
``bus_in_side`` to ``u_stock``               360     435    -74.5   55
``bus_in_side`` to ``bus_out_side``          150     210    -60.0   4
``bus_in_side`` to ``u_side_queue``          360     417    -56.5   105
``bus_in_req`` to ``bus_out_req``            150     192    -42.2   2
``bus_in_req`` to ``u_input_queue``          360     380    -19.7   9
===========================================  ======  =====  ======  =========

The own lane leaves the shard straight from ``u_update.lane``. Its
``SDFHx1`` takes 114 ps from clock to QN with a fanout of two, and the
inverter and port buffer add 71 ps, against 110 ps that an output delay of
860 ps leaves. The request bus feedthroughs pass two buffers, the hop
decrement (an ``XNOR2x2`` of 67 to 91 ps) and the output buffer, against
150 ps between input delays of 610 ps and output delays of 210 ps. The side
field reaches the stock and the side queue through eight to nine gates of
hop and kind decode and the count update (``INV``, three ``OR3``, ``AO21``,
``XNOR2``, ``AND2``) after an input delay of 610 ps.

3 Notes
=======

No timing repair runs before the clock tree, so the figures show the
netlist as synthesised and buffered. The port budgets leave little room for
sizing: the own lane needs 75 ps less logic or delay outside, and the side
field decode 75 ps less. Registering the hop decrement or the side decode
inside the shard would change the pipeline of the interface specification,
so the budgets and the tap logic are left to their owners.
