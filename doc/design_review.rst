.. ===========================================================================
.. design_review.rst : design review findings of Pisolite-MTP
.. ===========================================================================

============================
Pisolite-MTP design review
============================

1 Findings
==========

The architecture was reviewed before design work by working concrete cases
through it. Rows R1 to R12 come from the first review, S1 to S4 from a
second reading, T1 to T10 from a reading of the architecture against the
specification and the interface, U1 to U8 from the layout runs, and
R13 to R15 from the review of the plan's revision after the first full
pass (relay stage, outline and port budgets).
Each finding is listed in the following table with its failing case, its severity, the fix now in the documents or
the reason for none, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Partitions of 136 x 136 um did not fit a 1,140 x 136 um die with the
       channels, centre region and port-buffer bands, and 136 um lies on
       neither the site grid nor the M4 and M5 pitch.
     - High
     - Outline from the routed area estimate, on the 1.728 um and 2.16 um
       grids.
     - Floorplan check script in CI, first placement of both levels
   * - R2
     - ``ack_ready`` taken from the arriving beat gives a port-to-port path
       of 470 + 470 + 28 = 968 ps. Registered from a full flag, a four-entry
       queue reaches 7 entries when all records target one port.
     - High
     - ``ack_ready`` registered from occupancy and records taken, queues of
       eight entries, a register between each input and output port.
     - ``+test=acks``, ``signoff`` slack and constrained at ``mtp_top``
   * - R3
     - 53% came from synthesis area alone. Routing growth and hold buffers
       at 1,615 SRAM inputs take the placed partition to 57 to 60%.
     - Medium
     - Core sized for the routed estimate and set again at RTL freeze.
     - Utilization script on the placed and final databases
   * - R4
     - One source point per bump at 50 um gives a top drop of 2.7%, above a
       top share of 2.0%.
     - Medium
     - Source points along the M9 straps under 16 um pads, split of 2.4% top
       and 0.6% partition.
     - ``signoff`` ir at both levels
   * - R5
     - A 56-bit table entry cannot hold a 48-bit MAC and a 12-bit VLAN ID.
     - Medium
     - Entry holds the MAC and VLAN ID bits 7 to 0, the rest comes from
       ``VLAN``.
     - ``+test=config``
   * - R6
     - The replay table counted 9 cycles where the first word reaches
       ``mac_data`` in cycle 10. With the ring written one cycle and read two
       cycles ahead of egress, a replay after a new frame lost a cycle or
       two.
     - Low
     - Table corrected to 10 of 12 cycles, ring writes and replay reads in
       one stage.
     - ``+test=acks`` (``replay_latency_cycles``, no idle cycle at the
       switch)
   * - R7
     - Round-robin 16-byte loads over 48 destinations cross block boundaries
       together. Link writes come one a cycle against reads with priority, a
       small buffer overflows, and a read of a pending link follows a stale
       pointer.
     - High
     - Pending link writes in a buffer of ``DESTINATIONS`` / 2 entries that
       the link reads search.
     - ``+test=queueing``
   * - R8
     - A timeout or pressure close inside an 80-byte store splits the
       message between two frames.
     - High
     - Frames close only at message boundaries, and the destination being
       written is masked.
     - ``+test=queueing`` (timeouts of 0 and 1, pressure)
   * - R9
     - A frame that is never acknowledged holds the ring head, the ring
       fills, and ``in_ready`` falls for all destinations until reset.
     - High
     - Retransmit timer on the ring head, and connection flush.
     - ``+test=lost``, message model (``make model``)
   * - R10
     - A replay request outlives its frame. A NAK before an ACK replays a
       freed descriptor, a duplicate NAK after the pick sends the frame
       twice, and a stale NAK for 299 aliases frame 331.
     - High
     - Window check first, ACK clears request bits, a replayed frame absorbs
       NAKs and holds the head.
     - Pipeline model (``make model``), ``+test=acks``
   * - R11
     - A reset in mid-message makes store data read as a header, and later
       messages misalign. A cut management packet can decode as a table
       write.
     - Medium
     - Start marks on both streams, and words are dropped until the next
       mark.
     - ``+test=reset``
   * - R12
     - Entering MBIST with traffic present drops accepted messages, sends
       march data as frames and leaves test patterns in the MAC table.
     - Medium
     - ``test_bist`` holds the functional logic in reset with its ports not
       ready, and the MAC table is reloaded.
     - ``+test=mbist`` entered in mid-traffic
   * - S1
     - With a backlog, closed frames hold most blocks and the free count
       stays below 16. All open frames are closed in turn, and one-message
       frames halve the input rate.
     - High
     - Blocks of closed frames still to be sent count as outside the open
       frames. The threshold is sized for one block a cycle of allocation.
     - ``+test=queueing`` (pressure with a backlog), ``+test=workload``
   * - S2
     - A single 16-byte message gives a 48-byte frame, below the 64-byte
       Ethernet minimum.
     - Medium
     - Zero padding to 64 bytes, and a payload length field in the
       transport header.
     - ``+test=queueing`` (single-message frames)
   * - S3
     - A flushed connection cannot return to service, and its messages keep
       queueing until they block the port.
     - High
     - Flush disables the connection and discards its messages.
       ``CONN_START`` loads ``next_seq`` and ``unacked_seq`` with an agreed
       value before enabling, also after reset.
     - ``+test=lost``, ``+test=config``
   * - S4
     - The ACK convention is undefined. An ACK that names the next expected
       frame frees a frame that has not arrived.
     - High
     - ACK *n* covers frames up to and including *n* and sets
       ``unacked_seq`` to *n* + 1, stated as an integration requirement.
     - ``+test=acks``, message model (``make model``)
   * - T1
     - The ports stay ready for up to 7 cycles after ``rst_n`` falls (two
       synchronizer flops, the top register, two partition registers), and
       transfers taken in that time are lost.
     - Medium
     - Stated as discarded, and senders must stop or count them as lost. A
       ready that falls with ``rst_n`` needs an asynchronous reset, which
       ASAP7 scan flops lack.
     - ``+test=reset`` (transfers in each cycle after the fall)
   * - T2
     - A reset in mid-frame drops ``mac_valid`` while ``mac_ready`` is low
       and leaves a frame without ``mac_eof``.
     - Medium
     - The MAC port is reset with the block or discards a frame without
       ``mac_eof``. The valid-hold rule of the interface has no reset
       exception yet.
     - ``+test=reset`` (mid-frame with ``mac_ready`` low)
   * - T3
     - With only its low address bits, the 32-word ``u_desc`` aliases eight
       times over 256 addresses, and element (r0, w1) reads 1 at address 32
       of a good macro.
     - Medium
     - The full 8-bit address is compared with the depth, with no access or
       compare beyond it.
     - ``+test=mbist`` fault-free, and with stuck bits in ``u_desc`` and
       ``u_dtab1``
   * - T4
     - In the same-cycle pass the read at address 0 wraps to 255 and lands
       on word 127 of a queue RAM, and ignoring the operation at address
       128 drops the read of word 127.
     - Low
     - Each half of the operation is judged by its own address.
     - ``+test=mbist`` fault-free
   * - T5
     - With the kit's M5 track offset of 0.012 um on a 0.048 um pitch, the
       north and south pins of the MY copies lie half a pitch off the top
       tracks, although the width is on the 1.728 um grid.
     - Medium
     - M5 track offset of 0.024 um at both levels.
     - Floorplan check script in CI, ``signoff`` routing and drc at
       ``mtp_top``
   * - T6
     - At 146.88 x 140.40 um the partition estimate is 53.1%. Eight
       partitions, eight channels and the centre region need 1,292.5 um,
       more than the 1,280 um die.
     - Low
     - Six channels of 10.368 um and a centre region of 36.27 um with an
       outline of 146.880 x 140.400 um give a die of 1,273.536 x 144.720 um.
     - Floorplan check script in CI, utilization script
   * - T7
     - The side-edge budget assumed 480 um of wire, and 450 um appears in
       the risk list. The floorplan puts ``u_port0`` 471.7 um from the
       centre region.
     - Low
     - Budget derived from 471.7 um with the top registers at the edge of
       the region, 520 ps kept.
     - Flat timing script, ``signoff`` slack at ``mtp_top``
   * - T8
     - The ring and descriptors cover about 318 ns of acknowledge time for
       full frames and 109 ns for minimum frames at 200 Gb/s. A later
       acknowledge lowers the port rate.
     - Medium
     - None in the design, because the four ring macros fix the size. The
       bound is an integration requirement.
     - ``+test=workload`` with acknowledges delayed to the bound, still to
       be written
   * - T9
     - ACK *n* arrives while frame *n* is still streaming on ``out_*``. Its
       tag clears, and the head can reclaim ring words that are still being
       written.
     - Low
     - Proposed that an acknowledged frame is freed after its last word has
       left, as for a flush. Not yet in the interface.
     - ``+test=malformed``
   * - T10
     - MAC table writes and ``CONN_START`` sent while ``test_bist`` is still
       high are lost, because the collars drive the table and the
       connections are held in reset.
     - Low
     - Both are made after ``test_bist`` falls. The outcome of such an
       access is not yet in the interface.
     - ``+test=mbist`` (reload after ``test_bist`` falls)
   * - U1
     - The partition holds 73,000 cells, not 27,000, so 53% utilization at
       140.4 um height needs a width of 224.64 um. The strip then grows to
       about 1,896 um, and the side-edge nets to ``u_port0`` and
       ``u_port7`` run about 705 um from the centre, against the 480 um that
       the 520 ps side-edge budget covers.
     - High
     - The partition outline is set from the routed area at 53%, 177.984 x
       162.000 um, so the strip is 1,522.368 um long (9.15 to 1). Every
       side-edge signal of ``u_port0``, ``u_port1``, ``u_port6`` and
       ``u_port7`` except the scan ports passes a relay register in the
       second channel from the centre on its side, the centre drives every
       side-edge net from a register, and every net along the strip gets a
       repeater in each channel it crosses. No one-cycle net spans more than
       two partitions (about 372 um). This changes the plan and was reviewed
       (rows R13 to R15).
     - Top clock-tree stage: with one edge register per partition (row
       U6) the side-edge pins miss by about 44 to 73 ps (run top_s8). On
       global-route parasitics they miss by up to 399 ps
       (``u_port*/cfg_addr``, run top_s10), because the centre fence holds
       the edge registers 705 um from the outer partitions. With the
       registers beside their partitions (runs top_s11 to top_s15) the
       side-edge class falls from 285 to 42 endpoints and the func TNS at
       global route from -101.6 to -20.0 ns, but the worst path, from the
       centre to such a register, reads -415 to -540 ps: repair leaves
       spans of about 415 um unbuffered over two partitions on the nets
       that serve several partitions, and the routed trunk spread the
       partitions' clock pins over 42 to 189 ps. With the relay stage the
       func WNS at global route is -71.4 ps over 76 endpoints, none on the
       side edge (runs top_t1 and top_n1), and the top routes without a
       violation (run top_n1).
   * - U2
     - After the partition's clock tree, each clock gate's clock pin is
       clocked at about 141 ps and the flops at 330 to 380 ps (SS). An
       enable computed from a flop or from ``in_valid`` loses that
       difference, and the ingress write gates missed setup by 190 ps
       before repair.
     - High
     - The four queue-RAM write registers of the ingress load through an
       enable instead of a clock gate, so the late enable from the header
       decode reaches a flop clocked with the rest of the tree. The other
       ingress gates take enables that are known early.
     - Partition clock-tree stage timing (runs port_d32, port_s8)
   * - U3
     - At 32 destinations the storage-pressure tree read a third
       second-level entry that does not exist, so no pressure close was made
       and the message rate fell to 680 per kcycle.
     - High
     - The tree is sized from ``DESTINATIONS`` in whole groups of four.
     - Bench at 32 and 48 destinations, ``+test=queueing`` and
       ``+test=workload``
   * - U4
     - The queue RAM channels are 35 um wide in the wide outline, and the
       placer fills them with ingress and queue-manager logic whose nets
       cross the RAMs. The RAMs block M1 to M4, so such a net detours out
       of the row at about three times its Steiner length. A 7-sink net
       grew from 17.7 fF of wire at placement to 49 fF at global route, and
       the partition fell from -42 ps to -101 ps.
     - High
     - The channels are 16 um wide, the shortest row that still gets
       taps, which holds the collars, the RAM registers and the hold
       buffers. The freed width goes to the west column. Stacked RAMs keep
       two rows between their halos.
     - Global-route timing of the partition (runs port_d32, port_s8)
   * - U5
     - A top input's minimum delay counts from a register's clock with the
       early derate, while the capturing register takes the late one, with
       no reconvergence credit for their shared tree. Each input path
       carries about 10% of the 400 to 640 ps clock latency, and 297 input
       paths miss hold by up to 51 ps at FF.
     - Medium
     - The top repairs hold at its ports with delay buffers ahead of each
       port buffer in the bands (``pad_port_hold``), keeping 20 ps of
       setup slack on each port.
     - Top clock-tree stage hold (run top_cts_2)
   * - U6
     - The eight per-partition copies of the MBIST broadcast, reset and
       ``test_bist`` edge registers load equal values, and synthesis folded
       each group into one flop. That flop drove a net to all eight
       partitions along the strip, the worst top path at global route
       (``u_port7/bist_addr[5]``, -923 ps).
     - High
     - Each copy is its own register and is kept through synthesis, so
       every side-edge input of a partition has its own net and driver.
     - Top synthesis netlist, top place and route timing (run top_s8)
   * - U7
     - A fabric input reaches the partition's ``in_`` pin through one
       port buffer. Its 420 ps budget counts from a top register's late
       clock, which matches the partition's insertion (about 790 ps at SS),
       and the pin is captured on the trunk's early clock. An input delay
       gets no reconvergence credit for the shared trunk, so the path
       carries the 5% derate of both clock paths besides the 31 ps of
       buffer and wire that the 450 ps partition budget assumes.
       ``u_port7/in_valid`` misses by 104 ps after the tree, and outputs
       to ``mac_`` miss hold by about 60 ps for the same reason.
     - High
     - The partition captures ``in_*`` in a register at the pins, and its
       stream budgets add the measured 80 ps gap (530 and 490 ps, row R13).
       Output hold to ``mac_`` is repaired at the top like the inputs' (row
       U5).
     - Top clock-tree and global-route timing (runs top_s9, top_s10),
       top sign-off slack
   * - U8
     - With the relay stage the top's worst paths at global route are
       ``mgmt_in_valid`` and ``ack_valid`` into the write enables of the
       management skid buffer and the acknowledge queues (-71.4 ps, 76
       endpoints, run top_n1). The 470 ps budget counts from the
       registers' late mean arrival while the capture flop takes its early
       clock, which leaves about 370 ps for a port buffer, the enable
       decode and a fanout of about 130. Hold repair on the shared input
       nets takes a further 20 to 30 ps.
     - High
     - The acknowledge fan-out registers ``ack_data`` in every cycle with
       no enable, and a taken beat is marked by its valid register only, so
       the acknowledge path keeps its length. The management decoder
       registers each request word at the pins ahead of its skid buffer,
       and ``mgmt_in_ready`` counts the registered word, so words sent back
       to back are taken at two in three cycles. Both streams then end at a
       register with at most one gate ahead of it.
     - Top global-route timing (runs top_n1, top_n3), top sign-off slack, bench runs
   * - R13
     - A 10% credit on the trunk alone does not cover the measured loss
       between the partition's sign-off and the top's (80 ps of stream-pin
       setup, 60 ps of ``mac_`` hold at FF). With a 400 ps trunk,
       ``u_port7/in_valid`` closes at 0 ps against a 490 ps budget and
       misses flat timing by about 30 ps.
     - Medium
     - The partition always captures ``in_*`` in a register at the pins
       with no enable or decode ahead of it, with one more skid entry. The
       ``in_`` and ``out_`` budgets take the measured gap (530 and 490
       ps), taken again from the final runs.
     - Flat timing on the final parasitics of both levels (stream pins at
       SS and FF), ``+test=workload`` (one word a cycle on every port) and
       the bench's back-pressure phase, which counts the two words taken
       after a stall at the pins
   * - R14
     - A ``mtp_port`` area goal of 28,650 um2 left 73 um2 of growth over run
       port_eco, while the input capture register alone adds about 94 um2,
       and the next grid point breaks both area goals.
     - Medium
     - Goals raised by one 1.728 um column: ``mtp_port`` at most 28,850 um2
       (177.984 x 162.000 um is 28,833 um2), ``mtp_top`` at most 255,000
       um2 (253,200 um2). Utilization is held at 53% within 0.5 by the
       floorplan check.
     - Sign-off goals at both levels, floorplan check on the final
       partition with bad-input cases for utilization, stage, outline and
       aspect ratio in ``tests/cases``
   * - R15
     - The revision said that the locked cell ceilings stand without giving
       them. Against the requirement's 27,000 and 15,000 cells with the 1.5
       allowance, 62,000 cells per partition would fail the size check.
     - Low
     - The specification states the locked settings of 54,000 and 30,000
       cells, the 1.5 allowance (81,000 and 45,000 synthesized cells,
       buffers and ties aside) and the measured 61,556 and 17,210.
     - Sign-off size at both levels
