.. ===========================================================================
.. interface.rst : ports, formats and registers of Pisolite-MTP
.. ===========================================================================

=================================
Pisolite-MTP interface
=================================

Pisolite-MTP takes load, store and atomic messages from the accelerator
fabric on eight ports, packs them per destination into Ethernet frames, and
sends the frames to eight MAC ports. Frames are kept until a cumulative
acknowledge frees them, and a negative acknowledge replays one frame. This
document gives everything that is visible at the ports and registers of the
top level ``mtp_top`` and of the partition ``mtp_port``. Figures use the
built size of 32 destinations (``DESTINATIONS`` in ``mtp_pkg``).

All signals are synchronous to the rising edge of ``clk`` except ``rst_n``.
A bus is little-endian in bits. Byte *k* of a 256-bit word is bits
``[8k+7:8k]``. Multi-byte fields inside a frame are in network order, so the
most significant byte comes first.

1 Top-level ports
=================

Port *p* (0 to 7) of a per-port bus uses bit *p* of a 1-bit signal and bits
``[256p+255:256p]`` of a data bus. Port 0 is the westernmost partition
``u_port0``.

The top-level ports are listed in the following table.

================  =====  =======  ==============================================
Port              Dir    Width    Function
================  =====  =======  ==============================================
clk               in     1        Core clock, 941 ps
rst_n             in     1        Reset, active low, asynchronous
fab_valid         in     8        Message word valid, per port
fab_ready         out    8        Message word ready, per port, registered
fab_sop           in     8        First word of a message, per port
fab_data          in     2048     Message word, 256 bits per port
mac_valid         out    8        Frame word valid, per port
mac_ready         in     8        Frame word ready, per port
mac_sof           out    8        First word of a frame
mac_eof           out    8        Last word of a frame
mac_half          out    8        With mac_eof, only bytes 0 to 15 belong to the frame
mac_data          out    2048     Frame word, 256 bits per port
mgmt_in_valid     in     1        Management request word valid
mgmt_in_ready     out    1        Management request word ready, registered
mgmt_in_sop       in     1        First word of a management request
mgmt_in_data      in     64       Management request word
mgmt_out_valid    out    1        Management answer valid
mgmt_out_ready    in     1        Management answer ready
mgmt_out_data     out    64       Management answer
ack_valid         in     1        Acknowledge beat valid
ack_ready         out    1        Acknowledge beat ready, registered
ack_data          in     128      Two acknowledge records
test_mode         in     1        Scan test mode
test_bist         in     1        MBIST mode
scan_en           in     1        Scan shift enable
scan_in           in     136      Scan chain inputs
scan_out          out    136      Scan chain outputs
================  =====  =======  ==============================================

Every stream uses valid/ready flow control. A word is transferred in a cycle
in which valid and ready are both high. Once a sender raises valid, it holds
valid and the word stable until the word is transferred. Every ready output
is a register output and does not depend on valid in the same cycle. The
block's own valid outputs (``mac_valid``, ``mgmt_out_valid``) follow the
same rule, so ``mac_data`` and ``mgmt_out_data`` stay stable until taken.

Scan chain *16p + k* (k = 0 to 15) runs through partition *p*. Chains 128
to 135 hold the flops of the top level. ``test_mode``, ``test_bist`` and
``scan_en`` are static in every mode but scan shift.

2 Partition ports
=================

The partition ``mtp_port`` has the ports below. The top connects the
fabric and MAC streams of port *p* straight to ``u_port<p>`` through
buffers, and registers the side-edge ports on its own side.

The partition ports are listed in the following table.

