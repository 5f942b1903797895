.. ===========================================================================
.. top_n5.rst : top rebuilt on the partition's final views of port_n4
.. ===========================================================================

=====================================================
top_n5: top rebuilt on the final views of port_n4
=====================================================

Run top_n3 was built on the final views of partition run port_n3, and the
partition's ECO stage changed after it (run port_n4), so ``make`` rebuilds
the top from its floorplan stage. This run is that rebuild, with ``make
top-final NUM_CORES=8`` at commit 11de8f8, the partition of run port_n4 and
no other change. It shows whether the committed flow reaches the routed top
on the partition that sign-off judged.

Global route
------------

The first attempt stopped in the flow's global route stage, as the three
attempts of run top_n4 had, although this run carries none of their
changes. The main route ends with overflow left after its 30 rounds, which
``-allow_congestion`` accepts, and the flow's incremental route after power
recovery then stops on it::

    M6             2801177        505107           18.03%             1 /  0 /  4
    [WARNING GRT-0115] Global routing finished with congestion.
    global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
    [ERROR GRT-0116] Global routing finished with congestion.

The four gcells are on M6, where the capacity left beside a supply strap
is 4 tracks. Two lie at the west edge of ``u_port3`` at y = 34.8 um (five
nets, channel repeater spans among them) and two near the partitions'
north edge at y = 162.5 um above ``u_port3`` and ``u_port4``, where the
clock trunk and the port buffer nets of the north band cross. The count of
overflowing gcells fell through the rounds as listed in the following
table (congestion reports every 5 rounds).

========  ==========  ===========
Round     top_n3      top_n5
========  ==========  ===========
5         454         310
10        222         116
15        42          30
20        18          34
25        9           15
30        1           4
End       0           4
========  ==========  ===========

Run top_n3 reached zero in its last round and run top_n5 did not, on
nearly the same placement. A second attempt with 50 rounds ended with the
same four gcells, so more rounds were not kept.

No supply strap lies in the four gcells, whose capacity the router gives
as 4 tracks, and the router found no free track in the rows beside them.
M6 is the only horizontal layer over the partitions, and its supply
straps, a 0.672 um pair every 5.472 um, took an eighth of it. With the partitions' current taken along their straps the
drop was 0.77% (run top_n3, ``scripts/ir_spread.tcl``) against 2.4%, so
the pairs go to a pitch near 10.8 um (10.944 um) in ``pdn_top.tcl``.

top_n6
------

Run top_n6 is the same rebuild with that grid, from the floorplan stage (``pdn_top.tcl`` of
the commit that records this run). Its global route ends without overflow::

    M6             2801177        503880           17.99%             0 /  0 /  0
    Total         10458867        976625            9.34%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:37:06

At global route, after the top's repair, the functional setup at SS is
-30.0 ps over 5 endpoints, from ``mac_ready`` into ``out_ready`` of the
east partitions, with 41 pins over the slew limit. The routes leave the
partitions' clock pins 58 ps apart at SS, the east ones early this time::

    pin              slow ps     fast ps
    u_port0/clk        480.3       339.8
    u_port2/clk        500.0       355.2
    u_port5/clk        441.6       303.5
    u_port7/clk        444.6       307.8

    u_port5/out_ready (mtp_port)         1251.90 1281.94  -30.03 (VIOLATED)
    u_port7/out_ready (mtp_port)         1254.65 1282.19  -27.54 (VIOLATED)

The trunk was balanced within 5 ps on estimates at the tree stage, so the
spread comes from the routes of the trunk. Runs top_n3 and top_n6 spread
by 41 and 58 ps with opposite signs, and the flat hold miss of run
top_n3_eco has the same cause. A balance of the partitions' taps on routed
parasitics is the next change.

The detailed route ended with 0 violations after 1 h 59 min at 8 threads,
with 557,137 um of signal wire::

    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 557137 um.

The flow's final report, with one corner loaded a session and the flow's
merged constraints (which time the scan ports at the core clock), reads
setup -48.7 ps (TNS -54.6 ps) at SS and hold -4.9 ps (TNS -222.2 ps) at
FF, with the partitions' clock pins at 415.3 to 461.3 ps at SS on the
extracted routes. The top's ECO stage and the sign-off of this run were
not run in this record, and the functional timing of the routed database
was not read.
