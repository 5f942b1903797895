.. ===========================================================================
.. spec.rst : specification of Pisolite-MTP
.. ===========================================================================

==========================
Pisolite-MTP specification
==========================

1 Design
========

Pisolite-MTP packs load, store and atomic messages from the accelerator
fabric into Ethernet frames for eight 200G ports. Messages are queued per
destination, and a frame closes when its destination has 512 bytes or when
its oldest message has waited a programmed time. Each frame is kept in a
retransmit buffer until a cumulative acknowledge frees it, and a negative
acknowledge replays one frame. The block runs on one 941 ps clock in ASAP7.

The block has two levels. The partition ``mtp_port`` serves one port. It is
hardened once and placed eight times as ``u_port0`` to ``u_port7``. The top
``mtp_top`` holds the management decoder, the acknowledge fan-out, the MBIST
controller, test control and reset, and places the partitions in a strip
between the fabric to the north and the MAC and SerDes column to the south.
Ports, formats and registers are specified in Pisolite-MTP interface, which
is normative for everything seen at the ports.

The fixed names are listed in the following table. They are used in all
levels, SDC, configuration and limits files.

=====================================  ==========================================
Item                                   Name
=====================================  ==========================================
Levels                                 ``mtp_top``, ``mtp_port``
Partition instances, west to east      ``u_port0`` to ``u_port7``
Clock                                  ``clk``
Reset                                  ``rst_n``, active low
Modes                                  ``func``, ``shift``, ``mbist``
Test ports                             ``test_mode``, ``test_bist``, ``scan_en``,
                                       ``scan_in*``, ``scan_out*``
Top port prefixes                      ``fab_``, ``mac_``, ``mgmt_``, ``ack_``,
                                       ``scan_``, ``test_``
Partition port prefixes                ``in_``, ``out_``, ``ack_``, ``cfg_``,
                                       ``bist_``, ``scan_``, ``test_``
Sizing parameter                       ``DESTINATIONS`` in ``mtp_pkg``, 32
                                       (48 planned, 32 to 56 allowed)
=====================================  ==========================================

A port moves one 256-bit word a cycle in each direction. At 941 ps this is
256 / 0.941 = 272 Gb/s, which leaves headroom over the 200 Gb/s line for the
frame headers and for replays. Figures in this document are for 32
destinations, the size chosen in section 7.2.

2 Partition
===========

2.1 Units and data flow
-----------------------

Messages enter on the north edge, are queued per destination, and leave as
frames on the south edge. The units are listed in data-flow order in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Unit
     - Module
     - Function
   * - Ingress and queue writer
     - ``mtp_ingress``
     - Takes one message word a cycle, reads the header, packs 16-byte
       granules into the destination's tail block and writes the queue RAMs
   * - Queue manager
     - ``mtp_queue``
     - Keeps the open frame of each destination, the block free map and the
       link RAM, hands closed frames to the frame builder and frees blocks
       as they are read
   * - Fill-or-timeout scheduler
     - ``mtp_scheduler``
     - Closes at most one frame a cycle on fill, age or storage pressure
   * - Frame builder
     - ``mtp_framer``
     - Assigns the sequence number, reads the MAC table, builds the header
       word, streams the payload, and writes the retransmit ring and the
       frame descriptor
   * - Acknowledge-and-free unit
     - ``mtp_ackfree``
     - Applies one acknowledge a cycle to connection state, clears the tags
       of acknowledged frames, reclaims ring space in order and turns a NAK
       into a replay request
   * - Replay reader
     - ``mtp_replay``
     - Reads requested frames from the ring, with priority over new frames
       at frame boundaries
   * - Egress
     - ``mtp_egress``
     - Selects between new and replayed frames and registers ``out_*``
   * - Port registers
     - ``mtp_port_regs``
     - Serve the configuration bus

SRAMs, clock gates and the reset synchronizer are placed behind wrappers.
Each SRAM wrapper contains the MBIST collar of its macro.

The ingress takes ``in_valid``, ``in_sop`` and ``in_data`` into a capture
register at the pins, with no enable, reset or decode ahead of it, so that
the 383 ps left inside the partition (section 8.1) hold only wire. The
ready that went with a word is registered beside it, and the word counts as
taken one cycle after the pins, with the time stamp of the cycle in which it
was at the pins. Behind the capture register, a stage register and a skid
buffer of two entries absorb the two words that can follow a stall, the one
in the capture register and the one taken at the pins while ``in_ready``
falls. ``in_ready`` is a register and assumes a word in flight whenever it
was high, so it never depends on ``in_valid``. It is high in the next cycle
when the skid entries still in use after this cycle, plus one if
``in_ready`` is high now, are at most one. Under a sustained stall the port
therefore takes exactly two words after the first stalled cycle, and the
skid buffer fills to its second entry. With no stall, one word is taken
every cycle.

2.2 Queueing and frame closing
------------------------------

A message is 16, 48 or 80 bytes (1, 3 or 5 granules). It arrives as 1, 2 or
3 words with the header in the low half of the first word, which is marked
by ``in_sop``. The queue stores granules densely in 128 blocks of 64 bytes,
8 KB in all. A block is one row across the eight queue RAMs, and each of its
four granule positions is a pair of RAMs with its own write address. A word
that straddles two blocks is therefore written in one cycle. The open frame
of a destination is a linked list of blocks.

A frame closes on fill, on age or on storage pressure, and only at a message
boundary. The rules and their bounds are given in Pisolite-MTP interface,
section 4.1. The ingress tells the scheduler which destination it is
writing, and that destination is not closed on age or pressure until the
last word of the message is written. A closed frame keeps its last block.
The next frame of the destination then starts at granule 0 of a new block,
and its payload words come out aligned.

Closed frames wait for the frame builder in a queue of 16 entries. A frame
closed on fill may take any entry, and one closed on age or pressure only
while fewer than 15 wait, because the commit and the scheduler can each
close a frame in the same cycle.

The open frame of a flushed connection does not enter this queue. The flush
close appends it to one chain of blocks in the queue manager that wait to be
freed, by a link from the chain's tail block to the frame's head block
written through the link buffer, so the chain has room for any number of
frames. The walk frees the chain's head block each time its link has been
read. It takes the link RAM after the frame builder's reads and before the
buffered link writes, one link read every 3 or 4 cycles, so a full frame of
8 blocks is freed in about 22 cycles. Its blocks count as outside the open
frames until they are free. A flush close waits only until the previous
frame's link has entered the buffer, a cycle or two, and never for the walk
or for frames to leave.