================  =====  =======  ==============================================
Port              Dir    Width    Function
================  =====  =======  ==============================================
clk               in     1        Core clock
rst_n             in     1        Synchronous reset from the top, active low
in_valid          in     1        Message word valid (fab_valid[p])
in_ready          out    1        Message word ready, registered
in_sop            in     1        First word of a message
in_data           in     256      Message word
out_valid         out    1        Frame word valid
out_ready         in     1        Frame word ready
out_sof           out    1        First word of a frame
out_eof           out    1        Last word of a frame
out_half          out    1        Last word carries only bytes 0 to 15
out_data          out    256      Frame word
ack_valid         in     1        Acknowledge record valid
ack_nak           in     1        Record is a NAK
ack_conn          in     6        Connection
ack_seq           in     16       Sequence number
cfg_req           in     1        Configuration access, one-cycle pulse
cfg_write         in     1        Access is a write
cfg_addr          in     12       Register word address
cfg_wdata         in     32       Write data
cfg_rdata         out    32       Read data, valid with cfg_resp
cfg_resp          out    1        Access done, one-cycle pulse
bist_op           in     2        MBIST operation (idle, write, read, write and read)
bist_addr         in     8        MBIST address
bist_bg           in     2        MBIST data background
bist_invert       in     1        MBIST data inverted
bist_clear        in     1        Clears the MBIST fail flags
bist_fail         out    1        OR of the partition's 16 fail flags
test_mode         in     1        Scan test mode
test_bist         in     1        MBIST mode
scan_en           in     1        Scan shift enable
scan_in           in     16       Scan chain inputs
scan_out          out    16       Scan chain outputs
================  =====  =======  ==============================================

The partition takes one acknowledge record in every cycle in which
``ack_valid`` is high and has no ready. The top sends at most one access at
a time on the configuration bus and waits for ``cfg_resp`` before the next.
At the partition pins ``cfg_resp`` follows ``cfg_req`` within 16 cycles.

Every side-edge signal except ``scan_in``, ``scan_out``, ``scan_en`` and
``test_mode`` passes one register in the top on its way to or from an inner
partition, and two at the outer partitions ``u_port0``, ``u_port1``,
``u_port6`` and ``u_port7``. An outer partition therefore sees the same
sequence on its side-edge pins one cycle later than an inner one, and its
``cfg_rdata``, ``cfg_resp`` and ``bist_fail`` reach the top one cycle later.
The side-edge latency of each port, which is the number of top registers on
a side-edge path, is listed in the following table with its effect on the
replay latency of section 5.2, with no record for the port ahead of the
NAK, and on the time a configuration access takes.

=====  ==================  ===================  =====================
Port   Side-edge latency   Replay latency       Configuration access
       (cycles)            (cycles, at most)    (cycles added)
=====  ==================  ===================  =====================
0      2                   11                   2
1      2                   11                   2
2      1                   10                   0
3      1                   10                   0
4      1                   10                   0
5      1                   10                   0
6      2                   11                   2
7      2                   11                   2
=====  ==================  ===================  =====================

An access to an outer partition takes two cycles more than one to an inner
partition, one on the way out and one on the way back.

3 Messages
==========

A message is a 16-byte header and 0, 32 or 64 bytes of payload, carried in
16-byte granules. The header is in bits ``[127:0]`` of the first word, which
is marked by ``in_sop``. The granules follow in order, two to a word, low
half first. A message therefore takes 1, 2 or 3 words. The upper half of a
message's last word is ignored when the message has an odd number of
granules.

The header fields are listed in the following table. All other header bits
are carried to the frame unchanged.

=========  ==========  ======================================================
Bits       Field       Meaning
=========  ==========  ======================================================
[7:0]      kind        Load, store or atomic. Carried, not interpreted
[15:8]     dest        Destination, 0 to DESTINATIONS - 1
[17:16]    size        Payload: 0 for none, 1 for 32 bytes, 2 for 64 bytes
=========  ==========  ======================================================

A message is dropped, and counted in ``MSG_DROPPED``, when any of these
hold:

- its size field is 3, or its destination is ``DESTINATIONS`` or more. A
  message with size 3 is taken as one word, and any unmarked words that
  follow it are dropped words;
