.. ===========================================================================
.. integration.rst : chip integration notes for Pisolite-MTP
.. ===========================================================================

==============================
Pisolite-MTP integration notes
==============================

1 Placement
===========

Pisolite-MTP is a hard block placed as a strip between the fabric to the
north and the MAC and SerDes column to the south. It holds eight
partitions, ``u_port0`` to ``u_port7`` from west to east in the MAC's port
order, with the top logic in a centre region between ``u_port3`` and
``u_port4``. The western partitions are mirrored (MY), which turns their
side edge toward the centre. The chip sees this only in the positions of
the port pins. The block measures 1,522.368 x 166.320 um (run top_n6_eco),
with partitions of 177.984 x 162.000 um and channels of 10.368 um, and the
size of a build is the outline of its GDS.

The pin sides of the block are listed in the following table. The pin
shapes and their labels are in the block's GDS.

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
The static IR drop is shared as 2.4% for the top and 0.6% for each
partition, on the assumption that the bumps deliver the nominal supply.
In the partition, sign-off measured 0.47% (run port_n4). At the top, the
project's check with each partition's current taken along its supply
straps measured 0.81% on VDD and 0.79% on VSS (run top_n6_eco). Sign-off's
own reading of the top, 6.11%, takes each partition's current at the
centre of each strap and is not a drop that the block sees.

2 Clock and reset
=================

2.1 Clock
---------

The block has one clock, ``clk``, with a period of 941 ps in functional use
and MBIST, and 5 ns in scan shift. It has no other clock and no asynchronous
domain. The clock runs from its pin in a balanced trunk to a tap beside each
partition and through each partition's own tree. The port budgets of
section 3 count from the mean arrival of ``clk`` at the block's registers,
not from its pin. The chip's registers that face the block must therefore
be clocked in step with the block's registers, so the clock must reach the
block's ``clk`` pin earlier than those registers by the block's insertion
delay. The mean arrivals measured by sign-off are listed in the following
table.

===========  ==========================  ==========================
Corner       mtp_top (run top_n6_eco)    mtp_port (run port_n4)
===========  ==========================  ==========================
SS           768 ps                      311 ps
TT           594 ps                      232 ps
FF           495 ps                      188 ps
===========  ==========================  ==========================

The clock must run during reset, because the reset is synchronous behind the
synchronizer.

2.2 Reset
---------

``rst_n`` is active low and may be asserted and released asynchronously. It
is synchronized by two flops and reaches the partitions through a reset
register in the top, and the outer partitions (``u_port0``, ``u_port1``,
``u_port6`` and ``u_port7``) through one more relay register. The reset
path and its minimum length are given in Pisolite-MTP specification,
section 5. The sequence is listed in the following table.

====  =====================================================================
Step  Action
====  =====================================================================
1     Stop the senders on ``fab_*``, ``mgmt_in_*`` and ``ack_*``.
2     Hold ``rst_n`` low for at least 9 cycles of a running ``clk``.
3     Release ``rst_n``. Every port is ready again within 8 cycles.
4     Configure the block as in section 5.
====  =====================================================================

Up to seven cycles pass between the fall of ``rst_n`` and the reset reaching
the port logic of ports 2 to 5, up to eight at ports 0, 1, 6 and 7, and
fewer at the management and acknowledge ports. During that time the ports
can still accept transfers, and such a transfer is discarded by the reset.
A sender that does not stop first must treat whatever it hands over in the
first 9 cycles of a reset as lost.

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
table. Each figure is the delay outside the block, counted from the mean
clock arrival of section 2.1, for inputs and outputs alike.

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

``rst_n`` is asynchronous. Inside the block its path to the first
synchronizer flop is bounded to one period and has no hold check.

Each input is assumed to be driven by a ``BUFx4_ASAP7_75t_L``, and each
output to carry 5 fF. Every stream uses valid/ready flow control as given in
Pisolite-MTP interface, section 1. Every ready output is a register output
and does not depend on valid in the same cycle. No path runs from an input
port to an output port without a register, so the block adds no
combinational path to the chip. Traffic must be stopped before
``test_mode`` or ``test_bist`` is changed, because either one ends the
traffic in flight.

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
   * - A6
     - The first replayed word leaves on ``mac_data`` at most 10 cycles
       after its NAK is taken at ports 2 to 5, and at most 11 cycles at the
       outer ports 0, 1, 6 and 7, when no record for the port waits ahead
       of the NAK (Pisolite-MTP interface, section 2). Each record ahead of
       it in the top's queue adds one cycle, since the queue passes one
       record a cycle to each partition. A receive engine that times out on
       a replay must allow for this.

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
has fallen. An access to an outer partition takes two cycles more than one
to an inner partition, and the decoder waits for each answer, so the host
sees only a longer access. The sequence in each case is listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - After
     - Steps
   * - Power-up
     - Reset as in section 2.2. Write ``SRC_MAC_LO``, ``SRC_MAC_HI``,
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
to 135 hold the top's flops. No chain crosses a level. The scan ports of
the partitions pass no relay register, so a partition chain has the same
length at every port, while the relay registers are top flops on the top's
chains. The scan map gives each chain's ports,
length and end flops. On the final databases of runs port_n4 and top_n6_eco
a partition chain holds 666 flops and a top chain 443 or 444. The entry sequence
is listed in the following table.

