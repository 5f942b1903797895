.. ===========================================================================
.. top_f1.rst : top of the flush-close RTL to GDS on the routed partition views
.. ===========================================================================

=============================================================
top_f1: top of the flush-close RTL on the routed partition
=============================================================

Run top_f1 builds the top from synthesis to GDS with ``make top-final`` at
commit e8fca41, 7 threads, in the main build folder, on the views of the
routed partition of run port_f1 before its ECO (``make port-routed``).
The top's own RTL is that of run top_n6 (commit bf6f9c4); the partition
changed at commits 79d0afb and 5b55594. The partition's LEF is the same
file before and after its ECO, since the abstract obstructs each occupied
layer whole, so the top's floorplan holds for the partition after its
ECO, and only the top's ECO stage and sign-off need the final views.

Flow
----

The stages took 24 minutes from synthesis through the tree, 31 minutes of
global routing with its repair, and 97 minutes of detailed routing. The
flow's own figures (flow SDC, in which ``scan_in`` is timed at the core
clock) are given in the following table.

====================================  ==================
Figure                                top_f1
====================================  ==================
Setup WNS after the tree              -2.9 ps
Hold after the tree                   +9.6 ps
Global route overflow                 0 (607,072 um)
Setup WNS at global route             -174.6 ps (scan_in)
Hold at global route                  +6.2 ps
Port hold cells, global route         491, then 353 hold buffers
Detailed route                        0 violations, 556,228 um, 267,612 vias
Setup WNS, routed, SS alone           -177.4 ps (scan_in)
Hold, routed, FF alone                -16.4 ps
Partition clock pins at SS            478.9 to 534.5 ps
====================================  ==================

The routes spread the partitions' clock pins over 56 ps at SS, the west
inner ones late (``u_port2`` 534.5 ps) and the east outer ones early
(``u_port6`` 478.9 ps), against 16 ps at global route.

Timed as sign-off times it, each mode and corner in a session of its own
with the ECO stage's measuring step, on the routed partition views, the
routed top reads::

    ECO    27 s  func SS  setup   -23.21 ps    4 endpoints TNS    -48.97 ps, hold    7.33 ps    0 endpoints, slew 1851 pins
    ECO    30 s  func FF  setup   203.27 ps    0 endpoints TNS      0.00 ps, hold  -19.27 ps  754 endpoints, slew   81 pins

The setup misses run from ``mac_ready[6]`` into ``u_port6/out_ready``. The
slew misses are the loads of channel repeaters (up to 569 ps at their
inputs) and the scan enable pins of the relay and acknowledge registers in
the centre (up to 452 ps), as in run top_c2 before its ECO.

On the views of the partition after its ECO stage (run port_f2, third
pass) the same measuring sessions read::

    ECO    41 s  func SS  setup    -6.51 ps    2 endpoints TNS     -8.80 ps, hold   25.76 ps    0 endpoints, slew 1850 pins
    ECO    38 s  func FF  setup   208.04 ps    0 endpoints TNS      0.00 ps, hold  -15.84 ps  510 endpoints, slew   81 pins
    ECO    42 s  shift SS setup   877.41 ps    0 endpoints TNS      0.00 ps, hold   25.76 ps    0 endpoints, slew 1850 pins

mbist gives the func figures. The setup misses are ``mac_ready[6]`` into
``u_port6/out_ready``; the hold misses are ``fab_data`` inputs and
``mac_ready[0]`` into the partitions. The partition's ECO moved the
``out_ready`` port buffer to its pin, which lowers that pin's hold value
in the FF view from 141.0 to 123.2 ps and raises its setup value at SS
from 84.7 to 107.2 ps (rising edge), so the window of ``mac_ready`` moves
with the views and the top's ECO stage must run on the final ones.

The top's ECO stage was tried on the views of the partition's first ECO
pass, by hand in a flow variant of its own (7 threads), to learn what it
faces. Its repair session estimated setup -6.7 ps and hold -0.6 ps, with
``mac_ready[1]`` and ``mac_ready[3]`` kept at hold +2.9 and -0.6 ps
against setup 15.6 and 7.8 ps, and 885 new cells and 3,382 changed nets.
Its detailed route had 7,642 violations after the first iteration, 75
minutes in, and was stopped so that the partition's sign-off could run.
The stage's own repair session on the views before the partition's ECO,
stopped before routing, estimated setup -6.0 ps and hold -11.5 ps on
``mac_ready[1]`` to ``mac_ready[4]``.

What was not run
----------------

The top's ECO stage on the views of the partition after its ECO stage
(``make top-eco``), the top's sign-off, flat timing, the scan shift, MBIST
and reset runs on the final netlists, and the top's SLVT share.
