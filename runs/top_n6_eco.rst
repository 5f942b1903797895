.. ===========================================================================
.. top_n6_eco.rst : top ECO on the routed database of top_n6
.. ===========================================================================

=====================================================
top_n6_eco: top ECO on the routed top_n6
=====================================================

Run top_n6 is the top built by ``make top-final`` on the partition of run
port_n4 with the M6 grid of commit a201550, so it is the database that the
committed scripts make. This run applies the top's ECO stage of commit
2309809 (``flow/scripts/eco_top.tcl`` with ``eco_common.tcl``) to it at 7
threads and signs off the result. The commands were those of ``make
top-eco``, run by hand in the main build folder, because the stamps of the
partition's ECO and of every top stage changed with the shared ECO file
(the partition's ECO repair was rerun up to detailed routing and gave the
figures of run port_n4 exactly).

Cause and fix
-------------

Timed as sign-off times it (each mode and corner in a session of its own),
the routed top_n6 missed setup by 2.2 ps at SS from ``mac_ready[6]`` and
``mac_ready[7]`` and hold by 4.8 ps at FF on 107 endpoints, the worst from
``fab_data`` and ``mac_ready[1]`` into ``u_port1``, with 92 slew misses at
SS and 157 at FF. The tree had balanced the partitions' clock pins within
5 ps on placement estimates, and on the routes they spread from 415 to 461
ps at SS::

    pin              slow ps
    u_port1/clk        456.2
    u_port2/clk        461.3
    u_port6/clk        415.3
    u_port7/clk        416.1

The inputs of each partition have a window of 24 to 30 ps between their
setup and hold slack (``u_port6``: setup -2.2 ps, hold +26.2 ps), so the
early east end took its setup from it. The ECO stage now reads, for each
partition, the worst setup and hold slack into and out of it, and puts
delay buffers ahead of its last clock tap where that raises the smallest
of the four. One buffer moves about 18.9 ps at SS and 10.5 ps at FF, the
mean step of the register tap's routed delay chain. ``u_port6`` and
``u_port7`` took one each. ``mac_ready[1]`` kept -3.1 ps of hold after
``repair_timing``, which puts no buffer between a port and its port
buffer, so the stage adds one ahead of the port buffer where the port's
setup slack allows it (33.1 ps here).

The second version of the band-row chains (commit 6128cf9) was routed here
for the first time: 34 chains (89 repeaters) started 40 um from their band
and 6 scan enable buffers were split.

Results
-------

The ECO session edited 266 cells (95 moved or reshaped, 171 new), routed
482 nets again and ended with 0 router violations after 5,556 s of
detailed routing at 7 threads. The figures are given in the following
table (top_n6 and the ECO both timed by the stage's measuring sessions).

======================================  ==================  ==================
Figure                                  top_n6              top_n6_eco
======================================  ==================  ==================
Setup, func and mbist at SS             -2.17 ps, 2         +12.88 ps
Hold at FF (func, mbist, shift)         -4.76 ps, 107       +3.11 ps
Hold at SS                              +14.6 ps            +17.9 ps (shift +9.7)
Setup, shift at SS                      n/r                 +880.9 ps
Slew misses at SS, FF                   92, 157             12, 26
Partition clock pins at SS              415.3 to 461.3 ps   435.2 to 459.4 ps
Router violations                       0                   0
======================================  ==================  ==================

What stays open
---------------

Eight of the 12 slew misses at SS are ``scan_out`` port buffers in the
south band (up to 464 ps) behind the last repeater of a chain that the
ECO moved 40 um up: the span of about 185 um to the centre's band then
ran 60 to 115 um on M2 and 50 to 75 um on M3. Two more are buffers that
repair placed in the band 170 um from their driver. At FF the rest are the
scan enable pins behind the split buffers, up to 337 ps, whose shared input
net is slow. The stage was changed after this run (commit 5584d98): a band
buffer over the limit, or at the end of a moved chain, with its driver
more than 60 um away, gets a repeater 40 um above its band; its dry run on
top_n6 adds 30 such repeaters. It has not been routed.