====  =====================================================================
Step  Action
====  =====================================================================
1     Stop traffic on every stream.
2     Set ``test_mode`` to 1 and ``test_bist`` to 0, and run ``clk`` at a
      period of 5 ns or more.
3     Set ``scan_en`` to 1 and shift for as many cycles as the longest
      chain in the scan map.
4     Set ``scan_en`` to 0 for the capture cycles, then shift out as in
      step 3.
5     Set ``scan_en`` and ``test_mode`` to 0, and configure the block as
      after power-up (section 5).
====  =====================================================================

The shift is timed in the ``shift`` mode. The capture cycles
(``test_mode`` = 1, ``scan_en`` = 0) belong to none of the three timed
modes, so their timing has not been checked.

7.2 MBIST
---------

MBIST runs at speed with ``test_bist`` = 1, ``test_mode`` = 0 and
``scan_en`` = 0, and is controlled over the management stream. The
procedure is listed in the following table, where target 8 is the top and
targets 0 to 7 are the partitions.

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
      the failing macros. The MBIST map gives the macro of each bit.
5     Read ``MBIST_CYCLES`` (target 8, address 0x003) if the run time is
      wanted.
6     Set ``test_bist`` to 0 and configure the block as in section 5.
====  =====================================================================

The outer partitions run one cycle behind the inner ones, and the controller
waits for their flags before it sets done, so the procedure is the same for
every partition. The bench measured 10,516 cycles from start to done (top
sign-off on run top_n6_eco), and the relay stage does not change the count
(Pisolite-MTP specification, section 6.2). The fail flags stay set until the
next MBIST start or reset.

8 Hand-off views
================

8.1 Views
---------

The views are built by ``make handoff`` into ``build/handoff``, from the
final databases of both levels. The partition's database is the one after
its ECO stage. The views and their use are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Use
   * - ``mtp_top/mtp_top.gds``
     - The block with the eight partitions merged, for the chip's GDS
   * - ``mtp_top/mtp_top.v``
     - Final netlist of the top with scan. It instantiates ``mtp_port``
       eight times, whose netlist is ``mtp_port/mtp_port.v``. Both are read
       for chip netlists, gate-level simulation and flat timing
   * - ``mtp_top/mtp_top_{SS,TT,FF}.spef``
     - Parasitics of the top, read at the top
   * - ``mtp_top/mtp_top_{func,shift,mbist}.sdc``
     - Constraints of the block in each mode, for timing the block alone
       with its netlists and parasitics
   * - ``mtp_port/mtp_port.gds``
     - The partition, for reference. It is already merged in the top's GDS
   * - ``mtp_port/mtp_port.lef``
     - Abstract of the partition, for tools that read the top with the
       partition as a macro
   * - ``mtp_port/mtp_port_{SS,TT,FF}.lib``
     - Timing model of the partition at each corner, for timing the top
       with the partition as a cell, as the top's sign-off does
   * - ``mtp_port/mtp_port.v``
     - Final netlist of the partition with scan
   * - ``mtp_port/mtp_port_{SS,TT,FF}.spef``
     - Parasitics of the partition, read once for each instance with
       ``-path u_port<p>``
   * - ``mtp_port/mtp_port_{func,shift,mbist}.sdc``
     - Constraints of the partition in each mode
   * - ``maps/mtp_scan_map.csv``
     - Each of the 136 chains with its ``scan_in`` and ``scan_out`` ports,
       level, instance, length and first and last flop. The flop order of
       each level is in ``maps/mtp_port_scan_order.txt`` and
       ``maps/mtp_top_scan_order.txt``
   * - ``maps/mtp_mbist_map.csv``
     - Each of the 128 macros with its partition, instance path, master,
       collar fail flag, ``BIST_FAIL`` bit and position
   * - ``flat_timing/``
     - Setup and hold reports of every mode at SS and FF across both levels
       with extracted parasitics, and their summary
   * - ``MANIFEST.txt``
     - Each file with its size, SHA-256 and the run it came from

Each SDC is written by ``write_sdc`` from the mode's constraints, read on
the final layout with the parasitics of all three corners, so it sources no
other file. Its port budgets count from the clock pin of one register that
lies near the mean clock arrival at every corner. Times are in ps and
capacitances in fF. ASAP7 has one set of extraction rules, so the three
SPEF files of a level are the same extraction. The SRAM timing comes from
the typical-only Liberty of the ASAP7 kit with a 10% derate, so every
figure on an SRAM path is an estimate.

