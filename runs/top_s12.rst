.. ===========================================================================
.. top_s12.rst : channel repeaters kept out of repair
.. ===========================================================================

=============================================
top_s12: channel repeaters kept out of repair
=============================================

This run follows run top_s11 with the fixes that its path reports called
for. The nets between the channel repeaters, and from the last repeater to
the side-edge register, are marked do-not-touch after ``buffers_top.tcl``
has inserted every repeater, and the repeaters are ``BUFx16f``. Clock nets
were held on M6 and M7 in global routing. The side-edge taps were to match
the slow corner only.

Two first attempts stopped in placement repair, because an instance that
is marked do-not-touch refuses a buffer ahead of it::

    [ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before load for load pin 'side_repeater_15883/A'
    [ERROR RSZ-3006] Failed to insert buffer before loads for net _07954_

Only the nets are marked now, and only after the last insertion.

The side-edge taps ended early by 93 ps at SS, worse than the 76 ps of run
top_s11. The single delay buffer that measured the step drove the tap's
input, which loads it more than one buffer of the chain loads the next,
so the count came out five short. ``balance_top.tcl`` now adds buffers in
rounds and measures again after each; on the placement of this run that
gives 18 buffers and -6.9 ps at SS and -40.3 ps at FF (run top_s13, tree
stage only).

Global routing ended without overflow with 793,780 um of wire. Timed on
its routes in the func mode at SS (``report_place_top.tcl``):

==================================  ==============  ==============  ==============
Global route, func, SS              top_s10         top_s11         top_s12
==================================  ==============  ==============  ==============
WNS                                 -380.4 ps       -434.0 ps       -580.8 ps
TNS                                 -101.6 ns       -27.5 ns        -32.1 ns
Failing endpoints                   1,842           437             293
Partition clock pins, SS            517 to 604 ps   581 to 750 ps   473 to 662 ps
==================================  ==============  ==============  ==============

The five worst paths are scan connections in the func mode, which the
column stitching of ``scan_top.tcl`` now draws between registers in
different channels::

    -580.8 ps  u_mgmt.cfg_rdata_q[16]/QN -> u_mgmt.cfg_rdata_q[48]/SI
    -511.2 ps  u_mgmt.cfg_rdata_q[206]/QN -> u_mgmt.cfg_rdata_q[238]/SI
    -391.2 ps  u_mbist_ctrl.element[0]/QN -> u_mbist_ctrl.port_bist_op[0]/D

The stitching now takes the registers beside one partition, and the
centre's, as groups, and a chain crosses between groups once.

Holding the clock nets on M6 and M7 did not narrow the spread of the
partitions' clock pins, and the west arm's wires read about twice the
delay of the east arm's (for example 62.4 ps against 26.5 ps from the
second to the third trunk buffer), although the arms are symmetric. The
cause is not found. The setting is back at M4 to M7.

Runs top_s13 and top_s14
------------------------

Run top_s13 took the placement of this run and built the tree again with
the side-edge taps balanced in rounds (18 buffers each, -6.9 ps at SS and
-40.3 ps at FF). Run top_s14 started again from the floorplan with the
clock nets back on M4 to M7 and the scan chains stitched group by group.
At global route, func mode, SS:

==================================  ==============  ==============
Global route, func, SS              top_s13         top_s14
==================================  ==============  ==============
WNS                                 -756.9 ps       -513.7 ps
TNS                                 -38.8 ns        -41.9 ns
Failing endpoints                   408             320
Partition clock pins, SS            480 to 591 ps   488 to 546 ps
==================================  ==============  ==============

The partitions' clock pins lie within 58 ps in run top_s14, against 87 ps
in run top_s10 and 189 ps in run top_s12. The worst paths are still scan
connections, now between neighbours beside one partition::

    -513.7 ps  u_mgmt.cfg_rdata_q[234]/QN -> u_mgmt.cfg_rdata_q[235]/SI
    -471.7 ps  u_mbist_ctrl.state[1]/QN -> u_mbist_ctrl.port_bist_bg[15]/D
    -354.0 ps  u_mgmt.cfg_wdata[244]/QN -> u_port7/cfg_wdata[20]

The register beside the partition drives its far net through the channel
repeaters, and the first repeater took every load of that net, the
neighbour's scan input beside the register among them, so the scan
connection runs out to the next channel and back. The repeater now takes
only the loads beyond it (run top_s15). The broadcast paths from the
MBIST controller and the side-edge pins whose register was not moved
remain.

Run top_s15
-----------

Run top_s15 takes the global placement of run top_s14 and the repeaters
that take only the loads beyond them. Global routing ends without overflow
(979,626 gcell resources in use, 8.8%), and the partitions' clock pins lie
within 42 ps (484 to 526 ps at SS). Timed on its routes, func mode, SS::

    WNS -415.0 ps   TNS -20.0 ns   187 failing endpoints
    -415.0 ps  u_mbist_ctrl.element[0]/QN -> u_mbist_ctrl.port_bist_op[0]/D
    -382.5 ps  u_reset_sync.ack_rst_n/QN -> u_ack_fanout.g_queue[7].out_valid_q/D
    -256.9 ps  u_mgmt.cfg_addr[88]/QN -> u_port7/cfg_addr[4]

No scan connection is among the worst 25 paths any more. What remains is
the MBIST broadcast and the acknowledge queue heads, paths of one cycle
from the centre's logic to a register beside an outer partition, and a few
configuration address bits of ``u_port7`` whose register was not moved
(it fails the one-pin test of ``edge_top.tcl``).
