.. ===========================================================================
.. top_n3.rst : top with registered input streams, rebalanced trunk
.. ===========================================================================

=====================================================
top_n3: top with registered input streams, rebalanced
=====================================================

This run built the top of commit bf6f9c4, whose management and
acknowledge streams end at a register (design review U8), with ``make
top-final`` from synthesis, on the final views of partition run port_n3.
Its global route carries the band setting of ``fastroute_top.tcl``, which
closes M2 and M4 in the bands over the partitions. A probe before it,
run top_n2, took the RTL of commit 1b6eafc with the same flow to global
route only.

Cause and fix
-------------

Run top_n1 had three faults. Its trunk was balanced on the partition's
views after the partition's tree, 119 ps short of the final insertion
delay, so its registers were 137 ps early. Its worst setup paths at
global route ran from ``mgmt_in_valid`` and ``ack_valid`` through about
130 write enables, while the 470 ps budget counts from the registers' late
mean arrival and the capturing flop takes its early clock. And 68 of its
channel repeater spans ran on M2 in the south band, where a 190 um span
reached 641 ps of slew.

This run balances on the final views, and its registers come out 1.4 ps
late at SS against the partitions, 29 ps early at FF. The acknowledge fan-out now registers
``ack_data`` in every cycle with no enable and the management decoder
registers each word at the pins, so both input streams end at a register.
The bands lose their horizontal layers over the partitions.

Results at global route
-----------------------

