.. ===========================================================================
.. top_cts_2.rst : top clock trunk balanced at both corners
.. ===========================================================================

=============================================
top_cts_2: balanced clock trunk of the top
=============================================

Run top_cts_1 left the partitions' clock pins 70 ps apart at FF and the
top's registers 60 ps ahead of the partitions' flops. The trunk ran along
the channels with wires of different lengths, and a wire's share of the
delay differs between the corners, so no buffer chain could balance both.

The trunk is now a binary tree along the north band with the same buffers
and wire lengths to every partition: from the clock port in the centre,
four buffers about 92 um apart to the first branch, two to the second,
then a 190.5 um leaf down each channel to a BUFx24 tap beside the
partition's ``clk`` pin. The top's registers hang on the inner eastern
branch through a leaf of the same length, so only cell delay is left to
balance, and delay buffers shift both corners alike. The balancing step
measures the step of one delay buffer at the register tap and inserts as
many as the offset needs.

The run on the partition views at 32 destinations (from the partition's
clock-tree stage, run port_d32) reported::

    Clock balance: registers against partitions before slow -112.3, fast -58.7 ps
    Clock balance: 6 delay buffers, registers against partitions after slow -0.4, fast 1.4 ps

    corner      mean ps     min ps     max ps registers insertion ps    offset ps
    slow          642.3      639.2      645.7     2886        244.9         -0.4
    fast          399.0      396.5      401.4     2886        139.9          1.4

The partitions' pins lie between 395.5 and 400.6 ps at SS and between
255.7 and 260.3 ps at FF. The same scripts on the views at 48
destinations gave a spread of 5.0 and 4.6 ps. The figures are compared in
the following table.

============================  ===============  ===============
Figure                        top_cts_1        top_cts_2
============================  ===============  ===============
Pin spread, SS / FF           19 / 70 ps       5.1 / 4.6 ps
Register offset, SS / FF      -59.9 / -64.4    -0.4 / +1.4 ps
Setup WNS after repair        -122.2 ps        -54.6 ps
Setup TNS after repair        -78.2 ns         -1.7 ns
Hold repair                   6,337 buffers,   132 buffers,
                              stopped          +10.0 ps
============================  ===============  ===============

The worst setup path is still a side-edge net to an outer partition
(``u_port7/bist_addr[4]``, design review row U1).

Hold from the top's input ports to its registers is left out of hold
repair and reported on its own. The failing paths read, at FF::

    Startpoint: scan_in[132] (input port clocked by clk)
      363.06 ^ u_mgmt.cfg_wdata[147]$_SDFFE_PN0P_/CLK   (reference pin, early arrival)
      377.91 v u_mgmt.mgmt_out_data[0]$_DFFE_PP_/SI     data arrival
      415.11 ^ u_mgmt.mgmt_out_data[0]$_DFFE_PP_/CLK    (capture, late arrival)
      -51.01   slack (VIOLATED)

The input's minimum delay counts from the reference register's clock with
the early derate, and the capturing register's clock takes the late one,
with no reconvergence credit for the shared tree. Each such path thus
carries about 10% of the clock latency (39 ps at FF, 62 ps at SS) on top
of the register skew. There are 297 such endpoints at FF (worst -51.2 ps)
and 236 at SS (worst -76.5 ps). No hold path into a partition pin fails
(``u_port0/in_data`` +10.6 ps at FF). These paths are open until sign-off
judges them in its own corner sessions.

The views came from the partition's clock-tree stage, whose latency can
differ from the routed partition's. The balance has to be run again on the
routed partition's views.

Global routing of this database on M2 to M7, with adjustments of 0.05 on
M6 and 0.10 on M7 over the partitions, needed all 30 extra iterations
(2,953 overflowing gcells after 5, 564 after 10, 47 after 15, 20 after
20, 9 after 25) and ended without overflow after 4,188 s. On global-route
parasitics, after repair_design had inserted 772 buffers, timing read::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -923.078 |  -181736.8 |  -440684.9 |   2499 | u_port7/bist_addr[5]
      35* |       5 |      26 |        4 |      0 |     0 |    -0.0% | -829.737 |  -181643.5 |  -440310.0 |   2499 | u_port7/bist_addr[5]

Every large miss lies on a side-edge net to an outer partition, which
runs about 705 um on M6 across the inner partitions (design review row
U1). Setup repair made no progress after 850 iterations and was stopped,
so the top has no global-route database and was not detail-routed. The
side-edge nets need a register stage in the channels, or a shorter strip
from a narrower partition, before the top can close.