- its destination's connection is not enabled (section 5.3);
- a word with ``in_sop`` arrives before its last word, which ends the
  partial message. The marked word starts a new message.

A word without ``in_sop`` where a new message must begin is dropped and
counted in ``WORD_DROPPED``. After reset the partition therefore drops
words until the next marked one. A dropped message never appears in a
frame. Each port takes one message word in every cycle while frames drain
at the MAC's full rate.

4 Frames
========

4.1 Frame assembly
------------------

Messages are queued per destination in arrival order. The open frame of a
destination closes on any of these rules, and only at a message boundary:

- Fill: its payload reaches 512 bytes, or the next message for the
  destination would take it past 512 bytes. That message starts the next
  frame.
- Age: ``AGE_LIMIT`` cycles have passed since the header of its oldest
  message was taken, which makes the frame due. The frame closes no
  earlier than that and within ``2 * DESTINATIONS + 16`` counted cycles
  after it is due, unless the message being written for the destination
  is still arriving, in which case it closes after the message's last
  word. A cycle counts when closed frames can leave and fewer than 15 of
  them wait to be sent. Closed frames cannot leave while ``mac_ready`` is
  low, or while a new frame waits for ring space or a descriptor. A port
  holds 16 closed frames. On a port that sends and holds no other frame,
  with ``mac_ready`` high, the first word of a closed frame is on
  ``mac_data`` at most 11 cycles after the close, so a due frame starts at
  most ``2 * DESTINATIONS + 27`` cycles after it is due when every cycle
  counts. Each frame sent ahead of it adds its length in words. While the
  MAC cannot carry the frames as fast as messages arrive, for example while
  a backlog drains, these frames wait and a due frame stays open, taking
  further messages, until there is room. Due frames then close in
  round-robin order of their destinations.
- Storage pressure: fewer than 16 of the 128 queue blocks are outside the
  open frames. Blocks of closed frames still waiting to be sent count as
  outside, since they drain without further input. The open frame with the
  most bytes closes first.

A frame's payload is the concatenation of its messages in arrival order,
each message's header and payload granules included. Frames of one
destination are sent in the order in which they closed. The order of frames
of different destinations is free. A new frame waits for a frame
descriptor and 17 words of retransmit ring, so ``in_ready`` can fall when
acknowledges stop.

4.2 Frame format
----------------

A frame is one 32-byte header word followed by its payload words. Payload
granule *2i* is the low half of payload word *i* and granule *2i + 1* its
upper half. A frame with one granule of payload is padded with a zero
granule to Ethernet's 64-byte minimum. A frame with any other odd number of
granules ends with a word whose upper half is zero and ``out_half`` high.
A frame is therefore 2 to 17 words long.

The header word's bytes are listed in the following table.

=======  =============  =====================================================
Bytes    Field          Source
=======  =============  =====================================================
0-5      Destination    MAC table entry of the connection
6-11     Source         ``SRC_MAC_HI`` and ``SRC_MAC_LO``
12-13    TPID           0x8100
14-15    TCI            Priority (``VLAN`` bits 6:4), 0, VLAN ID bits 11:8 from
                        ``VLAN`` bits 3:0, VLAN ID bits 7:0 from the table entry
16-17    EtherType      ``ETHERTYPE``
18       Version        0x01
19       Flags          0x00
20       Connection     Destination index
21       Messages       Number of messages in the frame
22-23    Sequence       The connection's sequence number for this frame
24-25    Length         Payload bytes, padding excluded
26-31    Reserved       0x00
=======  =============  =====================================================

A replayed frame is sent exactly as it was first sent. ``out_sof`` marks
the header word and ``out_eof`` the last word. Each port sends one frame
word in every cycle while it has frames and the MAC is ready, with no idle
cycle between frames, also where a replay follows a new frame. The one
exception is a flush that discards closed frames (section 5.3).

