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

The flow's own detailed-placement report of the same database reads
``wns max -159.95`` and ``tns max -344333.84``, with the worst path::

    Startpoint: u_ingress.word_valid_q$_SDFF_PN0_
    Endpoint: u_queue.tail_q[19]$_DFFE_PP_
      1044.40   data arrival time
       884.45   data required time
      -159.95   slack (VIOLATED)

The summary line of the report script agrees with -160 ps, but its list of
worst paths starts at -43.2 ps, so the list misses the worst group. That
script fault is open. The placed WNS is therefore -160 ps, on the ingress
valid into the open-frame tail update, which still runs through the
open-frame lookup in one cycle.

The figures before and after the repipelining are compared in the
following table.

=====================  =============  =============
Figure                 port_place_1   port_place_2
=====================  =============  =============
Worst func path        -186.2 ps      -160.0 ps
Flow WNS               -186.2 ps      -160.0 ps
Worst SRAM-pin slack   117 ps         141.9 ps
Flops                  11,145         11,150
Cell area              9,741 um2      9,700 um2
=====================  =============  =============

The worst SRAM-pin slack is 141.9 ps (``u_qram6`` output), so every SRAM
pin keeps its 40 ps. The 16 scan chains were stitched after global
placement with 696 or 697 flops each. Utilization is still 75%.
