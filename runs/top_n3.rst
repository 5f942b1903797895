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

Fix for the next run
--------------------

Two changes follow, judged at global route in run top_n4: the repeater
row of a channel span stays at least four rows above the south band, and
after global routing the partitions' taps, the register tap and the relay
taps are balanced again on the routes (``repair_grt_top.tcl``, with the
balance procedures moved into ``clock_top.tcl``).