The storage-pressure rule closes the open frame with the most bytes when
fewer than 16 blocks are outside the open frames. Blocks of closed frames
that are still waiting to be sent count as outside, because they drain
without further input. Full frames for all destinations would need 32 x 8 =
256 blocks against the 128 available, so the open frames alone can exhaust
the queue. The rule counts blocks outside the open frames rather than free
blocks. With a backlog toward the MAC, closed frames hold most blocks, and a
free count would stay below the threshold while the scheduler closed the
open frames one after another. Frames would then carry one message each, a
16-byte message would cost two frame words instead of about half a word, and
the input rate would halve. Allocation takes at most one block a cycle,
since a 32-byte word adds at most one 64-byte block to a frame, and the
scheduler closes at most one frame a cycle. The threshold of 16 blocks is 16
cycles of allocation at that peak rate, which covers the closing pipeline
and the start of the read of the closed frame.

Queue links are read once per block, not per word, because the link RAM has
one port. On average, allocation needs at most 0.5 link writes a cycle (one
64-byte block for two 32-byte words) and the frame builder at most 7 reads
in the 17 cycles of a full frame, a total of 0.91 accesses a cycle. Writes
come in bursts of one a cycle when many destinations cross a block boundary
together. Reads have priority, and pending link writes wait in a buffer of
at least ``DESTINATIONS`` / 2 = 16 entries, which the link reads of the
frame builder search. Entries 0 to 127 of the link RAM are used.

2.3 Frames
----------

A frame is one 32-byte header word and at most 16 payload words. The header
holds 18 bytes of Ethernet header with the VLAN tag and 14 bytes of
transport header with the connection, the message count, the 16-bit sequence
number and the payload length. A destination entry of the MAC table holds
the 48-bit MAC and VLAN ID bits 7 to 0. VLAN ID bits 11 to 8 and the
priority come from the ``VLAN`` register. The byte layout is given in
Pisolite-MTP interface, section 4.2.

A frame with a single 16-byte message would be 32 + 16 = 48 bytes, below the
64-byte Ethernet minimum. Such a frame is padded with a zero granule to 32 +
32 = 64 bytes. Any other odd number of granules ends with a word whose upper
half is zero and is marked by ``out_half``, and three or more granules give
at least 80 bytes. A frame is therefore 2 to 17 words long. The length field
(bytes 24 and 25) carries the payload bytes without padding, and the far end
must use it, because a zero granule reads as a valid message header.

The frame builder prepares the next header while the current payload
streams, so frames leave back to back with no idle cycle.

2.4 Acknowledge, retransmit and replay
--------------------------------------

Connection state is in flops. Each destination is one connection with
``next_seq`` and ``unacked_seq``. An acknowledge record carries a connection
and a sequence number and is either cumulative (ACK) or negative (NAK). The
window holds the sequence numbers from ``unacked_seq`` up to but not
including ``next_seq``, in modulo-2^16 arithmetic, as given in Pisolite-MTP
interface, section 5.2.

ACK *n* covers all frames up to and including frame *n*. When *n* is in the
window, it sets ``unacked_seq`` to *n* + 1 and frees those frames. The
update reads ``unacked_seq``, checks the window and writes the result in the
same cycle, so a second record on the same connection in the next cycle sees
it. This read-modify-write is the one-cycle loop of the design. An ACK
outside the window is dropped and counted.

The retransmit buffer is a ring of 256 words of 256 bits. Frames are written
in transmit order and space is reclaimed in order at the ring head. A frame
is admitted only when one of the 32 descriptors and 17 ring words are free.
A 32-entry tag array in flops (valid, connection, low five sequence bits,
length) finds a frame in one cycle and lets the head reclaim space without a
RAM read. An ACK clears the tags that it covers, and the head then moves
past cleared entries at one a cycle.

NAK *n* asks for frame *n* to be sent again. A NAK is first checked against
the window in the same state read that an ACK makes, which keeps a stale NAK
from aliasing a newer frame through the five tag bits (sequence 299 and 331
share them). A NAK inside the window sets the bit of its frame in a 32-bit
replay request map. NAKs therefore retire at one a cycle, and duplicates
merge. A NAK outside the window, or one that matches no tag, is dropped and
counted. An ACK clears the request bits of the tags it clears. A frame being
replayed is marked, and NAKs for it are absorbed until its last word leaves.
The head does not move past a marked frame.

A connection whose oldest frame is not acknowledged holds the ring space of
all later frames. A per-port retransmit timer therefore replays the frame at
the ring head when the head has not moved for ``RETX_LIMIT`` cycles.

Connections are started and stopped over the configuration bus. After reset
all connections are disabled with both sequence numbers at 0. ``CONN_START``
loads ``next_seq`` and ``unacked_seq`` with a value agreed with the far end
and enables the connection, and is needed after each reset. ``CONN_FLUSH``
takes a destination out of service. It disables the connection, treats its
frames in flight as acknowledged together with any replay request, and
discards its queued messages and unsent frames. A frame that has started on
``out_*`` is completed first. Closed frames of the connection are marked for
discard, which no later enable can clear, and the frame builder drains them
in their turn. The flush also closes the connection's open frame into the
discard chain of section 2.2 within a few cycles, and until that close the
ingress drops the connection's messages. A ``CONN_START`` of the connection
waits for that close before it acts and is answered, so a message taken
after its answer is never dropped and never joins a flushed frame. Neither
the close nor the ``CONN_START`` waits for a frame to leave. The connection returns to service only with a new ``CONN_START``.
The register fields are given in Pisolite-MTP interface, section 5.3.

New frame words are written to the ring in the same pipeline stage in which
a replay reads it, two cycles ahead of egress. The ring macros have one
port, and a cycle carries either a new word or a replayed word, so switching
from a new frame to a replay costs no cycle.

2.5 Replay latency
------------------

