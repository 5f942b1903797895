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
