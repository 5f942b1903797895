.. ===========================================================================
.. top_t1.rst : top with the relay stage on the 9:1 strip
.. ===========================================================================

=================================================
top_t1: top with the relay stage on the 9:1 strip
=================================================

This run took the top with the relay registers of commit cd5746c through
global routing on the 1,522.368 x 166.320 um strip. The partition views
were written from the tree stage of run port_n2 (the partition before the
scheduler change, whose ports are the same), so the figures are estimates
that rest on an unrouted partition.

The flow now places the 480 relay registers in the second channel from the
centre on each side (``edge_top.tcl``), repeats every net in each channel
between its driver and a load beyond it (``buffers_top.tcl``, 1,599
repeaters on 21,024 nets) and repairs hold at the ports with delay buffers
in the bands (``pad_port_hold``).

Three faults were found and fixed on the way, each in a restart of the
placement stage:

- ``insert_buffer`` found no load pin on 446 nets, among them every
  acknowledge net, because the relay registers' names hold ``$`` and
  escaped brackets that ``get_pins`` does not match::

      [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified

  The scripts now pass the pins as objects (``sta::find_pin``).
- After the tree, setup read -483 ps into the SE pins of the relay
  registers of ``u_port6``. The net from the last repeater to the 240 relay
  registers had been kept from repair and took 603 ps::

      123.74 1097.08 v channel_repeater_13832/Y (BUFx24_ASAP7_75t_SL)
      603.28 1700.36 v u_relay_port6.partition_cfg_addr[0]$_DFF_P_/SE

  Only a net that joins two repeaters and nothing else is kept now (384
  spans). The tree stage then met setup and hold in the flow's two corners.
- At global route the flow's own constraints still read -435.5 ps and a TNS
  of -274.6 ns, all from ``scan_en`` into the SE pins of the top's scan
  flops, timed at 941 ps. ``scan_en`` is held by case analysis in every
  sign-off mode, so the flow constraints now leave its setup untimed, as the
  partition's do.

Timed on its routes in the func mode at SS (``report_place_top.tcl``), the
run compares with the last global route of the first strip as follows.

==================================  ==============  ==============
Global route, func, SS              top_s15         top_t1
==================================  ==============  ==============
WNS                                 -415.0 ps       -63.1 ps
TNS                                 -20.0 ns        -2.04 ns
Failing endpoints                   187             75
Partition clock pins, SS            within 42 ps    427.7 to 477.7 ps
Overflow                            0               0
Wire                                n/r             607,202 um
==================================  ==============  ==============

No side-edge path is among the failing ones. The worst are ``ack_valid``
and ``mgmt_in_valid`` into the enables of the acknowledge queues and the
management skid buffer (-63.1 to -47.8 ps), which lost their setup margin
to the input port's fanout, and the management decoder's answer mux
(-49.1 ps). The flow did not repair setup at global route, because that
pass had run for hours on the side-edge nets of the first strip. It now
does, bounded as after the tree.

``u_port4``'s clock pin is 30 ps later than the other partitions', because
the register tap hangs on the node that feeds it. The registers' mean
arrival lies 38 ps after the partitions' pins plus their insertion delay
at SS. Both are judged again on the routed top.
