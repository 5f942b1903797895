.. ===========================================================================
.. port_place_3.rst : placement with setup repair
.. ===========================================================================

============================================
port_place_3: mtp_port with setup repair
============================================

``flow/scripts/place_port.tcl`` now runs setup repair after detailed
placement. The report of ``flow/scripts/report_place_port.tcl`` in mode
``func`` reads::

    WNS -43.2 ps, TNS -12861.2 ps, 592 failing endpoints
     -43.2 ps   400 bits  u_queue.closed_q <- u_ingress.word_data_q
     -31.7 ps     1 bits  u_ackfree.rec_near_q <- ack_conn_q
     -25.1 ps     2 bits  u_queue.frame_dest <- u_queue.frame_dest
    SRAM pins under 40.0 ps of setup slack: 0
    Cells 69429 (flops 11150, SLVT 8.5%), taps 3538, macros 16, cell area 9720 um2

Mode ``mbist`` gives the same figures and ``shift`` +3,778 ps. The worst
SRAM-pin slack is 117 ps. The 16 scan chains have 696 or 697 flops each,
every SE pin is on ``scan_en``, and ``scripts/check_floorplan.tcl`` passes
every item but utilization, which is 75.4%.

The figures before and after the repair are compared in the following
table.

=====================  =============  =============  =============
Figure                 port_place_1   port_place_2   port_place_3
=====================  =============  =============  =============
WNS, func              -186.2 ps      -160.0 ps      -43.2 ps
TNS, func              -275.5 ns      -344.3 ns      -12.9 ns
Failing endpoints      3,277          3,236          592
Worst SRAM-pin slack   117 ps         n/r            117 ps
Cell area              9,741 um2      n/r            9,720 um2
=====================  =============  =============  =============

The WNS is within the -47 ps allowed at placement. Hold was neither
repaired nor measured. This placement was made from the RTL just before the
flush discard mark and the explicit queue RAM names were added, a change of
a few flops in ``mtp_queue``. Global placement alone, which CI reaches, does
not include the repair.