The SRAM macros of the ASAP7 kit have no layout, so the five macro cells
in both GDS files are empty and the chip's GDS must fill them. No LEF and no Liberty of ``mtp_top`` are built. The
block's outline and pins are read from its GDS.

8.2 Checks
----------

The checks behind each view are listed in the following table, with the
runs in which they were made.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Checked against
   * - Both GDS
     - ``signoff`` drc and lvs pass on the GDS of runs port_n4 and
       top_n6_eco. The DRC deck ran on 62 of the partition's 306 windows and
       on 521 of the top's 2,601, and did not judge the rules that stock
       blocks also break. The SRAMs were taken as their LEF pins. ASAP7 has no LVS deck,
       so the metal was traced to the cell pins, and the top's LVS traces
       the partitions to their pins only. In packing, the top's GDS must place the partition cell eight
       times, with the outline, the number of subcells and the shapes of
       its own that the partition's GDS gives
   * - Partition LEF and Liberty
     - The top's sign-off (macros check) found the LEF equal to the one that
       its layout was made with, and the Liberty pins equal to the LEF's.
       The top was timed with the Liberty views. The levels check, which
       requires the partition's own sign-off run to pass on the same GDS and
       RTL, passes (runs port_n4 and top_n6_eco). ``signoff`` does not
       compare the Liberty's timing with the routed partition.
       ``write_timing_model`` leaves the SDC's timing derates out. The top's
       ``set_timing_derate -cell_delay`` scales every cell arc by 5%, the
       partition's clock-to-output arcs included, but no setup or hold
       check. The views therefore carry each input's setup and hold values
       measured inside the partition with the derates, written over the
       model's, and keep the model's output arcs, to which the top applies
       the 5% once. Each view is refused where an output's arrival measured
       with the partition's derates exceeds its arc scaled by the top's by
       more than 0.25 ps (0.000 ps on all 311 outputs at SS, TT and FF,
       in the views after global placement, in those of the routed
       partition of run port_f1 and in those after the ECO stage of run
       port_f2). The runs named here
       used views without the input values (``in_data[140]`` at FF: 121.2
       ps of hold in the view, 134.9 ps measured with the derates, 138.2 ps
       in flat timing). Flat timing times the paths across the boundary
       without the Liberty
   * - Netlists
     - ``signoff`` equiv and rtl prove them equal to the synthesized
       netlist and the RTL with ``scan_en`` and ``test_mode`` at 0, and
       gatesim passes the bench on them (runs port_n4 and top_n6_eco)
   * - SPEF
     - ``signoff`` parasitics finds every loaded net annotated, 72,624 in
       the partition and 32,862 in the top (runs port_n4 and top_n6_eco)
   * - SDC
     - In packing, each is compared with the constraints that sign-off read
       at SS, TT and FF, and must be the same apart from the reference
       register. In the last packing, of runs port_eco and top_s10, the
       reference register lay within 0.1 ps of the mean clock arrival at
       every corner. Read alone
       in a fresh OpenSTA session on the hand-off netlists, the partition's
       ``func`` SDC and the top's ``shift`` SDC were written back unchanged
   * - Scan map
     - ``scripts/scan_shift`` shifted through all 136 chains on the final
       databases of runs top_n6_eco and port_n4. The map itself comes from run
       top_s10 with the partition of run port_eco. In packing, every chain
       must appear once with its ports, length and end flops
   * - MBIST map
     - ``scripts/mbist_netlist`` reported a stuck bit in all 128 macros at
       once and in ``u_port5`` ``u_ring2`` alone, by partition and macro, on
       the final netlists of runs top_n6_eco and port_n4. In packing, every
       partition must list each of its 16 fail bits once
   * - Flat timing
     - ``scripts/flat_timing.tcl`` on the sign-off netlists and SPEF of
       runs top_n6_eco and port_n4, every driver annotated, with the ports
       counted from the reference register of the top's sign-off

8.3 Building the views
----------------------

``make handoff`` builds the partition views, the top's final database, the
maps and sign-off, and then packs. ``make handoff-pack`` packs the results
that are there without building. It fails before copying anything when a
source is missing, naming each missing file, and also when the GDS, a
database, the partition views or the partition's sign-off run is not the
one that the sign-off runs recorded among their inputs. The GDS check and
the SDC comparison of section 8.2 run after the copy, and a failure there
leaves the folder without its manifest. The logs of the packing are kept in
``build/checks/handoff``. The sources can be pointed at the folders of an
earlier run with the ``HANDOFF_*`` variables of ``handoff.mk``.

The state of sign-off is given in the repository's README. The partition
ends SIGNOFF PASS (run port_n4) and the top SIGNOFF OPEN on electrical and
IR drop (run top_n6_eco), and flat timing fails by 2.0 ps of setup at SS
and 8.4 ps of hold at FF, both into ``u_port1``.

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
