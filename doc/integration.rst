.. ===========================================================================
.. integration.rst : chip integration notes for Pisolite-MTP
.. ===========================================================================

==============================
Pisolite-MTP integration notes
==============================

1 Placement
===========

Pisolite-MTP is a hard block of 1,895.616 x 144.720 um, placed as a strip
between the fabric to the north and the MAC and SerDes column to the south.
It holds eight partitions, ``u_port0`` to ``u_port7`` from west to east in
the MAC's port order, with the top logic in a centre region of 36.27 um
between ``u_port3`` and ``u_port4``. The western partitions are mirrored
(MY), which turns their side edge toward the centre. The chip sees this only
in the positions of the port pins.

The pin sides of the block are listed in the following table. The exact pin
positions are given in the LEF of ``mtp_top``.

=====================  ======================================================
Edge                   Ports
=====================  ======================================================
North, above port p    ``fab_valid[p]``, ``fab_ready[p]``, ``fab_sop[p]``,
                       ``fab_data`` bits 256p to 256p + 255
South, below port p    ``mac_*`` of port *p*, in the same bit order
North, centre          ``mgmt_*``
South, centre          ``ack_*``
Centre, both edges     ``clk``, ``rst_n``, ``test_*``, ``scan_*``
=====================  ======================================================

The block uses M1 to M7 for signals and M8 and M9 for power. Supplies are
taken from VDD and VSS bumps with 16 um pads on a 50 um pitch for each rail.
The block keeps its static IR drop within 2.4% at the top and 0.6% in each
partition, which assumes that the bumps deliver the nominal supply.

2 Clock and reset
=================

The block has one clock, ``clk``, with a period of 941 ps in functional use
and MBIST, and 5 ns in scan shift. It has no other clock and no asynchronous
domain. The clock must run during reset, because the reset is synchronous
behind the synchronizer.

``rst_n`` is active low and may be asserted and released asynchronously. It
must stay low for at least 8 cycles of ``clk``. Up to seven cycles pass
between the fall of ``rst_n`` and the reset reaching the port logic of the
partitions and the top, and during that time the ports can still accept
transfers. Such a transfer is discarded by the reset. A sender must
therefore stop before it asserts ``rst_n``, or treat whatever it hands over
in the first 8 cycles of a reset as lost. The ports are ready again within 8
cycles of ``rst_n`` rising.

When the reset reaches the port logic, ``mac_valid`` and ``mgmt_out_valid``
fall, also in the middle of a frame or while ``mac_ready`` is low. A frame
that has started on ``mac_data`` then ends without ``mac_eof``. The MAC port
must be reset together with the block, or must discard a frame that is not
ended by ``mac_eof`` when the next ``mac_sof`` arrives. A management answer
in flight is lost, and the host must time out on it.

3 Port timing
=============

The block is timed at SS, 0.63 V and 100 C with 5% OCV, and for hold also at
FF. The external budgets that the chip must meet are listed in the following
table. Each figure is the delay outside the block, relative to ``clk`` at
the block's pin, for inputs and outputs alike.

================================  ============  =================================
Ports                             Budget        Modes
================================  ============  =================================
``fab_*``                         420 ps        func, mbist, shift
``mac_*``                         380 ps        func, mbist, shift
``mgmt_*``, ``ack_*``             470 ps        func, mbist, shift
``scan_in*``, ``scan_out*``       1 ns          shift (5 ns period)
``test_mode``, ``test_bist``,     static        all but shift
``scan_en``
================================  ============  =================================

Each input is assumed to be driven by a ``BUFx4_ASAP7_75t_L``, and each
output to carry 5 fF. Every ready output is a register output and does not
depend on valid in the same cycle. No path runs from an input port to an
output port without a register, and the block adds no combinational path to
the chip. Traffic must be stopped before ``test_mode`` or ``test_bist`` is
changed, because either one ends the traffic in flight.

4 Acknowledge convention
========================