The replay latency is counted from the cycle in which the NAK is taken at
the top port ``ack_data``, with no other frame being sent or replayed on the
port, no record for the port ahead of the NAK in the top's queue and
``mac_ready`` high. Each cycle that the NAK waits in that queue adds one
cycle. The record reaches the outer partitions
(``u_port0``, ``u_port1``, ``u_port6``, ``u_port7``) through the relay stage
of section 3, one cycle after the inner ones. The stages are listed in the
following table.

============  ============  ===========================================================
Cycle, ports  Cycle, ports  Stage
2 to 5        0, 1, 6, 7
============  ============  ===========================================================
0             0             Acknowledge beat registered at the top port
1             1             Lane decode, record written into the port's queue
2             2             Queue head registered at the top's edge toward the partition
\-            3             Record registered in the relay
3             4             Record registered at the partition's ``ack_`` pins
4             5             Tag match, replay request registered
5             6             Replay pick, descriptor address at the RAM
6             7             Descriptor registered
7             8             First ring address at the RAM
8             9             Ring word registered
9             10            Egress select, ``out_*`` registered
10            11            First replayed word valid on ``mac_data``
============  ============  ===========================================================

The first word arrives in cycle 10 at the inner ports and in cycle 11 at
the outer ports, so the worst port leaves one of the 12 allowed cycles.

2.6 Memories
------------

Each partition holds 16 macros of the ASAP7 platform, 128 in the block. The
macros are listed in the following table, with their sizes from the kit's
LEF.

.. list-table::
   :header-rows: 1
   :widths: 16 20 10 16 38

   * - Use
     - Macro
     - Count
     - Size (um)
     - Organization
   * - Queue data
     - ``fakeregfile_128x64``
     - 8
     - 8.36 x 33.60
     - 128 blocks of 64 bytes, written and read in one cycle, half a block
       a read through a 2:1 bank mux
   * - Retransmit ring
     - ``fakeram_256x64``
     - 4
     - 16.72 x 42.00
     - 256 words of 256 bits, written by the frame builder or read by the
       replay reader in a cycle, not both
   * - Queue links
     - ``fakeram7_256x32``
     - 1
     - 8.36 x 42.00
     - Next block of each block
   * - Frame descriptors
     - ``fakeram_32x46``
     - 1
     - 6.08 x 11.20
     - One entry for each frame in flight
   * - MAC table
     - ``fakeram7_64x28``
     - 2
     - 14.63 x 6.00
     - 56 bits for each destination, both halves written in one cycle

The macros occupy 5,651 um2 per partition. All signal pins lie on M4 along
the west edge of each macro. The queue and ring outputs are registered in
the cycle after the read, with only wire, the collar's compare load and the
bank mux between. The access time is 218 ps in the kit's Liberty, which has
a typical corner only, and 240 ps with the 10% derate used at SS.

3 Top
=====

The top holds the units in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Unit
     - Module
     - Function
   * - Management decoder
     - ``mtp_mgmt``
     - Decodes configuration packets on ``mgmt_in_*``, answers on
       ``mgmt_out_*``, one access at a time on each partition's ``cfg_`` bus
   * - Acknowledge fan-out
     - ``mtp_ack_fanout``
     - Takes two 64-bit records a beat on ``ack_*`` into an eight-entry queue
       per port and passes one record a cycle to each partition
   * - MBIST controller
     - ``mtp_mbist_ctrl``
     - Runs the march sequence on a management command while ``test_bist``
       is high, broadcasts it to all partitions and collects done and fail
   * - Test control
     - ``mtp_test_ctrl``
     - Distributes ``test_mode``, ``test_bist`` and ``scan_en``, and holds the
       top's scan chains
   * - Reset
     - ``mtp_reset_sync``
     - Two-flop synchronizer on ``rst_n`` and a registered synchronous reset
       to each partition
   * - Side-edge relay
     - ``mtp_side_relay``
     - One register on each side-edge signal of an outer partition, placed
       in a channel

The acknowledge beat register takes ``ack_data`` in every cycle with no
enable, and only its valid bit depends on ``ack_ready``. The management
decoder registers ``mgmt_in_valid``, ``mgmt_in_sop`` and ``mgmt_in_data`` at
the pins in the same way, ahead of its two-entry skid buffer. Its ready
register counts the word held there, so words sent back to back are taken at
two in three cycles, and a request takes one cycle longer than without that
register. Both input streams thus end at a register with at most one gate
ahead of it, because the 470 ps budget counts from the registers' late mean
clock arrival while the capturing register takes its early one.

``ack_ready`` is a register. It is computed from the occupancy of each queue
and the records already taken but not yet written, and is high only while
each queue can take two more records. When all records target one port, that
queue fills by two a beat and drains by one a cycle, and the eight entries
still absorb the two-cycle loop of the ready register.

No input port reaches an output port without a register between them,
because 470 + 470 + 28 = 968 ps exceeds the cycle. Each stream uses a
registered ready and a skid buffer. The side-edge interface between the top
and a partition is registered on both sides. It carries one acknowledge
record, the configuration bus, the 14-bit MBIST broadcast and the fail flag,
16 scan inputs and outputs, the test controls, ``clk`` and ``rst_n``, which
is 155 pins.

The centre drives each side-edge net from a register of its own with no
logic after it: the configuration registers of ``mtp_mgmt``, the broadcast
registers of ``mtp_mbist_ctrl``, the queue-head registers of
``mtp_ack_fanout``, the partition reset registers of ``mtp_reset_sync`` and
the ``test_bist`` registers of ``mtp_test_ctrl``. Their synchronous resets,
enables and the queue's read mux lie ahead of them. ``scan_en`` and
``test_mode`` are not registered, since they are static outside shift.

A one-cycle net from the centre to ``u_port0`` or ``u_port7`` would run 700
to 850 um, much of it over partitions, where the top can place no repeater.
The outer partitions ``u_port0``, ``u_port1``, ``u_port6`` and ``u_port7``
therefore take one more register on every side-edge signal except
``scan_in``, ``scan_out``, ``scan_en`` and ``test_mode``. This relay stage
is the instances ``u_relay_port0``, ``u_relay_port1``, ``u_relay_port6`` and
``u_relay_port7``, which the flow finds by name. Each relay is placed in the
second channel from the centre on its side, between ``u_port1`` and
``u_port2`` or between ``u_port5`` and ``u_port6``, so that no one-cycle top
net spans more than two partitions (about 375 um). Its registers are top
flops on the top's scan chains. The inner partitions keep the one-cycle
side edge, and the partition and its side-edge budgets do not change.

