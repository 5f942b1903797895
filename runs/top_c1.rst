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

Why the inputs need that much
-----------------------------

A probe session on the database before the repair (global route run
again, fast corner alone, the flow's constraints) found 1,519 ``fab_data``
inputs under the 10 ps margin, median -11.7 ps and worst -58.7 ps into
``u_port3``::

    16.4    1.4  468.4 ^ u_ack_fanout.g_queue[1].entry[153]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                 0.0  468.4 v input external delay
           ...        483.5   data arrival time
   17.5   13.5   77.5  345.3 ^ clock_tap_u_port3_1/Y (BUFx12f_ASAP7_75t_L)
         20.3    3.7  390.5 ^ u_port3/clk (mtp_port)
               143.7  542.2   library hold time
                      -58.7   slack (VIOLATED)

The port budgets count from the reference register of the east trunk,
while ``u_port3`` hangs on the west trunk, so the two clock paths share
only the root and each takes its full 5% derate. The partition's derated
view asks for 143.7 ps of hold after its clock pin (131.5 ps without the
derates), and the top reaches ``u_port3/clk`` 78 ps before the reference
register, so the port needs about 59 ps of delay. ``u_port3`` is the worst
because the wire into its first tap alone takes 77.5 ps on these routes.

What follows
------------

The top is not routed from this database. The next attempt must keep the
clock trunk's routes whole while the bands fill: the trunk runs along the
north band, whose rows also take the input port buffers and their delay
buffers, so either the trunk moves out of that band or its nets are routed
and kept before the repair. The delay buffers must be counted with the
step that one buffer gives (about 10 ps at FF), and the partitions' clock
pins balanced on global-route parasitics before the ports are padded.
None of these has been run.