The acknowledge records come from the shared receive engine on ``ack_data``,
two to a beat with record 0 the older. The record format and the window
arithmetic are given in Pisolite-MTP interface, section 5. The block and the
receive engine must agree on the rules in the following table. They are
integration requirements, and a receive engine that numbers acknowledges
differently loses or duplicates frames.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - ID
     - Requirement
   * - A1
     - ACK *n* reports that all frames of the connection up to and including
       frame *n* have arrived. The block sets ``unacked_seq`` to *n* + 1 and
       frees those frames. An ACK that names the next expected frame instead
       frees a frame that has not arrived.
   * - A2
     - NAK *n* asks for frame *n* alone to be sent again. It does not
       acknowledge the frames before *n*.
   * - A3
     - The first frame after ``CONN_START`` with sequence *s* carries *s*,
       and the far end must expect *s*. The value is agreed between the two
       ends for each start.
   * - A4
     - An ACK or NAK outside the window is dropped and counted in
       ``ACK_STALE`` or ``NAK_DROPPED``. NAKs for one frame that arrive
       before or during its replay cause one replay.
   * - A5
     - Records are held on ``ack_data`` while ``ack_ready`` is low. The block
       applies one record a cycle per port, so sustained acknowledges to one
       port are taken at one record a cycle.

The ring holds 256 words and at most 32 frames of a port, and a frame is
admitted only when a descriptor and 17 words are free. Line rate can only be
kept when acknowledges return within the time that this storage covers. A
full frame of 544 bytes takes 568 bytes of line time with the FCS, preamble
and gap, which is 22.7 ns at 200 Gb/s. At most 14 full frames can wait for
acknowledges when the next one is admitted (14 x 17 = 238 of 239 words), so
the ACK of a frame must be taken within about 14 x 22.7 = 318 ns of its
first word on ``mac_data``. For minimum frames of 64 bytes (88 bytes of line
time, 3.5 ns) the 32 descriptors set the limit, and 31 x 3.5 = 109 ns. A
slower acknowledge path lowers the port rate in proportion, and frames are
not lost. The retransmit timer (``RETX_LIMIT``) must be set above the
longest acknowledge time, or frames are replayed without need.

5 Configuration after reset and test
====================================

The block is configured over the management stream, one request at a time,
as given in Pisolite-MTP interface, section 6. The MAC table is an SRAM, so
it must be loaded after power-up and after each test mode. Each entry is
written as ``MAC_LO(d)`` followed by ``MAC_HI(d)``, and the second write
stores both halves. Writes to the MAC table or to ``CONN_START`` while
``test_bist`` is high are lost, so they are made only after ``test_bist``
has fallen. The sequence in each case is listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - After
     - Steps
   * - Power-up
     - Reset for at least 8 cycles. Write ``SRC_MAC_LO``, ``SRC_MAC_HI``,
       ``VLAN``, ``ETHERTYPE``, ``AGE_LIMIT`` and ``RETX_LIMIT`` where the
       reset values do not fit. Load the MAC table for each destination in
       use. Send ``CONN_START`` for each connection.
   * - Reset alone
     - The MAC table keeps its entries. Write the port registers again where
       needed, and send ``CONN_START`` for each connection.
   * - Scan test
     - Clear ``test_mode`` and ``scan_en``, then proceed as after power-up.
   * - MBIST
     - Read the results while ``test_bist`` is high, then clear it. The port
       registers keep their values. Load the MAC table and send
       ``CONN_START`` for each connection.

All connections are disabled after reset and during MBIST, and messages to a
disabled connection are dropped and counted in ``MSG_DROPPED``. The fabric
can send as soon as ``CONN_START`` has been answered. After reset the block
drops words until the first word marked by ``fab_sop``, and the management
decoder drops words until the first marked by ``mgmt_in_sop``.

6 Frames at the far end
=======================

A frame is one 32-byte header word and up to 16 payload words, 64 to 544
bytes. The block sends no preamble and no FCS, and the MAC adds both. The
header format is given in Pisolite-MTP interface, section 4.2. The far end
must observe the following points.

- A frame with a single 16-byte message is padded with a zero granule to 64
  bytes. The padding is not a message.
- The length field in bytes 24 and 25 gives the payload bytes without
  padding. The far end must parse messages up to that length and not to the
  end of the frame, because a zero granule reads as a valid message header.