5 Acknowledges and connections
==============================

5.1 Records
-----------

An acknowledge beat on ``ack_data`` holds two 64-bit records, record 0 in
bits ``[63:0]`` and record 1 in bits ``[127:64]``. Record 0 is the older.

The record fields are listed in the following table. Other bits are
ignored.

=========  =========  =======================================================
Bits       Field      Meaning
=========  =========  =======================================================
[0]        valid      The record is present
[1]        nak        0 for ACK, 1 for NAK
[4:2]      port       Partition
[13:8]     conn       Connection (destination index)
[31:16]    seq        Sequence number
=========  =========  =======================================================

The top keeps an eight-entry queue of records for each port and passes one
record a cycle to each partition. ``ack_ready`` is high only while every
queue can take two more records beyond those already accepted, so no record
is ever lost. Records to one port are applied in arrival order. A
partition applies one record in every cycle, including back-to-back records
on one connection.

5.2 Sequence window
-------------------

Each connection has ``next_seq``, the sequence number of its next new frame,
and ``unacked_seq``, that of its oldest unacknowledged frame. Sequence
numbers are 16 bits and wrap. A number *n* is in the window when
``(n - unacked_seq) mod 2^16`` is less than ``(next_seq - unacked_seq) mod
2^16``. A frame takes its sequence number and increments ``next_seq`` when
its header is built.

- ACK *n* covers every frame up to and including *n*. When *n* is in the
  window, it sets ``unacked_seq`` to *n + 1* and frees those frames. A frame that such an ACK covers while
  its first transmission is still leaving is completed on ``out_*`` and
  then freed. An ACK
  outside the window is dropped and counted in ``ACK_STALE``. An ACK is
  applied in one cycle, and a record in the next cycle on the same
  connection sees its result.
- NAK *n* asks for frame *n* to be sent again. When *n* is in the window,
  frame *n* is replayed once, however many NAKs name it before its replay
  starts. A NAK that arrives while frame *n* is being replayed is absorbed.
  Whether a NAK taken in the last 12 cycles before the replay's last word
  leaves is absorbed or causes one more replay is free.
  A NAK outside the window is dropped and counted in ``NAK_DROPPED``.
- A record whose connection is ``DESTINATIONS`` or more is outside every
  window. It is counted in ``ACK_STALE`` or ``NAK_DROPPED`` and changes
  nothing else.
- An ACK or a flush that covers a frame whose replay is owed cancels the
  replay if it reaches the partition before the replay is picked, and the
  replay is sent otherwise. The replay is picked 4 cycles before its first
  word on ``mac_data`` when ``mac_ready`` is high in between, and at most
  one cycle earlier for each cycle with ``mac_ready`` low in between. At
  the ports, with ``mac_ready`` high, an ACK taken at ``ack_data`` at least
  10 cycles (11 at the outer ports) before that first word would leave, or
  a flush answered at least 3 cycles (2 at the outer ports) before it,
  cancels the replay. Each cycle with ``mac_ready`` low between the ACK or
  the flush's answer and the replay's first word adds one cycle to these
  figures. On a port that sends nothing else, an ACK taken after the NAK
  therefore never cancels its replay.
- Replay requests of different frames are served in a free order. A replay
  starts only at a frame boundary, and takes priority over new frames.
- From the cycle in which a NAK is taken at ``ack_data`` to the first word
  of the replayed frame on ``mac_data`` is at most 12 cycles, when no other
  frame is being sent or replayed on that port, no record for the port
  waits ahead of the NAK in the top's queue and ``mac_ready`` is high. Each
  cycle that the NAK waits in the top's queue adds one cycle.

At most 32 frames of a port are in flight.

5.3 Connection control
----------------------

After reset every connection is disabled, with both sequence numbers 0.
Writing ``CONN_START`` with a connection and a sequence number *s* sets
``next_seq`` and ``unacked_seq`` to *s* and enables the connection. A
``CONN_START`` to an enabled connection is ignored.

