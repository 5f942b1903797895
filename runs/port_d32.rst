.. ===========================================================================
.. port_d32.rst : partition at 32 destinations through routing
.. ===========================================================================

==============================================
port_d32: partition at 32 destinations
==============================================

The partition was synthesized at 32 destinations, the size that the cell
count rule picks (run destinations_32), and taken through placement, the
clock tree and global routing in the outline of 224.640 x 140.400 um. The
tree was built without non-default rules, and global routing used the
layer adjustments and gcell origin of run port_grt_2.

Synthesis gave 59,194 cells with 9,934 flops. Placement ended at 45% of
the core with WNS +2.4 ps, against -38.9 ps at 48 destinations (run
port_place_4). The acknowledge loop, the per-destination state of the
queue manager and its decoders all became one level shallower. After the
tree and its repair the stage reported::

    worst slack max -42.22
    worst slack min 7.22
    tns max -83.26
    [INFO RSZ-0032] Inserted 10131 hold buffers.

The SRAM-pin script (``scripts/sram_slack.tcl``, func, SS, clocks ideal)
read at least 89.2 ps of setup slack on every SRAM pin of the placed
partition, the worst at the inputs of ``u_ring2``, against the 40 ps
required.

The five failing endpoints after the tree are the ingress clock gates (design review row
U2), whose clock pins sit at about 170 ps while the registers are clocked
at 330 to 380 ps.

Global routing now converged in 9 extra iterations and 221 s, with no
overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              653647        289820           44.34%             0 /  0 /  0
    M3              909581        348755           38.34%             0 /  0 /  0
    M4              774293        231312           29.87%             0 /  0 /  0
    M5              659425         60186            9.13%             0 /  0 /  0

Timing on global-route parasitics was far worse than on placement
parasitics. Before repair the worst path read -290 ps, and one net
explains most of it::

    Net net10055   placement estimate 17.7 fF of wire   global route 49 fF
    7   53.05   34.50   47.19  934.89 v place10056/Y (BUFx5_ASAP7_75t_L)
              594.80  196.70 1131.59 v _082901_/B (OA21x2_ASAP7_75t_SL)

Its driver and sinks lie at y = 103 to 106 um, inside the queue RAM row,
in three channels between RAM pairs, x = 88 to 186 um. Every macro blocks
M1 to M4, so the horizontal part of such a net must leave the row and come
back, at about three times its Steiner length. The placer and the
placement estimate do not see the detour. The channels are 35 um wide in
this outline, so the placer fills them with ordinary logic of the ingress
and queue manager as well as with the collars. After repair_design and the
setup repair of the worst path the stage ended at WNS -100.7 ps, TNS
-17.1 ns over 669 endpoints.

Hold repair on global-route parasitics reduced the hold TNS from about
-10 ns to -0.15 ns and then added one buffer an iteration without gain on
``u_desc.u_macro/addr_in[4]`` (-28.9 ps). A first run was stopped after
1,400 iterations. The hook now caps the hold buffers at 3% of the
instances, and the stage ended with 2,244 buffers and worst hold -32.8 ps.

The stages are compared in the following table.

==================  ==========  ==========  ==========  ============
Stage               WNS (ps)    TNS (ns)    Hold (ps)   Utilization
==================  ==========  ==========  ==========  ============
Placement           +2.4        0           n/r         45%
Clock tree          -42.2       -0.08       +7.2        46%
Global route        -100.7      -17.1       -32.8       48%
Detailed route      n/r         n/r         n/r         49%
Final, extracted    -146.6      -37.9       -22.5       49%
==================  ==========  ==========  ==========  ============

The final stage extracted the routed partition (OpenRCX, the platform's
rules) and reported, with both corners loaded::

    tns max -37904.57
    wns max -146.59
    clk period_min = 1087.59 fmax = 919.46
    hold violation count 54
    Percentage drop  : 1.13 %   (VDD, the flow's own sources)
    Percentage drop  : 1.18 %   (VSS)

The worst hold path ends at the descriptor RAM (``bist_addr_q[4]`` to
``u_desc.u_macro``, -22.5 ps against its 50 ps hold time). The drop comes
from the flow's analysis with its default sources, not from the bump
sources that sign-off uses, and is above the partition's 0.6% share.
The GDS was written (``6_final.gds``).

The partition was routed from this database to give a layout for
sign-off, although timing was not met. Detailed routing on 8 threads took
4,600 s and 64 iterations. It fell from 24,651 violations after the first
iteration to 4,458 after the second, and ended with 4, all on M4 at the
pin edges of small RAMs::

    violation type: Short
        srcs: inst:u_queue.u_link.u_macro net:u_queue.link_rd_data\[0\]
        bbox = (216.2260, 60.4320) - (216.2270, 60.4560) on Layer M4

The other three are spacing faults between a pin wire and the next RAM's
obstruction, at ``u_dtab0``, ``u_dtab1`` (against ``u_qram6``) and
``u_ring3`` (against the link RAM's net). In each case the pin is the
lowest or highest one of a RAM that abuts another macro (the table RAMs
stand on each other under ``u_qram5`` and ``u_qram6``, and the link RAM
stands on ``u_ring3``), so its wire meets the neighbour's obstruction at
the shared corner. The routed partition fills 49% of its core.

The stage ended with an error after the database was written, because two
detailed-routing jobs had run in the same folder and one was stopped. The
fill and route-end steps were then run on their own from the written
database.

The next floorplan must keep general logic out of the queue RAM channels
(narrower channels, or partial blockages that leave room for the collars
and hold buffers), put the macros' pin edges on the gcell grid, and leave
a row between stacked RAMs.
