.. ===========================================================================
.. port_place_1.rst : first placement of the partition
.. ===========================================================================

==========================================
port_place_1: first placement of mtp_port
==========================================

The first full-size RTL of the partition (48 destinations) was synthesized
by the flow of ``flow/mtp_port`` and placed in the plan's outline of
146.880 x 140.400 um. The flow's report read::

    WNS -186.2 ps, TNS -275521.9 ps, 3277 failing endpoints
    1  -186.2 ps  25 cells  u_ingress.word_valid_q$_SDFF_PN0_/QN -> u_queue.closed_added_q[0]$_SDFF_PN0_/D
    -171.3 ps   400 bits  u_queue.closed_q <- u_ingress.word_valid_q
    Cells 69703 (flops 11145, SLVT 5.9%), taps 3538, macros 16, cell area 9741 um2

Every failing path started at the ingress word-valid register and ran
through the open-frame lookup, the commit decision and the closed-frame
queue write in one cycle. The commit was split so that the open-frame
lookup is registered ahead of the commit, which moved the worst path to
``port_place_2``. No SRAM pin was under 40 ps of setup slack (worst 117 ps,
``u_ring2`` output).

The cell area of 9,741 um2 plus 5,651 um2 of macros fills 75% of the core
against the 53% target. The plan counted 6,000 flops and 21,000 other cells;
the RTL has 11,145 flops, mainly in the 256-bit pipeline registers of the
ingress, queue reader, framer and egress skid buffer. The outline has not
been set again from this area, so routing was not attempted.