Writing ``CONN_FLUSH`` disables the connection and treats all of its frames
in flight as acknowledged, including any replay request. Its queued
messages and closed frames that have not started are discarded, and its
messages are dropped until the next ``CONN_START``. A frame of that
connection that has been given its sequence number is completed on
``out_*`` and then freed. ``unacked_seq`` is set to ``next_seq``. Messages
discarded by a flush are not counted in ``MSG_DROPPED``. A ``CONN_START``
that follows a flush never releases a message that was queued before the
flush. The frame builder reads a discarded frame out of the queue to free
its blocks, one payload word a cycle and at least 3 cycles a frame, so
``mac_valid`` can stay low for that time while frames of other connections
wait behind it, at most 255 cycles for the 16 closed frames a port holds.

A ``CONN_START`` is answered once it has acted. The flush takes the
connection's open frame for discard within a few cycles of its answer and
waits for no frame to leave, however many closed frames of the port wait
for the MAC, a descriptor or ring space, so a ``CONN_START`` right after it
is answered within the access time of section 2, whatever flushes of other
connections came before it. The fabric can send to the connection as
soon as the answer leaves, and no message taken after the answer is
dropped.

A message of the connection with a word among the last four taken at
``fab_data`` up to the cycle in which the request's last word is taken at
``mgmt_in_data``, or with its header taken after that and before the answer
leaves on ``mgmt_out_data``, is handled as if it had come before the command
or after it, and which is free, because up to four taken words wait in the
port's input registers. A message dropped because its
connection is disabled is counted in ``MSG_DROPPED``, and one discarded by
a flush is not.

A ``CONN_START`` to an enabled connection and a ``CONN_FLUSH`` of a
disabled one change nothing. They are answered with status 0x00, as are the
commands that test mode ignores (section 8).

5.4 Retransmit timer
--------------------

When frames are in flight and the oldest of them has not been freed for
``RETX_LIMIT`` cycles, that frame is replayed as if a NAK named it, and the
count starts again. ``RETX_LIMIT`` of 0 turns the timer off.

The count starts when the oldest frame is freed, when the timer expires and
while no frame is in flight. A new non-zero ``RETX_LIMIT`` acts from the
next start, so a count in progress runs to its old limit. A write of 0
stops the timer at once, and a non-zero value written while the timer is
off starts a count at once.

6 Management
============

6.1 Packets
-----------

A request is two words on ``mgmt_in_data``. The first carries
``mgmt_in_sop`` and the second does not. Every request gets one answer
word on ``mgmt_out_data``, and answers come in request order. One request
is served at a time. The top registers each word at the pins before its
two-entry buffer, and ``mgmt_in_ready`` counts that word, so words sent back
to back are taken at two in three cycles.

The request fields are listed in the following table.

=========  =========  ========  ============================================
Word       Bits       Field     Meaning
=========  =========  ========  ============================================
0          [63:56]    opcode    0x01 read, 0x02 write
0          [55:48]    tag       Returned in the answer
0          [47:44]    target    0 to 7 for partition u_port0 to u_port7, 8 for the top
0          [43:32]    address   Register word address
1          [31:0]     data      Write data, ignored by a read
=========  =========  ========  ============================================

Other bits are ignored.

The answer fields are listed in the following table.

=========  =========  =======================================================
Bits       Field      Meaning
=========  =========  =======================================================
[63:56]    status     0x00 done, 0x01 unknown opcode or target, 0x02 refused
[55:48]    tag        The request's tag
[47:44]    target     The request's target
[43:32]    address    The request's address
[31:0]     data       Read data, 0 for a write or a failed request
=========  =========  =======================================================

A first word without ``mgmt_in_sop`` is dropped and counted in
``MGMT_DROPPED``. A word with ``mgmt_in_sop`` in the second position ends
the partial request, which is dropped and counted, and starts a new one.
After reset the decoder therefore drops words until the next marked one.

