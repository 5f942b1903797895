.. ===========================================================================
.. port_eco.rst : ECO stage on the routed partition
.. ===========================================================================

==============================================
port_eco: ECO stage on the routed partition
==============================================

Sign-off of run port_s9 left the partition with few misses: setup -46.2 ps
over 186 endpoints at SS, hold -2.6 ps over 9 at FF, 29 slew misses at SS,
19 clock pins over the 60 ps clock slew limit at TT and one port register
54.8 ps from the mean arrival. ``flow/scripts/eco_port.tcl`` repairs them
on the routed database of that run (``make port-eco``), in the flow variant
``eco``, and writes a new routed database, its extraction and its GDS.

The first trial ran ``repair_timing`` on ``6_final.odb`` and crashed in
``grt::GlobalRouter::addDirtyNet``. On a routed block the repair takes its
parasitics from the global router's incremental mode, and the first
resized cell calls the router's database callback on a router that was
never started. The stage now starts incremental global routing from the
guides in the database before any edit, and keeps the extracted
parasitics for the repair itself.

The stage reads the flow's extraction at both corners and then works in
this order:

1. Every clock leaf with a sink above 60 ps at SS is upsized (BUFx12 to
   BUFx16f, then BUFx24). A sink that is still slow, or a port register
   still more than 5% of the period from the mean, moves to a nearer leaf
   of the same gating.
2. Slew misses are sized up, then buffered.
3. Setup is repaired by sizing and VT swap, with buffering only where
   those fail. Hold is repaired with a 3 ps margin.
4. Only resized and new cells are legalized. Every other cell is locked.
5. Wires are removed only from nets whose pins changed or whose cells
   moved, incremental global routing ends, and the detailed router
   completes the existing routing.

Three versions were run. The first upsized only the clock leaves and
left the port skew at 55.4 ps. The third allowed buffering and cloning
in the setup pass and came out worse (-51.1 ps over 37 endpoints),
because a cloned gate's new net carried no parasitics in the session and
then cost 119 ps of wire once routed. The second is the committed stage,
whose figures (func mode, the stage's own timing sessions with one corner
each, equal to sign-off's before the ECO) are listed in the following
table.

==========================================  ====================  ====================
Figure                                      Before (port_s9)      After (port_eco)
==========================================  ====================  ====================
Setup at SS: WNS, TNS, failing endpoints    -46.17 ps, -2.14 ns,  -10.81 ps, -0.10 ns,
                                            186                   21
Hold at FF: WNS, failing endpoints          -2.63 ps, 9           +1.16 ps, 0
Slew pins over 320 ps at SS, TT             29, 2                 3, 0
Clock pin slew at TT: worst, pins over      89.18 ps, 19          61.44 ps, 1
Port register skew at SS                    54.81 ps              43.00 ps
SLVT share                                  11.36%                11.51%
SRAM-pin setup slack at SS                  53.0 ps               46.8 ps
==========================================  ====================  ====================

The ECO swapped the VT of 113 cells in place, resized or moved 46, added
45 (3 slew buffers and 42 hold buffers) and moved 23 clock pins to another
leaf, changing 227 nets. The detailed router rewired 344 of the 69,848
untouched nets and ended with no violation after 6 iterations (3,081 after
the first), in 2,334 s at 4 threads against about 80 min for the full
route.

The 21 endpoints that still fail run from ``in_valid`` to
``u_ingress.word_data_q[*]``, through one net of 53 loads whose farthest
wire costs about 115 ps, which sizing does not recover. The three slew
misses (worst 328.6 ps) and one clock pin at 61.4 ps on a leaf that took
moved pins remain. Sign-off of the database after the ECO is recorded in
the run table.

Sign-off of the database after the ECO (``signoff run
signoff/mtp_port.toml --record``, run port_eco) ends SIGNOFF OPEN with 24
checks passed, drc, lvs, routing, ir (0.39%), gatesim, rtl, equiv and
mutants among them::

    OPEN  slack        52 of 54 items passed   setup/func/SS -10.807 ps, 21 of 21325 endpoints, in_valid to u_ingress.word_data_q[167]
    OPEN  clocks       12 of 15 items passed   slew/func/TT 61.438 ps (at most 60), u_ingress.g_pair[2].data_q[33]
    OPEN  electrical   16 of 19 items passed   slew/func/SS 3 pins over, worst 328.6 ps
    hold at FF +1.16 ps, port skew 43.0 ps, cell area 9,408.9 um2 and macros 5,650.9 um2 (48.4%)

The figures are kept in ``runs/signoff.csv``.
