.. ===========================================================================
.. port_place_2.rst : placement after repipelining the queue group
.. ===========================================================================

=========================================================
port_place_2: mtp_port after repipelining the queue group
=========================================================

The queue group was repipelined after ``port_place_1`` and the partition
placed again in the same outline, still without any repair after detailed
placement. The flow's detailed-placement report reads::

    Startpoint: u_ingress.word_valid_q$_SDFF_PN0_
    Endpoint: u_queue.tail_q[19]$_DFFE_PP_
      1044.40   data arrival time
       884.45   data required time
      -159.95   slack (VIOLATED)
    tns max -344333.84

The worst path is still the ingress valid into the open-frame state, now
ending at the tail update rather than the closed-frame queue. Most of the
3,236 failing endpoints are within 45 ps, so a setup repair after detailed
placement was added next (``port_place_3``).