6.2 Top registers
-----------------

The top-level registers (target 8) are listed in the following table.
Unlisted addresses read 0 and ignore writes.

=======  ==============  ====  ===============================================
Address  Name            Type  Function
=======  ==============  ====  ===============================================
0x000    TOP_ID          RO    0x4D545400
0x001    MBIST_CTRL      WO    Bit 0 starts MBIST. Refused (status 0x02) while
                               test_bist is low or MBIST is busy
0x002    MBIST_STATUS    RO    Bit 0 busy, bit 1 done, bit 2 fail, bits 15:8
                               fail summary of partitions 7 to 0
0x003    MBIST_CYCLES    RO    Cycles from the start to done
0x004    MGMT_DROPPED    RO    Dropped management words and requests
=======  ==============  ====  ===============================================

A read of ``MGMT_DROPPED`` may count words dropped after its request was
taken and before its answer leaves. A write to ``MBIST_CTRL`` is refused
whatever its data while ``test_bist`` is low or MBIST is busy, and one with
bit 0 clear otherwise does nothing and is answered with status 0x00. A
write to a read-only register is answered with status 0x00 and ignored,
and a read of ``MBIST_CTRL`` returns 0 with status 0x00.

6.3 Partition registers
-----------------------

The registers of each partition (targets 0 to 7) are listed in the
following table. Unlisted addresses read 0 and ignore writes. Counters are
32 bits, wrap, and are cleared by reset only. A counter read returns its
value before or after an increment in the same cycle, which one is free.
``FRAMES_SENT`` and ``REPLAYS`` count a frame once its last word is taken
on ``mac_data``, and the count follows that word by 3 cycles. A write to a
read-only register is answered with status 0x00 and ignored, and a read of
a write-only register returns 0 with status 0x00 and sends no command.

=============  ==============  ====  =========================================
Address        Name            Type  Function
=============  ==============  ====  =========================================
0x000          PORT_ID         RO    0x4D5450 in bits 31:8, DESTINATIONS in 7:0
0x001          AGE_LIMIT       RW    Bits 15:0, frame age limit in cycles. Reset 256
0x002          RETX_LIMIT      RW    Bits 19:0, retransmit timer in cycles. Reset 0x10000
0x003          VLAN            RW    Bits 3:0 VLAN ID 11:8, bits 6:4 priority. Reset 0
0x004          ETHERTYPE       RW    Bits 15:0. Reset 0x88B5
0x005          SRC_MAC_LO      RW    Source MAC bits 31:0. Reset 0
0x006          SRC_MAC_HI      RW    Source MAC bits 47:32 in 15:0. Reset 0
0x008          CONN_START      WO    Bits 21:16 connection, bits 15:0 sequence number
0x009          CONN_FLUSH      WO    Bits 5:0 connection
0x00A          CONN_ENABLE0    RO    Enable of connections 31 to 0
0x00B          CONN_ENABLE1    RO    Enable of connections 55 to 32
0x010          BIST_FAIL       RO    Bits 15:0, sticky MBIST fail flag per macro
0x020          FRAMES_SENT     RO    New frames sent
0x021          REPLAYS         RO    Frames replayed
0x022          MSG_DROPPED     RO    Messages dropped
0x023          WORD_DROPPED    RO    Words dropped outside a message
0x024          ACK_STALE       RO    ACKs outside the window
0x025          NAK_DROPPED     RO    NAKs outside the window
0x100 + 2d     MAC_LO(d)       RW    MAC bits 31:0 of destination d
0x101 + 2d     MAC_HI(d)       RW    MAC bits 47:32 in 15:0, VLAN ID bits 7:0 in 23:16
0x200 + d      CONN_STATE(d)   RO    next_seq in 31:16, unacked_seq in 15:0
=============  ==============  ====  =========================================