The figures are given in the following table (func at SS on global-route
parasitics, from ``report_place_top.tcl`` and a slew report on the same
database; clock arrivals from the flow's own report).

======================================  ==================  ==================  ==================
Figure                                  top_n1              top_n2 (probe)      top_n3
======================================  ==================  ==================  ==================
RTL                                     1b6eafc             1b6eafc             bf6f9c4
Func SS WNS                             -71.4 ps            n/r                 -12.0 ps
Func SS TNS, failing endpoints          -2.87 ns, 76        n/r                 -25.7 ps, 4
Flow SDC SS WNS after repair            n/r                 -134.3 ps           -58.8 ps (scan)
Overflow                                0                   0                   0
Slew misses, func SS                    n/r                 n/r                 47, worst 571.8 ps
Partition clock pins, SS                409 to 464 ps       433 to 463 ps       428 to 479 ps
Registers against partitions, SS        n/r (early views)   +5.0 ps             +1.4 ps
======================================  ==================  ==================  ==================

The input streams no longer limit the top. The four endpoints that miss
are ``mac_ready[5]``, ``[6]`` and ``[7]`` into the east partitions'
``out_ready`` and one ``fab_data`` bit::

    1    -12.0 ps  mac_ready[7] -> u_port7/out_ready
    2     -9.1 ps  mac_ready[6] -> u_port6/out_ready
    7      3.3 ps  ack_valid -> u_ack_fanout.ack_ready$_SDFF_PN0_/D
   10     10.5 ps  mgmt_in_valid -> u_mgmt.mgmt_in_ready$_SDFF_PN0_/D

The path from ``mac_ready[7]`` is a port buffer and the partition pin
(22 ps). Its capture clock reaches ``u_port7/clk`` at 427.5 ps against
471 to 479 ps at the west partitions. The tree balanced the partitions'
clock pins within 5 ps on M6 and M7 estimates (350 to 355 ps), and the
global routes added 75 to 125 ps, less on the east arm. Run top_n1 showed
the same spread (409 to 464 ps, ``u_port6`` and ``u_port7`` earliest).

The slew misses moved out of the band's M2 but not all of them: 45 of the
47 pins sit at the ends of spans whose repeaters stand in the south band
rows of the channels (y below 3 um), because their far load is a
``scan_out`` port on the die's south edge. The flow SDC's worst paths are
scan paths to ``u_port7/scan_in``, which the func constraints do not time.

Routed and signed off
---------------------

Detailed routing took 1 hour 40 minutes at 8 threads and ended with no
violation (6,873 after the first pass, 667 after the second). The GDS
merge took the partition of run port_n4. On the extracted routes the
partitions' clock pins lie from 410.5 ps (``u_port7``) to 450.7 ps
(``u_port2``) at SS, and the registers come out 9.9 ps early at SS and
32.8 ps early at FF against the partitions.

``signoff run signoff/mtp_top.toml -j 8 --record`` (RTL bf6f9c4, bench
485250e, partition signed off in run port_n4) reported::

    OPEN  slack        40 of 45 items passed, 292 s
        fail setup/func/SS: -0.008382 ns (at least 0), fab_data[910] to u_port3/in_data[142]; 3 of 9835 endpoints miss, by 0.01842 ns in all
        fail hold/func/FF: -0.003171 ns (at least 0), fab_data[1535] to u_port5/in_data[255]; 2 of 9834 endpoints miss, by 0.004494 ns in all
    OPEN  electrical   10 of 19 items passed, 291 s
        fail slew/func/SS: 63 pins over; worst channel_repeater_13854/A 0.5121 ns (at most 0.32)
    FAIL  ir           0 of 2 items passed, 1194 s
        fail drop/VDD: 2.8521 % (at most 2.4), 20 mV at u_port7 (1433.73, 83.16)
        fail drop/VSS: 2.7906 % (at most 2.4), 19.5 mV at u_port1 (277.2, 83.16)

Every other check passed, drc (521 of the die's 2,601 windows), lvs,
levels (the partition's PASS of run port_n4), goals, clocks, bench,
gatesim, coverage, mutants, equiv and rtl among them. The run took 1 hour
54 minutes and ended::

    SIGNOFF FAIL mtp_top (not signed off): 26 passed; failed: ir; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Ir reads as failed, not open, because its pending row was written during
the run.

The setup misses are stream bits that cross three port hold buffers in
the band. Setup across the side edge, which failed by 303.6 ps in the
first strip, passes. The IR drop is new: the first strip, 144.7 um tall,
drew 2.29%, and the worst points now lie at mid-height inside the outer
partitions. The slew misses are the south-band spans of the table above.

The own scripts on this run's data: ``scripts/scan_shift`` shifts through
all 16 chains of the partition and all 136 chains of the assembled design
(the top's 3,546 flops on 8 chains of 443 or 444); ``scripts/mbist_netlist``
passes on the sign-off netlists with no fault, with all 128 macros stuck
and with ``u_port5 u_ring2`` alone, each reported by partition and macro,
in 10,516 cycles; ``scripts/reset_xcheck`` passes (every control output known in all
200 cycles after reset); ``scripts/flat_timing.tcl`` passes setup at SS in
every mode (func +3.9 ps) and misses hold at SS by 11.9 ps, from
``mac_ready[5]`` into ``u_port5/u_egress.taken_q``, whose clock leaf
(a leaf split off by the partition's ECO stage) the flat analysis times
later than the mean arrival.

Attempts after this run
-----------------------

Run top_n4 took the same RTL and the partition views of run port_n4 with
two changes meant for the slew and the clock spread: the repeater row of
a channel span held at least four rows above the south band (and in a
first attempt also five rows below the north band), and the partitions'
taps, the register tap and the relay taps balanced again on the global
routes in ``repair_grt_top.tcl``. Its tree stage balanced as before
(registers +1.1 ps at SS, -25.2 ps at FF). Global routing failed in all
three attempts at the flow's incremental route after power recovery,
because the main route, which allows congestion, left M6 overflowing::

    [ERROR GRT-0116] Global routing finished with congestion.

The first two attempts left 6 gcells overflowing by one track, in the
top rows of M6 and at y = 53 um; the third, with M4 left open in the north
band, left 18. Run top_n3 ended its route with none. The changes were
therefore not kept in the flow; the route-stage balance never ran. M6 is
the only horizontal layer over the partitions, and its power straps take
about an eighth of its tracks, so the next attempt must free M6 before
the repeater rows are moved.
