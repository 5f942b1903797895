.. ===========================================================================
.. port_s8.rst : partition with narrow RAM channels to global route
.. ===========================================================================

=================================================
port_s8: narrow RAM channels, global route
=================================================

Run port_d32 lost 60 ps from the clock tree to global routing because the
placer filled the 35 um queue-RAM channels with ordinary logic whose nets
detoured around the RAMs (design review row U4). This run made three
changes to the partition and took it to global routing.

- The channels between the RAMs of a pair are 16 um wide, the shortest row
  that still gets taps, which holds the collars, the RAM registers and the
  hold buffers. The queue row now spans x = 93.6 to 224.6 um and the ring
  row x = 125.6 to 224.6 um, so the west column is 93 um wide.
- Stacked RAMs keep two rows beyond their halos between them, for the
  router faults of port_d32 at their corners.
- The M5 straps have a pitch of 2.7 um instead of 5.4 um, for the static
  drop of 1.1% against 0.6%.

The RTL also changed. The ingress, queue commit and acknowledge loop were
restructured, the four queue-RAM write registers load through an enable
instead of a clock gate (review row U2), and synthesis keeps every
register for the equivalence check, so the netlist has 60,664 cells with
10,105 flops (59,194 and 9,934 before).

The stages read as follows (run port_d32 for comparison).

===========================  ===============  ===============
Figure                       port_d32         port_s8
===========================  ===============  ===============
Placed WNS / area            +2.4 ps, 45%     -0.2 ps, 45%
Tree WNS / TNS               -42.2 / -0.08    -55.7 / -0.17 ns
Hold buffers at the tree     10,131           7,500
Global route overflow        0, 9 iterations  0, 8 iterations
Global route wirelength      666,093 um       612,384 um
Global route WNS, before     -290 ps          -101.0 ps
Global route WNS / TNS       -100.7 / -17.1   -34.7 / -1.25 ns
Violating endpoints          669              165
Area at global route         48%              48%
===========================  ===============  ===============

Global routing ended without overflow::

    M2              652624        283657           43.46%             0 /  0 /  0
    M3              874658        311908           35.66%             0 /  0 /  0
    M4              762271        202286           26.54%             0 /  0 /  0
    M5              620582         45137            7.27%             0 /  0 /  0

After the tree and after global routing the worst endpoints are the
enables of the two remaining 256-bit ingress clock gates (``u_word_gate``
and ``u_skid_gate``), whose ``word_load`` comes late from the queue
commit::

    final |  1 |  712 |  3 |  2 |  3 | +0.0% | -34.689 | -233.4 | -1347.0 | 165 | u_ingress.u_word_gate.u_gate/ENA

Those two gates were then also replaced by load enables, in run port_s9.
This run was not detail-routed. Hold repair on global-route parasitics
again spent 19 minutes at its 3% buffer bound on a scan input
(``u_replay.ring_wr_data[201]``, -20.1 ps against the 10 ps margin) and
ended at a worst hold slack of +9.6 ps.