A write to ``MAC_LO(d)`` is held in the partition's one staging register,
whatever *d* is. A write to
``MAC_HI(d)`` writes both halves of entry *d* in one cycle, the low half
from the staging register. A frame header built in the same cycle as that
write uses the old entry or the new one, whole, and which one is free. A
read of ``MAC_LO(d)`` or ``MAC_HI(d)`` returns the table entry. The table
holds 64 entries, so destinations 0 to 55 can be written at any size.

7 MBIST
=======

MBIST runs while ``test_bist`` is high. A write of 1 to ``MBIST_CTRL``
starts it. The controller runs March C- with four data backgrounds over 256
addresses on all 128 macros at once. Two passes over the queue RAMs follow,
first with the inverted and then with the true background, in which each
cycle writes address *a* and reads address *a - 1* of the same RAM. Done is
then set in ``MBIST_STATUS``. MBIST finishes in under 30,000 cycles.

A macro ignores operations at addresses beyond its depth. Each macro has a
sticky fail flag, set by any read bit that differs from the expected data.
The flags are cleared when MBIST starts and by reset. They are read in
``BIST_FAIL`` of each partition while ``test_bist`` is still high, so a
faulty bit is reported by partition and macro.

The fail flag bits of ``BIST_FAIL`` are listed in the following table.

========  =================  ====================================
Bit       Macro instance     Type
========  =================  ====================================
0 to 7    u_qram0 to 7       fakeregfile_128x64, queue data
8 to 11   u_ring0 to 3       fakeram_256x64, retransmit ring
12        u_link             fakeram7_256x32, queue links
13        u_desc             fakeram_32x46, frame descriptors
14        u_dtab0            fakeram7_64x28, MAC table bits 27:0
15        u_dtab1            fakeram7_64x28, MAC table bits 55:28
========  =================  ====================================

8 Reset and test modes
======================

``rst_n`` is asynchronous at the port and is synchronized by two flops, so
it must be held low for at least 9 cycles of ``clk``. That covers the
synchronizer, the reset pipeline to the outer partitions, which is one
stage longer than to the inner ones, and one clear cycle. While the
synchronized reset is asserted, no port is ready:
``fab_ready``, ``mgmt_in_ready`` and ``ack_ready`` are low and
``mac_valid`` and ``mgmt_out_valid`` are low. A transfer taken between the
fall of ``rst_n`` and the synchronized reset reaching the port's logic is
discarded by the reset. Reset overrides the handshake rules of section 1,
so a frame or answer that is cut by reset ends without its last word, and
the receiver must discard it. The ports are ready again within 8 cycles of
``rst_n`` rising.

Reset clears every register, counter, queue and connection, and sets the
registers to their reset values. SRAM contents survive reset, but queued
frames and frames in flight are lost with their state. The MAC table keeps
its entries. There is one clock, so no reset crosses between clocks.

While ``test_bist`` is high, the functional logic of every partition and
the acknowledge fan-out are held in reset and their ports are not ready.
The management path, the MBIST controller and collars and the fail flags
stay live. The read-write partition registers of section 6.3 keep their
values, while connections and counters are reset. A ``CONN_START`` or
``CONN_FLUSH`` in this mode is ignored, and a ``MAC_HI`` write is lost
because the collars drive the table RAMs, while a ``MAC_LO`` write still
loads the staging register. Each of these is answered with status 0x00. A
MAC table read in this mode is answered with status 0x00 and not with the
entry, but with the last word that the table RAMs put out, from the last
functional read or from MBIST. Both
test modes leave every SRAM undefined, so the MAC table must be written
again before traffic. After ``test_bist`` falls, ``ack_ready`` is high
again within 3 cycles and ``fab_ready`` within 4 cycles at the inner ports
and 5 at the outer ones. This mode does not hold ``mgmt_in_ready`` low.
