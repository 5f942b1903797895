.. ===========================================================================
.. port_cts_1.rst : partition clock tree and its setup repair
.. ===========================================================================

=========================================
port_cts_1: partition clock tree, repair
=========================================

The partition was placed again in the outline of 224.640 x 140.400 um that
53% utilization needs (section 7.2 of the specification). The placement
repair ended at WNS -38.9 ps and TNS -39.1 ns, and the floorplan check
read 49.6% of the core. The clock tree was then built with the SRAM clock
pins taken off the clock net and hung on the nearest register-tree leaf
afterwards, 2.6 to 18.9 um from its driver.

The tree has a root net with 19 sinks (the clock gates and the register
tree), a register tree of 7,305 sinks and 5 to 6 levels, and one tree of
about 280 sinks and 2 to 3 levels behind each clock gate. The tool reported
this skew for the first path::

    Clock clk
     380.00 source latency u_ackfree.conn_enable[35]$_SDFFE_PN0P_/CLK ^
    -141.37 target latency u_ingress.u_word_gate.u_gate/CLK ^
      28.00 clock uncertainty
    --------------
     266.63 setup skew

Every clock gate sits on the root net, so its clock pin is clocked at about
141 ps while the flops are clocked at 330 to 380 ps. An enable launched by
a flop or taken from ``in_valid`` loses that difference. Before repair the
stage read WNS -189.9 ps, TNS -132.5 ns and 4,105 failing endpoints, the
worst on the ingress write gates (``u_ingress.g_pair[2].u_write_gate``).

The setup repair after the tree did not converge, as the following table
shows. Each attempt was stopped by hand.

=========================================  ==========  =========  ===========================
Attempt                                    Best WNS    Time       Outcome
=========================================  ==========  =========  ===========================
All failing endpoints (TNS 100%)           -63.8 ps    13 min     stalled at -63 ps
Worst tenth, 300 iterations                -63.2 ps    27 min     WNS fell to -104 ps for TNS
Worst path only, then hold                 -63.2 ps    6 min      ended, kept
=========================================  ==========  =========  ===========================

The iteration limit did not stop the second attempt. The stage now repairs
only the worst path before hold, and the same is done after global
routing. The kept stage ends at WNS -63.4 ps, TNS -54.0 ns with 2,489
failing endpoints (placement parasitics, propagated clock, SS). Hold repair
at the fast corner with a 10 ps margin inserted 10,611 buffers (4.8% of the
area) and ended at +7.8 ps. The cause is in the design, not in repair, and is listed as
finding U2 of the design review: the ingress gates need registered
enables, or the gates must be cloned next to their flops.