Every relayed signal passes exactly one register, so an outer partition
sees the same sequence on its pins as an inner one, one cycle later, and its
answers return one cycle later. The latency of each port is given in
Pisolite-MTP interface, section 2. The decoder waits for ``cfg_resp`` with no
time-out, so an access to an outer partition only takes two cycles longer.
The effects on replay, reset and MBIST are given in sections 2.5, 5 and 6.2.

The relay registers have no reset. Each copies a register that is reset at
its source, the static ``test_bist`` or the reset itself, and the minimum
reset length of section 5 covers the relay. A reset would also bring a net
from the centre's reset register out to the channel. The reason for each
signal is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Signal
     - Toward
     - Why no reset is needed
   * - ``ack_valid``
     - partition
     - The queue head is held low while the fan-out is in reset, and the
       partition clears its own ``ack_valid`` register with its functional
       reset
   * - ``ack_nak``, ``ack_conn``, ``ack_seq``
     - partition
     - Qualified by ``ack_valid``
   * - ``cfg_req``
     - partition
     - Reset low in ``mtp_mgmt``. The partition's register sequencer is
       reset by ``rst_n`` and takes no request during reset
   * - ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - partition
     - Qualified by ``cfg_req``
   * - ``bist_op``, ``bist_addr``, ``bist_bg``, ``bist_invert``,
       ``bist_clear``
     - partition
     - Reset to idle in ``mtp_mbist_ctrl``, and acted on only while
       ``test_bist`` is high. Reset clears the fail flags in the partition
   * - ``test_bist``
     - partition
     - Static. A reset would take the collars out of MBIST during reset
   * - ``rst_n``
     - partition
     - The reset itself
   * - ``cfg_rdata``
     - centre
     - Qualified by ``cfg_resp``
   * - ``cfg_resp``
     - centre
     - Reset low in the partition. A response that is in the relay when a
       reset starts reaches the decoder while the decoder is still in
       reset, and the decoder takes a response only while it waits for one
   * - ``bist_fail``
     - centre
     - Reset low in the partition, and read into the MBIST summary only at
       the end of a run

4 Clocking and modes
====================

There is one clock, ``clk``, at 941 ps, and no asynchronous domain. The
clock enters at the centre of the north edge and runs in a balanced trunk
along the north band and down the channels to a tap beside each
partition's clock pin, and each partition carries a tree of its own. The
top's registers in the centre region hang on one node of the trunk. The
registers beside an outer partition hang on a tap of their own, ahead of
that partition's tap. Both are delayed so that the registers behind them
are clocked with the partitions' registers, whose clock arrives after the
insertion delay that the partition's view gives. The trunk is balanced
three times, because its routes over the inner partitions come out longer
than the placement estimate: after the tree on that estimate, again on the
global routes before any repair, and in the ECO stage on the extracted
routes. Hold at the top's ports is then repaired in the bands with the
kit's hold buffers (HB1xp67 to HB4xp67 in RVT), which add 27 to 68 ps of
hold each at FF on placement estimates, where a BUFx2 adds about 10 ps.

The block is timed in the three modes of the following table, each held by
case analysis on the test ports.

=========  ================  ===========  ===========  =========
Mode       Period            test_mode    test_bist    scan_en
=========  ================  ===========  ===========  =========
func       941 ps            0            0            0
shift      5 ns (200 MHz)    1            0            1
mbist      941 ps            0            1            0
=========  ================  ===========  ===========  =========

Setup uncertainty is 28 ps and hold uncertainty 8 ps in all modes. Clock
gates use the ICG wrapper, whose test enable is ``scan_en`` or
``test_mode``. The test ports are static in all modes but ``shift``.

5 Reset
=======

``rst_n`` is asynchronous at the top port and synchronous everywhere behind
the synchronizer, because the ASAP7 scan flops have no asynchronous reset.
There is one clock, and no reset crosses between clocks. The reset takes the
path in the following table, counted in clock edges after the fall of
``rst_n``. The outer partitions take it through their relay register.

============  ============  ==============================================  ===========================
Edge, ports   Edge, ports   Register                                        Effect
2 to 5        0, 1, 6, 7
============  ============  ==============================================  ===========================
1             1             First synchronizer flop                         Can miss a fall close to
                                                                            the edge
2             2             First synchronizer flop                         Samples ``rst_n`` low
3             3             Second synchronizer flop                        Synchronized reset
4             4             Top reset register, one per partition           Drives the side-edge net
\-            5             Relay register (``u_relay_port<p>``)            Drives the outer
                                                                            partition's pin
5             6             Partition input register (``rst_n_q``)          Holds the partition's reset
6             7             Partition functional reset (``func_rst_n``)     Drives the functional
                                                                            flops
7             8             Functional flops                                Reset values taken, ports
                                                                            not ready
============  ============  ==============================================  ===========================

Because the fall of ``rst_n`` can come just after an edge, edge 8 can be
nearly eight cycles later. The minimum low time is therefore 9 cycles of a
running ``clk``. It covers the synchronizer, the reset pipeline to the
outer partitions, which is one stage longer than to the inner ones, and one
clear cycle, and the reset has reached every partition before the first
synchronizer flop can see ``rst_n`` rise.

Reset clears the registers, counters, queues and connections. Queued frames
and frames in flight are lost with their state. SRAM contents survive reset,
and the MAC table keeps its entries. While the reset is asserted, no port is
ready and no valid output is high. Until edge 7, or edge 8 at the outer
ports, the ports keep their previous state, and a transfer taken in that
window is discarded with the logic behind the port. The ports are ready
again within 8 cycles of ``rst_n`` rising.

The reset is released along the same path. The top's units, the
acknowledge fan-out among them, leave reset with the partition reset
registers, and the functional flops of a partition three edges later, or
four at the outer ports. The first record reaches the partition's ``ack_``
register five edges after the fan-out leaves reset, or six at the outer
ports, because the record and the reset pass the same relay. Every
partition has therefore left reset two edges before its first record. When
``test_bist`` falls, the margin is three edges.

