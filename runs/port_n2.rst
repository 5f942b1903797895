.. ===========================================================================
.. port_n2.rst : partition at the 177.984 x 162.000 um outline
.. ===========================================================================

======================================================
port_n2: partition at the 177.984 x 162.000 um outline
======================================================

This run took the partition with the input capture register (commit
778fce5) and the new stream budgets of 530 and 490 ps through the flow at
the outline of the plan's revision. A first attempt at 176.256 um (run
port_n1) was stopped in placement, because its global placement already
held 50.8% and the first pass had grown by about 900 um2 from placement to
routing, which would have ended near 53.9%. The width is one column more,
177.984 um, the widest that the area goal of 28,850 um2 allows.

The run was stopped in detailed routing, because the scheduler's age
pointer was changed (commit 1b6eafc) and the partition is built again from
synthesis (run port_n3). Its figures up to global routing stand for the
outline and the budgets.

The floorplan placed the queue row flush with the east edge at y = 119.5
um, the ring row on the south band and the small RAMs in the middle band,
and left a west column of about 45 um. The CI floorplan check passed on the
global placement with every item (utilization 50.38% of 28,720 um2, halos
not judged at that stage).

The figures are compared with run port_s9, the first pass at the old
outline, in the following table (flow's own reports, SS for setup, FF for
hold).

==================================  ===============  ===============
Stage                               port_s9          port_n2
==================================  ===============  ===============
Outline (um)                        224.640 x 140.4  177.984 x 162.0
Setup WNS after the tree (ps)       -6.4             +0.1
Hold after the tree (ps)            +7.2             +7.6
Cells and macros after the tree     14,638 um2       15,000 um2
Setup WNS at global route (ps)      -27.4            -5.0
Hold at global route (ps)           +9.6             +9.9
Cells and macros at global route    15,121 um2       15,530 um2
==================================  ===============  ===============

The ``in_valid`` path that missed by 10.8 ps in run port_eco is gone: the
pins drive only the capture flops. The tree stage inserted 7,264 hold
buffers, most at the SRAM inputs, and global routing 539 more. The area at
global route, 15,530 um2 by the flow's count with taps, is 15,403 um2 by the
project's measure, 53.6% of the core. Detailed routing adds no cells, so the
final database will stand near the upper end of the 52.5 to 53.5% window
or just above it. This is judged again on run port_n3.
