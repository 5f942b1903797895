.. ===========================================================================
.. top_c1.rst : clean make signoff, partition sign-off and top global route
.. ===========================================================================

=====================================================================
top_c1: clean ``make signoff``, partition sign-off and top to global route
=====================================================================

Run top_c1 is ``make signoff`` in a clean clone (``build/`` empty at its
start), resumed from its stamps after each pull, with the last top stages
from commit 10f91dc. It rebuilt the partition through its ECO stage, whose
stage digests and figures up to the ECO equal those of run port_n4, then
the derated partition views of commit 0a9cbc9, the top's synthesis on them,
and the top from its floorplan. The partition's part is called port_c1
below. The top was stopped at the start of detailed routing, because its
global route came out with the clock pins of three partitions up to 230
ps late.

Partition
---------

``signoff run signoff/mtp_port.toml`` on the partition of this run (its
ECO stage of commit bb416a5 moves ``out_ready``'s port buffer beside the
pin) gave::

    figures: ... setup_slack_ns=0.003846 hold_slack_ns=0.004466 ... die_area_um2=28833 cell_area_um2=9702.6 power_mw=112.13
    SIGNOFF PASS mtp_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top floorplan and tree
----------------------

The channel repeaters of commit 10f91dc keep their driver's height on nets
whose far load is a band port buffer. After placement none of the 1,610
repeaters stands in a band row, against 195 of 1,607 in run top_n6. The
tree balanced the partitions' clock pins within 5 ps on placement
estimates (350.3 to 355.4 ps at SS), with setup met and hold +10.0 ps at
FF in the flow's constraints.

Global route
------------

Repair after global routing worked to a fanout limit of 40 (commit
10f91dc) and found 55 fanout and 74 slew violations, for which it
inserted 208 buffers in 118 nets. The port hold buffers then took six
rounds and about two hours::

    Port hold round 1: worst -60.7 ps, 2082 delay buffers
    Port hold round 2: worst -51.2 ps, 1162 delay buffers
    Port hold round 3: worst -51.2 ps, 733 delay buffers
    Port hold round 5: worst -51.2 ps, 11 delay buffers
    Port hold: 99 ports keep their setup margin instead: ack_valid {fab_data[1416]} {fab_data[616]} ...

Run top_n6, on views without the derates, needed 940 such buffers in
three rounds. With the derated views most ``fab_data`` inputs ask for
about 13 ps more hold (``in_data[140]``: 126.6 ps in the FF view, 113.1
ps before), and each BUFx2 adds about 10 ps at FF while the count per
round assumes 25 ps, so about 4,100 buffers went into the north band in
small steps. The design grew from 26,978 to 31,800 cells. The clock
arrivals at the end of the stage, on global-route parasitics, were::

    pin              slow ps     fast ps
    u_port1/clk        467.7       328.5
    u_port2/clk        675.5       502.7
    u_port3/clk        616.4       451.4
    u_port5/clk        537.7       385.6
    setup WNS        -335.8 ps
    setup TNS       -2606.2 ps
    hold worst       -152.5 ps

The cells and nets of the clock path to ``u_port2`` are the same before
and after the repair, and timed on placement parasitics its delay is the
same in both databases, so the 230 ps come from the trunk's global routes.
The trunk runs in the north band (``clock_trunk_w_3`` at y = 165 um),
where the new buffers stand, and the guides of the net from
``clock_trunk_wa_2``, which feeds the taps of ``u_port2`` and ``u_port3``,
grew from 71 to 175 (M7 from 115 to 464 um, M6 from 122 to 177 um) in the
incremental routes of the repair, while its cells and pins stayed where
they were. The worst hold miss that remained before the
last repair, -51.2 ps at ``u_port3/out_ready``, has no room between port
and port buffer, and ``mac_ready[2]`` to ``mac_ready[5]`` kept their
setup margin.

What follows
------------

The top is not routed from this database. The next attempt must keep the
clock trunk's routes whole while the bands fill (routed ahead of the
repair, or kept out of the band that takes the input pads), add the
input hold delay in fewer cells (a step per buffer measured, not assumed),
and put the ``fab_data`` hold in the partition, where its input capture
register has room, if the band cannot take it. None of these has been run.