While ``test_bist`` is high, the functional logic of all partitions and the
acknowledge fan-out are held in reset through the same registers, and their
ports are not ready. The management path, the MBIST controller, the collars,
the fail flags and the read-write partition registers stay live. Both test
modes leave the SRAM contents undefined, and the MAC table must be written
again before traffic.

6 Test
======

6.1 Scan
--------

Scan flops and chains are inserted by the flow with a database script,
because ``scan_replace`` fails on ASAP7. Chains stay within one level. The
scan chain counts are derived in the following table from the estimated flop
counts, which are estimates until the scan map exists.

=========  =======  ======  ==================  ==========================
Level      Flops    Chains  Flops per chain     Chain numbers at the top
=========  =======  ======  ==================  ==========================
mtp_port   6,000    16      375                 16p to 16p + 15 for u_port<p>
mtp_top    3,000    8       375                 128 to 135
=========  =======  ======  ==================  ==========================

The chains of a partition are balanced within 5%, which means that the
longest chain is at most 5% longer than the shortest (18 flops at 375). All
chains start and end at top ports in the centre region. The partition chains
are declared as ports in the RTL and reach the partition through its side
edge. In ``shift``, ``scan_in*`` and ``scan_out*`` are given 1 ns of the 5
ns period outside the block.

6.2 MBIST
---------

MBIST runs while ``test_bist`` is high and starts on a write to
``MBIST_CTRL``. The controller runs March C- on all 128 macros at once. Its
six elements are an ascending w0, ascending (r0, w1), ascending (r1, w0),
descending (r0, w1), descending (r1, w0) and a final r0, which is 10
operations for each address. Each operation takes one cycle, the sequence
covers 256 addresses, and it is repeated for four data backgrounds. Bit *i*
of a background word is 0, or bit 0, 1 or 2 of *i*, which gives a solid word
and stripes one, two and four bits wide. The march takes 10 x 256 x 4 =
10,240 cycles. Two passes over the queue RAMs then write one address and
read the previous one in the same cycle, first with the pattern inverted and
then true, each 129 cycles for the 128 addresses.

The top broadcasts each operation through a register at its edge and one at
the partition pins, and at the outer partitions through the relay register
between them, so the outer partitions run one cycle behind the inner ones.
Each partition returns the OR of its fail flags from a register, again
through the relay at the outer partitions, to the controller's fail
register. The stages are listed in the following table, counted from the
cycle in which the sequencer issues an operation.

=============  =============  ====================================================
Cycle, ports   Cycle, ports   Register holding the operation or its result
2 to 5         0, 1, 6, 7
=============  =============  ====================================================
1              1              Broadcast register at the top's edge
\-             2              Relay register
2              3              Partition pin register, macro read at the end
3              4              Read data and compare
4              5              Sticky fail flag of the macro
5              6              Partition fail register (``bist_fail``)
\-             7              Relay register
6              8              Controller fail register
=============  =============  ====================================================

The controller sets done and the fail summary together at the end of a
drain of 16 cycles after the last operation. The last flags of the outer
partitions reach its fail register in cycle 8, so a drain of 8 cycles would
just cover them and 8 cycles are spare. The cycle count is given in the
following table.

=================================================  ===========
Phase                                              Cycles
=================================================  ===========
Clear of the fail flags                            1
March C-, 10 x 256 x 4                             10,240
Same-cycle passes over the queue RAMs, 2 x 129     258
Drain                                              16
Start command                                      1
Total, ``mbist_cycles`` of the testbench           10,516
=================================================  ===========

The relay stage does not change the count, which is 10,516 against the
limit of 29,999.

All 16 macros of a partition take the same operation. A
macro ignores an operation whose full 8-bit address is at or beyond its
depth, with no access and no compare. In the same-cycle pass each half is
judged by its address. The write at address 0 therefore has no read, and the
read of address 127 comes with the write address 128. Each collar has a 2:1
mux on each macro input, placed at the pins, and an XOR compare on each read
bit, OR-reduced into a sticky fail flag. The 16 flags of a partition are
read in ``BIST_FAIL``, which reports a stuck bit by partition and macro. The
bit order is given in Pisolite-MTP interface, section 7.

7 Floorplan
===========

7.1 Strip
---------

The die is a strip of 1,522.368 x 166.320 um, 9.15 times as long as it is
tall. Ports 0 to 3 lie west of the centre region and ports 4 to 7 east of
it, in the MAC's port order. The four western partitions are placed mirrored
(MY), which turns the side edge of each partition toward the centre.
Channels of 10.368 um (6 x 1.728 um) between the partitions hold the top's
repeaters, relay registers and clock buffers. A band of 2.16 um (8 rows)
along the north and south die edges holds the top's port buffers and their
hold delay buffers, and the partitions sit between the bands. The band row
that touches a partition is cut over the partition, so seven rows of each
band lie beside a partition and eight in the channels. The rail of that row
would otherwise lie half inside the partition abstract, which obstructs M1
to M5 up to its outline.

Each partition must land on the top's sites and tracks, including the
mirrored copies. Its width is therefore a multiple of 1.728 um, the least
common multiple of the 0.054 um site and the vertical routing pitches up to
M7. Its height is a multiple of 2.16 um, the least common multiple of the
0.27 um row and the 0.048 um M4 pitch. The stock track offsets leave a
mirrored copy's pins off the top's tracks, so the mirrored partitions are
moved 0.018 um east when they are placed, which puts every partition pin on
a top track.

The positions along the strip are listed in the following table. All
partitions are placed at y = 2.16 um.

============  ===========  ===========  ===========
Region        West (um)    East (um)    Placement
============  ===========  ===========  ===========
u_port0       0.018        178.002      MY
u_port1       188.370      366.354      MY
u_port2       376.722      554.706      MY
u_port3       565.074      743.058      MY
centre        743.058      779.328      top logic
u_port4       779.328      957.312      R0
u_port5       967.680      1,145.664    R0
u_port6       1,156.032    1,334.016    R0
u_port7       1,344.384    1,522.368    R0
============  ===========  ===========  ===========

The strip's length follows from eight partitions of 177.984 um, six
channels of 10.368 um and the centre region of 36.288 um, and its height
from the 162.000 um partition and the two bands. The die area is
253,200 um2.

