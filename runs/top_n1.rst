.. ===========================================================================
.. top_n1.rst : top of the revised plan to GDS
.. ===========================================================================

========================================
top_n1: top of the revised plan to GDS
========================================

This run built the top of commit 1b6eafc (relay stage) from synthesis to
the assembled GDS, with the flow of commit 3e95caf and the fix of commit
29b05f6 (an unconstrained port slack read as no limit). Placement, tree
and global routing ran on views of partition run port_n3 after its clock
tree. The final report and the GDS merge read the partition's final views
and its GDS after the ECO stage.

The flow's own figures are given in the following table (func at SS for
placement and global route; the flow's constraints, one corner a session,
after the tree and routed).

==================================  ==================  ==================
Stage                               top_t1              top_n1
==================================  ==================  ==================
Placement, func SS                  -25.4 ps, 5 ends    -23.6 ps, 6 ends
Tree, flow SDC, SS and FF           0.0 ps, +7.7 ps     0.0 ps, +10.0 ps
Global route, func SS WNS           -63.1 ps            -71.4 ps
Global route, func SS TNS           -2.04 ns, 75 ends   -2.87 ns, 76 ends
Global route overflow               0                   0
Routed, flow SDC, SS setup          n/r                 -296.7 ps
Routed, flow SDC, FF hold           n/r                 -84.1 ps
Router violations                   n/r                 0
==================================  ==================  ==================

Detailed routing took 2 hours 4 minutes at 6 threads and ended with no
violation. At global route the only misses in func were behind
``mgmt_in_valid`` and ``ack_valid`` (design review U8).

Once routed and timed with the partition's final views, the balance no
longer holds::

    corner      mean ps     min ps     max ps registers insertion ps    offset ps
    slow          631.3      597.7      660.3     3480        322.5       -137.4
    fast          424.3      390.8      443.6     3480        211.8       -101.9

The partition's insertion delay at SS is 322.5 ps in its final view
against 203.9 ps in the view after its tree, on which the trunk was
balanced, because hold repair and the ECO stage lengthened the partition's
tree. The top's registers and relays are therefore about 137 ps early
against the partitions' flops at SS, which turns into setup and hold
misses on every path across the side edge. The tree stage must be run
again on the final views. Sign-off of this run was started and its figures
are not part of this record.

The partition clock pins lie within 54.3 ps of each other at SS (409.2 to
463.5 ps), with ``u_port6`` and ``u_port7`` earliest.

Partial sign-off
----------------

``signoff run signoff/mtp_top.toml -j 8 --only`` with every check of the
layout and timing but drc, bench, gatesim, mutants, coverage and power
(``build/signoff/mtp_top_quick``) gave these lines for the routed top on the
partition's final views::

    fail setup/func/SS: -0.04969 ns (at least 0), mgmt_in_valid to u_mgmt.skid_data[123]$_DFFE_PP_/D; 71 of 9703 endpoints miss
    fail hold/func/SS: -0.088856 ns (at least 0), mac_ready[1] to u_port1/out_ready; 1894 of 9702 endpoints miss
    fail hold/func/FF: -0.086156 ns (at least 0), fab_data[429] to u_port1/in_data[173]; 2290 of 9702 endpoints miss
    fail slew/func/SS: 134 pins over; worst channel_repeater_14256/A 0.641 ns (at most 0.32)

No side-edge path misses setup: the worst setup miss is -49.7 ps, behind
``mgmt_in_valid`` (review U8), against -303.6 ps on the side edge of the
first strip (run top_s10). Hold misses by up to 89 ps from the stream
ports into the partitions' pins, where the top's port budgets count from
its registers' mean arrival, now 137 ps early against the partitions. The
slew misses are at the inputs of channel repeaters, at the end of spans
kept from repair, up to 641 ps. Placement, size, structure, design, grid,
equiv, crossings, macros, parasitics, corners and routing passed.
