.. ===========================================================================
.. port_s9.rst : partition with load enables in the ingress, to GDS
.. ===========================================================================

=================================================
port_s9: partition to GDS on the committed flow
=================================================

Run port_s8 left the enables of the two 256-bit ingress clock gates as the
worst endpoints at the clock tree and at global route. Their enable
(``word_load``) comes late from the queue commit, and a gate's clock pin
sits about 200 ps ahead of the flops. In this run the word and skid
registers load through enables like the queue-RAM write registers (design
review row U2), which leaves 13 clock gates in the partition. Everything
else is as in port_s8, and the run was taken to GDS and abstracts in a
build folder of its own.

The stages read as follows.

===========================  ===============  ===============  ===============
Figure                       port_d32         port_s8          port_s9
===========================  ===============  ===============  ===============
Placed WNS / area            +2.4 ps, 45%     -0.2 ps, 45%     -1.9 ps, 45%
Tree WNS / TNS               -42.2 / -0.08    -55.7 / -0.17    -6.4 / -0.10 ns
Hold buffers at the tree     10,131           7,500            6,618
Global route WNS / TNS       -100.7 / -17.1   -34.7 / -1.25    -27.4 / -2.66 ns
Global route endpoints       669              165              297
Router violations            4                not routed       0
Final WNS / TNS (SS)         -146.6 / -37.9   not routed       -46.2 / -2.87 ns
Final setup endpoints        1,094            not routed       274
Final hold (flow, SS)        -22.5 ps         not routed       -5.1 ps, 21
Slew over 320 ps             224, worst 671   not routed       29, worst 356
Area with macros, final      15,351 um2, 49%  not routed       15,180 um2, 48%
===========================  ===============  ===============  ===============

The final figures are the flow's own, from its extraction of the routed
partition at the slow corner with the flow constraints, and sign-off
judges them again. The detailed router reached no violation in its tenth
round, where port_d32 had kept 4 at the corners of stacked RAMs::

    [INFO DRT-0199]   Number of violations = 82.
    [INFO DRT-0199]   Number of violations = 15.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 511194 um.

The worst paths after extraction end at the queue-RAM write registers of
the ingress (``u_ingress.g_pair[*].data_q``), whose load enable comes from
the header decode, and at the queue manager's tail registers. The flow's
static drop at the slow corner reads 4.53 mV on VDD and 3.34 mV on VSS.

The partition's views for the top were written from this run, one corner
a session. The top of run top_s8 was built on the views of port_d32, so it
does not use them yet.
