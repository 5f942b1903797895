.. ===========================================================================
.. port_grt_1.rst : partition global routing that did not converge
.. ===========================================================================

==========================================
port_grt_1: partition global routing
==========================================

Global routing of the partition started from the clock-tree database of
run port_cts_1 (224.640 x 140.400 um, 53.4% utilization, M2 to M5 with the
platform's adjustment of 0.25 on every layer). Pin access took 433 s on 8
threads. The router then needed extra iterations to remove overflow, and
the congestion reports written every five iterations counted these gcells.

==========================  ======  ======  ======  ======  ======
Round                       5       10      15      20      25
==========================  ======  ======  ======  ======  ======
First (stock arguments)     3,158   850     534     n/r     n/r
Second                      720     182     161     135     97
Second, -allow_congestion   720     182     267     174     69
==========================  ======  ======  ======  ======  ======

After each round of 30 iterations the router dropped the non-default rule
of one clock net and started again::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_ingress.g_pair\[2\].u_write_gate.gated_clk

Three rounds took 50 minutes, and a second run with ``-allow_congestion``
behaved the same. Both were stopped, so no global-route database, timing
or overflow figure at the end of the stage exists.

The overflow is horizontal and lies between x = 100 and 125 um and y = 40
and 130 um, in the middle of the partition, where the read data of the
queue RAMs (``u_queue.g_qram[1..4].u_qram.rd_data``) meets the bank mux and
the gated clock trees of the ingress and framer. The next run is to build
the tree without non-default rules on these nets (``-apply_ndr none``),
lower the adjustment on M3 and M5 where the vertical resource is spare,
and place the bank mux and framer payload registers between the queue RAM
pairs that feed them, before the detailed router is started.