The top can place cells only in the centre region, the channels and the
bands. A net that runs along the strip therefore gets a repeater in every
channel between its driver and its farthest load, and one just inside the
centre region where it leaves it, which the flow finds by query for every
net. The repeaters stand at the height of the farthest load. Where that load
is a port buffer in a band, as on the ``scan_out`` nets, they stand at the
height of the driver instead, so that the spans between them run over the
partitions on M6 and not along the band on M2 and M3. The relay registers of ``u_port0`` and ``u_port1`` stand in the
channel between ``u_port1`` and ``u_port2``, and those of ``u_port6`` and
``u_port7`` in the channel between ``u_port5`` and ``u_port6`` (section 3).
No one-cycle net then spans more than two partitions, as the following table
shows.

=================================  ==================  ========================
Net                                Length (um)         Repeaters
=================================  ==================  ========================
Centre to a relay channel          about 372           centre edge, one channel
Relay channel to ``u_port0``       about 194           none
Centre to ``u_port2``              about 188           centre edge
Centre to ``u_port3``              a few               none
=================================  ==================  ========================

The relay registers take their clock from a tap of their own ahead of the
tap of the partition whose side edge faces their channel (section 4).

7.2 Partition outline and area
------------------------------

The partition synthesizes to 61,556 cells at 32 destinations (73,393 at the
planned 48), with about 9,900 flops, and the top to 17,210 cells, because
most cells sit in the 256-bit word paths and do not scale with the
destination count. ``DESTINATIONS`` is 32, the allowed value nearest the
estimate of 27,000 cells. The locked cell settings are 54,000 for the
partition and 30,000 for the top, and the size check allows 1.5 times them
in the synthesized netlist, 81,000 and 45,000 cells with buffers and ties
aside.

The outline is set from the measured area of the first routed partition
(run port_eco), as the following table shows. The input capture register
and the second skid entry (section 2.1) add about 550 scan flops.

=================================================  ===============
Item                                               Area (um2)
=================================================  ===============
Standard cells, routed, run port_eco               9,409
Macros                                             5,651
Input capture register and second skid entry       about 250
Total                                              about 15,310
Core at 53%                                        about 28,890
=================================================  ===============

The height is taken as 75 x 2.16 = 162.000 um, which gives a strip about nine
times as long as it is tall. The core lies one row inside the north and
south edges and one site inside the west and east edges, so it is 161.460 um
tall, and a core of 28,890 um2 needs a width of 178.9 um. The width is
103 x 1.728 = 177.984 um, whose core of 177.876 x 161.460 um = 28,720 um2
holds the estimate at 53.3%. At 102 columns (176.256 um) the same cells
would fill 53.8% of the core, beyond the 0.5% allowed.

The partition's utilization is the area of its netlist cells and macros
divided by its core area. Netlist cells are all standard cells of the
netlist, buffers, clock cells, hold buffers and tie cells included. Well
taps, fill and decap cells are not counted, because the flow adds them by
rule to whatever rows the core has, so they follow the outline and not the
design. The target is 53% within 0.5% on the final routed database. Before
routing, the clock tree, hold repair and routing repair have not yet added
their cells (2.9 points in the first pass, from 45.1% placed to 48.0%
routed), so a database that is not yet routed is held only to at most 53.5%.
The floorplan check takes the stage from the database, and a database after
global placement alone is named as such. The die outline must equal the
outline in the partition's settings, rounded onto the 1.728 x 2.16 um grid.
At the top, the strip's aspect ratio (die width over die height) must lie
between 8.5 and 9.5, and every channel between neighbouring partitions must
be at most 12 um wide.

7.3 Inside the partition
------------------------

Inside the partition the data flows from north to south. The input capture
register and the ingress registers lie along the north edge. The eight queue
RAMs form a row below them as four mirrored pairs, flush with the east
edge. The pins of each pair face a shared channel that holds their collars
and write muxes. The row takes 8 x 8.36 = 66.9 um of macro width and four
channels, and is 33.6 um tall. The four ring RAMs form a row above the south
edge as two pairs facing their channels, 42.0 um tall, and the egress
registers lie along the south edge. The middle band between the two rows is
about 68 um tall and holds the queue manager, the scheduler, the frame
builder, the connection state, the tags and the small RAMs, which stand
against the east edge. West of the queue row a column of about 45 um holds
the side-edge logic, and west of the ring row the band continues down to the
egress registers. Macros are placed flush with the core edge or with enough
rows between them for taps.

7.4 Pins
--------

The pin sides are listed in the following table. In its frame of reference
the partition has its side edge on the west. The MY placement of ``u_port0``
to ``u_port3`` turns that edge to the east.

.. list-table::
   :header-rows: 1
   :widths: 22 38 12 28

   * - Edge
     - Pins
     - Count
     - Layer
   * - Partition north
     - ``in_*``
     - 259
     - M5
   * - Partition south
     - ``out_*``
     - 261
     - M5
   * - Partition side edge
     - ``ack_*``, ``cfg_*``, ``bist_*``, ``scan_*``, ``test_*``, ``clk``,
       ``rst_n``
     - 155
     - M4
   * - Die north, above each partition
     - ``fab_*`` of that port
     - 259 a port
     - top pin layer
   * - Die south, below each partition
     - ``mac_*`` of that port
     - 261 a port
     - top pin layer
   * - Die north, centre
     - ``mgmt_*``
     - 133
     - top pin layer
   * - Die south, centre
     - ``ack_*``
     - 130
     - top pin layer
   * - Die north and south, centre
     - ``clk``, ``rst_n``, ``test_*``, ``scan_*``
     - 277
     - top pin layer

8 Timing budgets
================

8.1 Port budgets
----------------

All figures are at SS, 0.63 V and 100 C with 5% OCV and maximum RC. Hold is
also checked at FF with minimum RC. The port delays are listed in the
following table. The top figures are external, and the partition figures are
the share outside the partition.

.. list-table::
   :header-rows: 1
   :widths: 26 22 24 28

   * - Interface
     - Top port delay
     - Partition port delay
     - Left inside the level
   * - Fabric, ``fab_`` and ``in_``
     - 420 ps in and out
     - 530 ps
     - 383 ps in the partition
   * - MAC, ``mac_`` and ``out_``
     - 380 ps in and out
     - 490 ps
     - 423 ps in the partition
   * - Management and acknowledge
     - 470 ps in and out
     - not a partition port
     - 443 ps in the top
   * - Side edge
     - not a top port
     - 520 ps in and out
     - 393 ps in the partition

