.. ===========================================================================
.. top_edge_1.rst : side-edge registers beside their partitions, a trial
.. ===========================================================================

==============================================================
top_edge_1: side-edge registers beside their partitions
==============================================================

Run top_s10 shows the side-edge pins of the outer partitions missing by up
to 399 ps on global-route parasitics, because the centre fence keeps each
register that alone drives or samples a partition pin about 705 um from
that pin (design review U1). This trial took the floorplan of top_s10 and
moved those registers after global placement to the channel beside their
partition's side edge, at the height of their pin, before the scan chains
were stitched. A placement hook moved 398 registers (and the inverter that
synthesis put after a QN, where there was one). It ran at one thread
beside the detailed routing of top_s10 and was stopped at global-route
hold repair.

The clock tree decided the trial. The tree builder grew the register net
from its one tap at the centre out to the eight channels, and the top's
registers ended 255 ps later than the partitions at SS before the balance,
against 244 ps earlier in top_s10::

    top_s10      Clock balance: registers against partitions before slow -244.4, fast -164.3 ps
    top_edge_1   Clock balance: registers against partitions before slow 255.4, fast 198.7 ps
    top_edge_1   Clock balance: 120 delay buffers, registers against partitions after slow -19.2, fast 47.6 ps

The balance then delayed every partition tap by 15 buffers, and the
registers' arrivals spread over 938 to 1,195 ps at SS (786 to 797 ps in
top_s10). At global route 1,130 endpoints missed hold, the worst by 495 ps
at ``u_mgmt.cfg_rdata_q[160]``, a register beside ``u_port5`` that samples
the partition's read data. The moved registers need a clock of their own
beside each partition, taken from that partition's tap and delayed by the
partition's insertion, so that they stay balanced with the partition
without lengthening the rest of the tree. The hook is not part of the
flow.
