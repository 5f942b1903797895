.. ===========================================================================
.. top_c2.rst : top clock balanced on global routes, kit hold buffers
.. ===========================================================================

==================================================================
top_c2: top tree balanced again on global routes, kit hold buffers
==================================================================

Run top_c2 continues the clean ``make signoff`` of run top_c1 in the same
clone, from the top's tree on, with the clock and port hold scripts of
commit f98141c. The partition, its views and the top up to placement are
those of run top_c1.

What top_c1 showed, read again
------------------------------

A probe on the database of top_c1 before its repair (global route run
again, both corners, the flow's constraints) gave the ports' hold and
setup slack by partition. Only the ports of the partitions whose clock pins
came out late missed hold, so the misses came from the trunk's routes, not
from the derates alone::

    fab_data  u_port0  hold min  +22.2 ps   setup min  36.2 ps   clock pin 468.7 ps at SS
    fab_data  u_port2  hold min  -39.4 ps   setup min 103.1 ps   clock pin 539.0 ps
    fab_data  u_port3  hold min  -60.7 ps   setup min 123.6 ps   clock pin 560.9 ps
    fab_data  u_port4  hold min   +1.5 ps   setup min  62.8 ps   clock pin 496.6 ps
    fab_data  u_port5  hold min  -38.5 ps   setup min 101.6 ps   clock pin 537.7 ps

The trunk's nets over the inner partitions had left the north band, where
the outer branches ran straight on M4, and ran on M6 and M7 with detours
(``clock_trunk_wa_1_out``: 159 um of M7 for 94 um along the strip). The
north band then held the port buffers and about 940 BUFx2 hold buffers of
the tree's stage.

Fix
---

Commit f98141c makes three changes, judged at global route:

* The tree is balanced again on global-route parasitics at the start of
  the global-route stage, before any repair, with the procedure that
  balances it after the tree. The delay buffer's step there comes from the
  register chain of the first balance (19.3 ps at SS and 10.7 ps at FF),
  and new buffers are legalised and routed before they are timed.
* The port hold cells are the kit's HB1xp67 to HB4xp67 in RVT. Each is
  measured once at one of the worst ports with 150 ps of setup slack,
  and every port takes the fewest cells that cover its miss while its
  setup keeps 20 ps. All slacks of a round are read before any cell goes
  in.
* The specification's clocking section says where the tree is balanced
  and which cells repair the ports' hold.

Results
-------

After the tree, on placement estimates, the partitions' clock pins lay
within 350.3 to 355.4 ps at SS as in top_c1, and 163 ports took 285 hold
cells in one round (about 940 BUFx2 in four rounds in top_c1)::

    Port hold: HB1xp67_ASAP7_75t_R adds 26.6 ps of hold and takes 29.9 ps of setup
    Port hold: HB4xp67_ASAP7_75t_R adds 68.1 ps of hold and takes 107.8 ps of setup
    Port hold round 1: 163 ports, worst -81.0 ps, 285 delay cells
    Port hold round 2: no port under the 10 ps margin

In global route the trunk's nets kept to the band this time, and the
balance added 11 buffers at partition taps, one at the register tap and
two at the relay tap of ``u_port6``. The clock pins then stayed where the
balance put them through every repair of the stage::

    pin              slow ps     fast ps
    u_port0/clk        479.5       336.9
    u_port3/clk        474.9       323.2
    u_port4/clk        469.7       320.3
    u_port7/clk        485.4       323.1
    corner      mean ps     min ps     max ps registers insertion ps    offset ps
    slow          816.7      805.8      835.3     3546        331.1          6.8
    fast          520.3      500.2      538.7     3546        214.0        -19.8

On the balanced tree 778 ports stood under the 10 ps margin, worst -7.1
ps, and took 774 cells in the first round and 2 in the second. At the
ports the kit's cells measured less on global routes than on placement
estimates (HB1xp67 12.8 ps, HB4xp67 43.0 ps of hold at FF). ``mac_ready[0]``
to ``mac_ready[2]`` and ``mgmt_in_valid`` kept their setup margin instead.
The stage's last repair added 196 hold buffers and left hold at +0.6 ps
(``u_port0/out_ready``, margin 10 ps), and its setup figure, -164.9 ps,
is on ``u_port7/scan_in[13]``, which the flow's constraints time at the
core clock. The stage took 51 minutes, against 3 hours 20 minutes in
top_c1, and the design has 27,488 cells against 31,800.

=============================  ==========  ==========
Global route                   top_c1      top_c2
=============================  ==========  ==========
Clock pins at SS (ps)          467.7-675.5 469.7-485.4
Port hold cells, tree stage    about 940   285
Port hold cells, global route  about 4,100 776
Hold after the stage (ps)      -152.5      +0.6
Cells                          31,800      27,488
Stage time                     3 h 20 min  51 min
=============================  ==========  ==========

Detailed route and final report
-------------------------------

Detailed routing took 1 hour 41 minutes on 12 threads and ended with no
violation (6,470 after the first pass, 755 after the second), 553,703 um of
wire and 266,584 vias. On the extracted parasitics, each corner alone with
the flow's constraints, the clock pins spread more than on the global
routes, and the registers stood earlier against the partitions::

    pin              slow ps     fast ps
    u_port0/clk        433.8       302.8
    u_port6/clk        475.2       319.3
    corner      mean ps     min ps     max ps registers insertion ps    offset ps
    slow          765.6      755.6      793.6     3546        331.1        -22.5
    fast          487.5      479.6      504.5     3546        214.0        -38.3

    slow: setup WNS -136.8 ps, TNS -543.2 ps (scan_in at the core clock)
    fast: hold worst -21.2 ps, TNS -10,876.6 ps

The worst hold path runs from ``fab_data[1662]`` into ``u_port6``, whose
clock pin is the latest (-28.9 ps with both corners loaded). The top's ECO
stage balances the partitions' clock pins on these routes and repairs hold
on the extracted parasitics.

ECO stage
---------

The top's ECO stage of commit dd7b960 stopped in its hold repair on the
extracted parasitics, on RSZ-0060 after 368 buffers, because that repair
may add buffers up to 1% of the instances and 1,322 inputs of ``u_port5``
and ``u_port6`` stood under its 3 ps margin. Commit 5b6379f allows 5% at
the top. Its own timing, each mode and corner alone on the extracted
parasitics, read::

    ECO   106 s  before   setup    -7.41 ps    2 endpoints, hold  -18.33 ps 1095 endpoints, slew 2005 pins
    ECO   139 s  sized    setup    -1.13 ps    1 endpoints, hold  -18.33 ps 1095 endpoints, slew   34 pins
    [INFO RSZ-0032] Inserted 1731 hold buffers.
    ECO   204 s  ports    setup    -1.13 ps    1 endpoints, hold  -10.56 ps    4 endpoints, slew   29 pins

The balance on the routes added one buffer ahead of the tap of ``u_port0``
and none elsewhere. What is left sits on ``mac_ready`` into the partitions'
``out_ready``, which enables the partition's output clock gate. There the
window between setup and hold is too narrow for any delay the kit's
buffers give, since they take about 1.8 ps at SS for each ps at FF::

    ECO   129 s  u_port1 clock 440.7 ps at SS: setup in -1.1 out 189.1, hold in 1.2 out 21.3 ps
    ECO   129 s  u_port2 clock 465.2 ps at SS: setup in 21.5 out 162.8, hold in -10.6 out 45.1 ps
    ECO   201 s  port mac_ready[2] keeps hold -10.6 ps with setup 21.5 ps
    ECO   201 s  port mac_ready[3] keeps hold -4.8 ps with setup 16.1 ps

The stage's detailed route of 1,751 new cells and 4,022 changed nets took
69 minutes and ended with no violation. Extracted again, each mode and
corner alone, the result is worse than before the stage::

    ECO    60 s  func SS  setup  -676.64 ps    6 endpoints TNS  -1439.16 ps, hold    4.07 ps    0 endpoints, slew  92 pins
    ECO    59 s  func FF  setup  -469.54 ps    3 endpoints TNS   -831.38 ps, hold  -22.29 ps  226 endpoints, slew  76 pins
    ECO    69 s  shift FF setup   908.10 ps    0 endpoints TNS      0.00 ps, hold  -22.29 ps  226 endpoints, slew  76 pins

The setup misses are six configuration nets into the relay registers
(``u_mgmt.cfg_addr[5]`` into ``u_relay_port0``, -676.6 ps), and the worst
slew pins are the inputs of channel repeaters (``channel_repeater_13362/A``
2,758.5 ps at SS). The stage moved 186 repeater chains (31 south, 155
north) out of the bands, because before it the repair's fanout buffers of
the global-route stage read over the slew limit at about 2,000 load pins.
The span from ``channel_repeater_13361`` (744.4, 114.2 um) to
``channel_repeater_13362`` (559.1, 113.4 um) runs 186 um over ``u_port3``
but loads its driver with 146 fF, about four times that length of wire,
so the moved chains' spans were routed with long detours. Since commit
10f91dc no channel repeater stands in a band row after placement, so the
chain move should now apply only to a chain that still misses the slew
limit after the sizing step, and its routes must be checked; that change
has not been made. The hold misses at FF are ``mac_ready[2]`` (-22.3 ps)
and ``mac_ready[5]``, then ``fab_data`` inputs at about -8 ps.

This ECO database is not a candidate for sign-off. The best signed top
remains run top_n6_eco.

The window is narrow because of the partition's view. At SS it asks at
``out_ready`` for 112.1 ps of setup and up to 209.1 ps of hold after the
clock pin, 321 ps of the cycle between them, against -98.5 ps and 179.8 ps
(81 ps) at ``in_data[126]``: ``out_ready`` reaches both the output clock
gate's enable, whose clock arrives early in the partition's tree, and
registers at its leaves.

Not yet run
-----------

Sign-off of this top, flat timing on it and ``make handoff``. A finer
shift of each partition's clock in the ECO (removing balance buffers ahead
of a late partition's tap, or a Vt swap of those buffers) would widen
``u_port5`` and ``u_port7`` but not ``u_port1``, whose ``mac_ready`` window
is about 2 ps wide. That one needs delay whose slow-to-fast ratio is
lower than a buffer's, such as wire from a port buffer placed away from
its pin, or the partition's ``out_ready`` hold taken inside the partition
against a lower minimum input delay, which rebuilds the top from its
floorplan.
