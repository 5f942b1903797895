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

Sign-off
--------

``signoff run signoff/mtp_top.toml --record`` on this database in the main
checkout (commit 9e03722, 6 threads) gave::

    PASS  slack        45 of 45 items passed, 252 s
    PASS  drc          3 of 3 items passed, 9027 s
            note: the deck ran on 521 of the die's 2601 windows; --seed draws others
    SIGNOFF OPEN mtp_top (not signed off): 27 passed; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Setup slack is +12.9 ps and hold +3.1 ps over every mode and corner, with
0 router violations, 0 DRC violations, LVS, clocks, levels, goals, bench,
gate-level runs, mutants, coverage and equivalence passing and the lock
compared. Electrical is open on 12 slew pins at SS, 13 at TT and 26 at FF.
The drop check reads 5.98% on VDD and 6.11% on VSS, against 2.85% and
2.79% on run top_n3_eco, because with half the M6 straps each strap near a
partition's strap centre, where the command feeds that partition's current,
carries more of it. The project's check ``scripts/ir_spread.tcl``, with the
current taken along the straps, reads 0.81% and 0.79% on this layout.

The project's scripts on this database with the partition of run port_n4
gave: scan shift through all 136 chains passes; the MBIST netlist run
passes; ``reset_xcheck`` passes; SLVT is 25.3% of the top's 28,166 cells;
the top's floorplan check passes (aspect 9.15, six channels of 10.368 um,
chains 443 to 444 flops). Flat timing, with the ports counted from the
reference register of this sign-off, reads::

    func SS setup  worst slack     -2.0 ps   FAIL
    func SS hold   worst slack      6.3 ps   PASS
    func FF setup  worst slack    208.6 ps   PASS
    func FF hold   worst slack     -8.4 ps   FAIL

The setup miss runs from ``mac_ready[1]`` through the partition's port
buffer, which stands 102 um from the ``out_ready`` pin, to the output clock
gate of ``u_port1``. The hold miss runs from ``fab_data[396]`` into
``u_port1/u_ingress.capture_data_q[140]``. In the partition's FF view that
input's hold value is 121.2 ps, while the same path flat asks for 138.2 ps:
``write_timing_model`` leaves the SDC's timing derates out of the view (a
view written with a late derate of 1.5 came out the same), so the top misses
the 5% on the partition's own clock and data paths.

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

The flat misses need partition views that carry the derates, and the
partition's port buffer at its pin, which the partition's ECO of commit
bb416a5 now does (its repair on run port_n4 moved that one buffer and kept
setup +3.85 ps and hold +4.47 ps); neither has yet gone through the top.

Timed again in the ECO stage's measuring sessions with views written by the
changed ``abstract_port.tcl`` of commit 0a9cbc9, whose input checks carry
the derates, the same database reads setup -2.45 ps at SS from
``mac_ready[1]`` into ``u_port1`` and hold -10.58 ps at FF on 502
endpoints, the worst from ``fab_data[379]`` into ``u_port1``. Flat timing
read -2.0 and -8.4 ps on the same paths, so the top's timing with the new
views and flat timing now agree within about 2 ps. The ``fab_data`` inputs
into ``u_port1`` keep about 167 ps of setup slack, so their hold can be
repaired at the top.
