.. ===========================================================================
.. port_place_2.rst : second placement of the partition
.. ===========================================================================

===========================================
port_place_2: second placement of mtp_port
===========================================

The queue group was repipelined after ``port_place_1`` and the partition
placed again in the same outline. In mode ``func`` the report of
``flow/scripts/report_place_port.tcl`` gives::

     1   -43.2 ps  26 cells  u_ingress.word_data_q[8]$_DFF_P_/QN -> u_queue.closed_q[312]$_DFF_P_/D
     -43.2 ps   400 bits  u_queue.closed_q <- u_ingress.word_data_q
     -31.7 ps     1 bits  u_ackfree.rec_near_q <- ack_conn_q
    SRAM pins under 40.0 ps of setup slack: 0
    Cells 69324 (flops 11150, SLVT 7.1%), taps 3538, macros 16, cell area 9700 um2

The flow's own detailed-placement report, which times the flow SDC with
the test controls left free, reads ``wns max -159.95`` and
``tns max -344333.84``. The report script's summary line prints the same
-160 ps while its path list starts at -43.2 ps, and that difference has not
been resolved, so the placed WNS is recorded as -43 ps in ``func`` with the
flow figure beside it.

The figures before and after the repipelining are compared in the
following table.

=====================  =============  =============
Figure                 port_place_1   port_place_2
=====================  =============  =============
Worst func path        -186.2 ps      -43.2 ps
Flow WNS               -186.2 ps      -160.0 ps
Worst SRAM-pin slack   117 ps         141.9 ps
Flops                  11,145         11,150
Cell area              9,741 um2      9,700 um2
=====================  =============  =============

The worst SRAM-pin slack is 141.9 ps (``u_qram6`` output), so every SRAM
pin keeps its 40 ps. The 16 scan chains were stitched after global
placement with 696 or 697 flops each. Utilization is still 75%.