Each figure inside a level is 941 - 28 ps less the delay outside. The top's
budgets count from the mean clock arrival at its own registers, while the
partition's own analysis gives the clock path that both levels share no
credit. In the first pass the stream pins therefore lost about 80 ps of
slack between the partition's sign-off and the top's (setup on ``in_valid``
at TT, hold on ``mac_data`` at FF). The partition's stream budgets are the
top's port delay, 30 ps for the top's port buffer in the band and the short
wire to the partition pin, and that 80 ps: 420 + 30 + 80 = 530 ps for the
fabric and 380 + 30 + 80 = 490 ps for the MAC. The gap is taken again from
the final runs of both levels. The 383 ps left for ``in_*`` hold only the
wire to the capture register, which has no logic ahead of it (section 2.1),
and every ``out_*`` pin is driven by a register.

The side-edge budget covers a net of at most two partition spans (section
7.1). The top's 520 ps cover the clock-to-output of its register, about
60 ps at SS, and about 460 ps for the repeated wire, about 85 ps for each
partition span. The partition keeps 941 - 28 - 520 = 393 ps for the path
between its pin and its flop.

The partition budgets are derived here and stand in the sign-off
configuration of the partition, not in its locked limits. The test ports are
static in all modes but ``shift``, where ``scan_in*`` and ``scan_out*`` are
given 1 ns of the 5 ns period outside the block.

8.2 SRAM paths
--------------

Each functional path to or from an SRAM pin must keep at least 40 ps of
setup slack in ``func``. On the read side, the cycle is 941 ps less 28 ps of
uncertainty, 240 ps of derated access and about 30 ps of scan-flop setup,
which leaves 643 ps. Taking the 40 ps margin leaves about 600 ps for the
wire from the macro pins, the collar's compare load and the 2:1 bank mux,
from which the OCV derate is also paid. On the write side, the launch flop
takes about 60 ps and the derated SRAM setup 55 ps, which leaves 941 - 28 -
60 - 55 - 40 = 758 ps for the collar mux, the hold buffers and the wire. The
SRAM hold time of 50 ps needs about 30 ps of added delay at FF on each
input, which the hold buffers provide. Because the SRAM Liberty is typical
only, all SRAM path figures are estimates.

8.3 Other paths
---------------

The acknowledge loop (a 32-way read mux of ``unacked_seq``, a 16-bit window
compare and the write) and the tag match are the longest flop-to-flop paths.
They are kept within one cycle by the RTL, not by exceptions. A timing
exception carries a written reason.

9 Power and IR
==============

The partition grid uses M1 to M5 and offers its supply pins on M5, above the
macros' M4 pins. The top grid uses M8 and M9 over the whole strip, with via
stacks through M6 and M7 to the partitions' M5 pins, and M1 to M7 in the
centre region, channels and bands. The M9 straps are the top's supply pins,
and the sign-off drop analysis feeds each net over them. The planned bump
array has 16 um pads on a 50 um pitch for each rail, and the floorplan stage
checks that a strap of the pad's rail runs under every pad and writes the
pads as source points on M9 (``power_sources.toml``) for the chip's own
analysis.

The static IR drop must stay within 3% per rail. The drops of the two levels
add, and the limit is shared between them as listed in the following table.

===========  ======  ============
Level        Share   At 0.63 V
===========  ======  ============
mtp_top      2.4%    15.1 mV
mtp_port     0.6%    3.8 mV
Total        3.0%    18.9 mV
===========  ======  ============

The partition takes the smaller share because its grid spans only 140 um
between the top's via stacks. SRAM power for analysis is 1.2 mW for each
256x64 or 128x64, 0.7 mW for the 256x32 and 0.3 mW for each 32x46 or 64x28.
That is 16.0 mW per partition and 128 mW for the block, on top of the logic
power from the workload's activity.

The drop solver takes the current of a hard macro into the centre of each
of its supply pin shapes. The partition's supply pins are M5 straps the
height of the partition, while its cells draw their current along the whole
strap, so the top's sign-off analysis loads one M6 strap at mid-height with
the whole partition and reads about 2.8%. The project's check of the top
drop therefore cuts each strap of the abstract into 5.4 um pin segments,
so that the current enters along the strap, and solves again with the same
layout, powers and layer resistances.

10 Verification and sign-off
============================

10.1 Models
-----------

This specification and a SystemVerilog reference model come before the RTL.
The acknowledge and replay rules are model-checked in Murphi before
``mtp_ackfree`` and ``mtp_replay`` are written. One model covers the
messages between frame builder, network and acknowledge unit, and one covers
the acknowledge and replay pipeline cycle by cycle. They check ownership of
ring space and descriptors, the data and order of replays, and deadlock.
Their sizes, findings and what they leave out are given in Pisolite-MTP
protocol models. ``make model`` runs them outside CI.

10.2 Testbench
--------------

The self-checking top-level testbench checks all ports against the reference
model. It is written from this specification, and each Murphi counterexample
becomes one of its cases. Its runs print the figures in the following table.
All bounds are checked by ``signoff`` as goals, and the figures are plan
figures until measured.

==================================  ====================================  ==========
Figure                              Meaning                               Bound
==================================  ====================================  ==========
``FIGURE msg_words_per_kcycle``     Message words taken in 1,000 cycles   >= 1000
                                    of sustained input, lowest port
``FIGURE frame_words_per_kcycle``   Frame words sent in 1,000 cycles      >= 1000
                                    with a backlog, lowest port
``FIGURE acks_per_kcycle``          Acknowledges taken in 1,000 cycles    >= 1000
                                    when all target one port
``FIGURE replay_latency_cycles``    NAK taken to first replayed word,     <= 12
                                    no contention, worst port
``FIGURE mbist_cycles``             MBIST start to done                   <= 29999
``FIGURE stall_words_past_storage`` Message words a port takes beyond     <= 16
                                    the 512 single-word messages that
                                    fill its queue, when nothing leaves
==================================  ====================================  ==========