- The message count in byte 21 gives the number of messages in the frame.
- A replayed frame is sent exactly as it was first sent, with the same
  sequence number.
- Frames of one destination leave in order. Frames of different
  destinations can leave in any order.

7 Test access
=============

7.1 Scan
--------

The block has 136 scan chains between ``scan_in`` and ``scan_out``. Chain
16p + k (k = 0 to 15) runs through partition ``u_port<p>``, and chains 128
to 135 hold the top's flops. Scan shift runs at up to 200 MHz with
``test_mode`` = 1, ``test_bist`` = 0 and ``scan_en`` = 1. The chain order
and lengths are given in the scan map, and the chains of a partition are
balanced within 5%. At 32 destinations a partition chain holds 631 or 632
flops and a top chain 374 or 375 (runs port_s9 and top_s8).

7.2 MBIST
---------

MBIST runs at speed with ``test_bist`` = 1, ``test_mode`` = 0 and
``scan_en`` = 0, and is controlled over the management stream. The procedure
is listed in the following table, where target 8 is the top and targets 0 to
7 are the partitions.

====  =====================================================================
Step  Action
====  =====================================================================
1     Stop traffic and set ``test_bist`` to 1. The partitions and the
      acknowledge fan-out are then held in reset.
2     Write 1 to ``MBIST_CTRL`` (target 8, address 0x001). The answer is
      refused (status 0x02) while ``test_bist`` is low or MBIST is busy.
3     Read ``MBIST_STATUS`` (target 8, address 0x002) until done (bit 1)
      is set. Bit 2 is the overall fail, and bits 15:8 show which
      partitions failed.
4     For each failing partition, read ``BIST_FAIL`` (address 0x010) for
      the failing macros. The bit order is given in the MBIST map.
5     Read ``MBIST_CYCLES`` (target 8, address 0x003) if the run time is
      wanted. A run is estimated at about 10,500 cycles.
6     Set ``test_bist`` to 0 and configure the block as in section 5.
====  =====================================================================

The fail flags stay set until the next MBIST start or reset.

8 Hand-off views
================

The views that are handed to chip integration are listed in the following
table. They are built by the repository's Makefile from a clean checkout and
the installed tools.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - View
     - Level
     - Content
   * - Partition abstract and GDS
     - ``mtp_port``
     - LEF abstract, timing models at the sign-off corners, and GDS of the
       hardened partition, written from its routed database after the ECO
       stage (``make port-eco``)
   * - Assembled GDS
     - ``mtp_top``
     - The block with the eight partitions merged
   * - LEF
     - ``mtp_top``
     - Outline, pins and blockages of the block
   * - Liberty
     - ``mtp_top``
     - Timing model of the block at each corner
   * - Netlist
     - both
     - Final netlist with scan
   * - SPEF
     - both
     - Parasitics extracted from the final layout
   * - SDC
     - both
     - Constraints for ``func``, ``shift`` and ``mbist``
   * - Scan map
     - both
     - ``mtp_scan_map.csv`` from ``make maps``: ports, level, length and
       end flops of each of the 136 chains, with the stitched flop order of
       each level
   * - MBIST map
     - both
     - ``mtp_mbist_map.csv`` from ``make maps``: partition, instance path,
       master, collar fail flag, ``BIST_FAIL`` bit and position of each of
       the 128 macros
   * - Flat timing reports
     - both
     - Setup and hold across both levels with extracted parasitics

Timing figures on SRAM paths are estimates, because the SRAM timing comes
from the typical-only Liberty of the ASAP7 kit with a 10% derate. The state
of sign-off is given in the repository's README.

9 Exclusions
============

The block does not do the following.

- It does not receive frames or generate acknowledges. The shared receive
  engine does both.
- It does not add the preamble or the FCS, and it does not pace frames to
  the line rate. The MAC does both, throttling the block with
  ``mac_ready``.
- It does not steer a destination to another port. Each port serves only
  the messages that arrive on its own fabric port.
- It does not order frames across destinations.
- It has no ECC or parity on its SRAMs.
- It does not keep the MAC table through either test mode.
- It has no power gating or state retention.
