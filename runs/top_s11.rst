.. ===========================================================================
.. top_s11.rst : side-edge registers with clock taps of their own
.. ===========================================================================

=====================================================
top_s11: side-edge registers with clock taps of their own
=====================================================

Run top_s10 misses setup by up to 380 ps at global route on the side-edge
pins of the outer partitions (design review U1), and trial top_edge_1
showed that moving their registers beside the partitions fails while those
registers share the centre's clock tree. This run takes the synthesized
netlist of run top_s10 and the partition's views after its ECO stage
(run port_eco), and changes the flow in three places:

- ``edge_top.tcl`` moves each register that alone drives or samples a
  side-edge pin (and the inverter after its QN, where there is one) beside
  its partition's side edge after global placement.
- ``trunk_top.tcl`` hangs those registers of each outer partition on a net
  of their own, ``clock_edge_u_portN``, fed ahead of the partition's clock
  tap. The tree builder buffers it like ``clock_registers``, and
  ``balance_top.tcl`` delays it by the partition's insertion delay.
- ``buffers_top.tcl`` puts the channel repeaters (now ``BUFx6f``) on the
  register's far net and adds one just inside the centre region.

The flow placed 398 registers (49 or 50 per outer partition) and inserted
1,293 channel repeaters. The balance read, at placement parasitics::

    Clock balance: delay buffer step slow 20.6, fast 9.8 ps
    Clock balance: 49 side-edge registers of u_port0 before slow -328.0, fast -220.1 ps, 14 delay buffers, after slow -76.5, fast -79.3 ps
    Clock balance: 97 delay buffers, registers against partitions after slow 7.0, fast -30.4 ps

Global routing ended without overflow. In a timing session of its own on
the global-route database (func SDC, SS, global-route parasitics,
``report_place_top.tcl``) the two runs compare as follows.

==================================  ==============  ==============
Global route, func, SS              top_s10         top_s11
==================================  ==============  ==============
WNS                                 -380.4 ps       -434.0 ps
TNS                                 -101.6 ns       -27.5 ns
Failing endpoints                   1,842           437
Side-edge pins of partitions        285, -380.4     42, -308.1
Stream pins and ports               1,468, -251.5   223, -197.2
Partition clock pins                517 to 604 ps   581 to 750 ps
==================================  ==============  ==============

The side-edge class shrank from 285 to 42 endpoints and the total
negative slack to a quarter, but the worst slack moved to the paths from
the centre to the moved registers, for example::

    -434.0 ps  u_reset_sync.ack_rst_n/QN -> u_ack_fanout.g_queue[7].out_valid_q/D
    -417.5 ps  u_mbist_ctrl.element[0]/QN -> u_mbist_ctrl.port_bist_op[14]/D
    -412.4 ps  u_mgmt.cfg_rdata_q[3]/QN -> u_mgmt.cfg_rdata_q[35]/SI

The second path, read in full, has three causes. Repair removed the
channel repeaters and buffered the net again with 10 ``BUFx12f`` that the
relocation then stacked two or three at a time at the channel edges, so
the 750 um from the centre took 824 ps. The moved register is clocked
117 ps before its partition's registers at global route (76.5 ps from the
corner compromise of the delay buffers, whose delay falls more from slow
to fast than the partition's insertion does, and the rest from the trunk),
and the trunk spreads the partitions' clock pins over 170 ps once routed
on M4 to M7. The third path is a scan connection, which the column
stitching now draws between registers in different channels.

The next run keeps the repeaters and their nets out of repair, uses
``BUFx16f`` for them, matches the side-edge taps at the slow corner, and
holds clock nets on M6 and M7 in global routing. The scan stitching across
channels stays open.