The message rate is checked on every port, not only printed. With
``mac_ready`` low, the frame builder still reads 9 payload words of the
first closed frame into its payload buffer (5 words) and the egress buffer
(4 words) and so frees 4 blocks, which bounds the words taken beyond the
queue's 512 granules to 16, of which the stage register and the two skid
entries hold 3. With the ring full the frame builder frees nothing, and the
queue stops 3 granules short of 512 because the ingress keeps spare blocks
ready, so the three registered words make exactly 512. The bench measures
the last figure in that case. The cycle in which the stall begins cannot be
seen at the pins, so the two words taken after it (section 2.1) are checked
as this bound and by the model's check of every word for loss, duplication
and order.

The runs of the testbench are selected with ``+test=`` and are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``+test=workload``
     - Sustained traffic on all ports over all destinations with
       acknowledges and replays, the input rate of every port, a
       round-robin phase, a link-write burst behind a backlog, throughput
       figures, and the activity for power
   * - ``+test=reset``
     - ``rst_n`` of the 9-cycle minimum alone and in mid-traffic, in
       mid-message on both streams and in mid-frame with ``mac_ready`` low,
       transfers in each cycle after the fall, and a stream word, a
       configuration access and acknowledges at ports 0 and 7 in the first
       cycle after the reset ends
   * - ``+test=mbist``
     - MBIST entered in mid-traffic, fault-free and with stuck bits
       (``+stuck_port``, ``+stuck_ram``, ``+stuck_bit``, ``+stuck_value``,
       ``+stuck_all``), in the listed runs at ``u_port0`` and ``u_port7``
       and in every macro at once, then reset, MAC table reload and traffic
   * - ``+test=config``
     - All registers, MAC table entries 0 to 55 with VLAN IDs above 255,
       ``CONN_START`` and ``CONN_FLUSH``, management framing errors, and
       every register of all eight partitions during traffic, with the
       access time of each port
   * - ``+test=acks``
     - All acknowledges at one port, back-to-back records on one
       connection, the same in the same beats at ``u_port0`` and
       ``u_port3``, NAK then ACK, duplicate and stale NAKs, and a NAK during
       a new frame with no idle cycle at the switch
   * - ``+test=queueing``
     - Round-robin 16-byte loads over all destinations with a backlog,
       storage pressure, single-message frames, timeouts of 0 and 1
       inside multi-word messages, and a pressure close held behind a full
       closed-frame queue while storage pressure ends, after which every
       frame that left short of 512 bytes and before its age limit must
       have closed under storage pressure
   * - ``+test=lost``
     - A frame that is never acknowledged, replayed by the timer, and a
       flush followed by ``CONN_START`` and traffic on the same connection,
       also at port 2 while its closed-frame queue is full, with a message
       in the cycle after the ``CONN_START`` answer, while the MAC is ready
       in 30% of cycles, while fill closes hold the last entries of the
       queue, and with 32 frames in flight and 16 closed frames waiting for
       a descriptor, where the ``CONN_START`` and the request behind it must
       be answered within the access time, and at port 7 six flushes of
       7-block open frames in turn, each flush and ``CONN_START`` answered
       within the access time, after which the port must take its 512
       single-granule messages of storage again, a flush of an open frame
       whose links still wait in the link buffer, and at ports 5 and 7 the
       flushes of 4 to 12 connections with 8-block open frames back to
       back, with a ``CONN_START`` of the last and a ``TOP_ID`` read behind
       them, each answered within the access time, whose next message must
       leave alone in its frame
   * - ``+test=restart``
     - The seven restart cases of ``+test=lost`` at ports 2, 5 and 7 alone. The run is
       not in the sign-off list, which holds at most twelve runs
   * - ``+test=malformed``
     - Bad size and destination, disabled connection, missing and early
       ``in_sop``, acknowledges outside the window, and a back-pressure
       phase that fills the queue of every port

10.3 Sign-off
-------------

The installed command ``signoff`` judges each level with its configuration
in ``signoff/``, for ``mtp_port`` and ``mtp_top``. It covers the testbench
on RTL and netlists, coverage, mutants, equivalence, crossings, timing in
all modes at SS and FF with extracted parasitics and 5% OCV, port budgets,
electrical limits, placement, routing, antennas, the power grid, static IR
drop, DRC and LVS. CI runs ``signoff run --only lock,design,bench``,
``signoff run --early`` on each level, the flow of ``mtp_port`` through
global placement, and a floorplan check script that holds the placed design
to the floorplan and scan targets. ``make signoff`` rebuilds both levels
from a clean checkout to GDS and runs the command and the scripts of section
10.4. A miss stands in ``signoff/pending`` with its figure until it is
closed.

10.4 Project scripts
--------------------

The targets that ``signoff`` does not measure are checked by the scripts in
the following table. Each script fails when its tool, database or report is
missing.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Check
     - Target
     - Database
   * - Scan shift simulation
     - A pattern shifts unchanged through each of the 136 chains
     - Final netlists
   * - Four-state reset simulation
     - No control output is unknown after a 9-cycle reset (Icarus)
     - Final netlists
   * - Flat timing
     - Setup and hold across both levels with extracted parasitics, in
       every mode at SS and FF
     - Final databases
   * - SRAM-pin slack
     - At least 40 ps of setup slack on every path to or from an SRAM pin
       in ``func``
     - Final partition
   * - SLVT share
     - At most 35% of cells
     - Final netlists
   * - Utilization and channels
     - Partition utilization at most 53%, channels at most 12 um
     - Placed and final databases
   * - Scan balance
     - 16 chains per partition within 5%, 8 top chains
     - Scan map
   * - MBIST on the final netlist
     - All 128 macros tested in fewer than 30,000 cycles, and a stuck bit
       reported by partition and macro on the team's SRAM models
     - Final netlists
   * - Top IR drop
     - At most 2.4% on each net, with each partition's current taken along
       its supply straps (section 9)
     - Final top
   * - Clock slew
     - Where the SDC limits clock-path slew, the slew at every clock-tree
       pin at each corner and mode is within the limit
     - Final layouts

Flat timing reads both levels' netlists and SPEF as one design and times
the top's port budgets from the register that the top's sign-off took as
its reference, the top register nearest the mean clock arrival of the top's
own registers. Taken over the partitions' registers as well, the mean comes
about 40 ps earlier at SS, so the ports would be timed against budgets other
than those of the top's sign-off.
