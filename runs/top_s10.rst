.. ===========================================================================
.. top_s10.rst : top level on the routed partition's views
.. ===========================================================================

==============================================
top_s10: top level on the views of port_s9
==============================================

This run builds the top on the views of the committed partition (run
port_s9), from the synthesized netlist of run top_s9, with the two faults
that the partial sign-off of run top_s8 found corrected in the flow::

    ERROR structure  Cannot add cell `\clock_registers_leaf_1' because a signal with the same name was already created
    FAIL  routing    8 shorts: VDD to the obstruction of u_port0 on M2 at 112.365 2.164 um, ...

The clock trunk named each buffer's output net after the buffer, which
made 34 net and cell names clash in the written netlist. The nets now take
the suffix ``_out``, and the tree-stage database holds no clash. The rail
between the bands and the partitions lay on the partition edge, half inside
each abstract. The band row next to a partition is now cut over the
partition (``MACRO_ROWS_HALO_Y = 0.2``), so that rail exists only in the
channels and the centre region, 18 nm clear of the partitions, while every
M6 strap still crosses them.

The tree stage repeats run top_s9, as expected from the same netlist and
views. ``u_port7/in_valid`` misses by 104.0 ps (TNS -7.01 ns), and hold is
met apart from the input ports (+9.4 ps at SS, +9.9 ps at FF, design review
U5). The cause of the stream-pin miss is recorded as review row U7.

Global routing ended without overflow in 9 min 42 s (662,463 um). The
stock repair that follows it had been skipped since run top_cts_2. It now
runs in ``repair_grt_top.tcl``. Its first version repaired setup as well,
and that pass did not end. It first spent its passes on the scan ports,
which the flow SDC gives 188 ps of the functional period. Excluded from
them, it moved the worst slack between -264 and -608 ps for 650 passes
with TNS falling only from -210.0 to -208.0 ns, and ``-max_passes 60`` did not
bound it. Hold repair of the 2,048 ``mac_data`` outputs then inserted
720 buffers in 25 min for 22 ps. Setup is therefore left to the tree
stage's repair, and hold to output ports joins hold from input ports as
unrepaired in the flow. The failing endpoints before any repair were
ranked in a timing session of their own on the global-route database
(global-route parasitics, SS, flow SDC)::

    u_ack_fanout.g_queue[*].entry[*]/SE   1335 endpoints   worst -629.1 ps   scan_en, test budget
    u_port*/scan_in[*]                      65             -602.2           test budget
    u_port*/cfg_addr[*]                     24             -399.1
    u_port*/cfg_wdata[*]                    88             -271.3
    u_port*/rst_n                            3             -260.2
    u_port*/ack_seq[*]                      40             -248.0
    u_port*/in_valid                         8             -212.2
    u_port*/in_data[*]                     677             -206.5
    u_port*/out_ready                        8             -200.6

The side-edge pins of the outer partitions miss by up to 399 ps because
the centre fence keeps their edge registers about 705 um away (review row
U1), and the stream pins miss as in row U7.

After repair the global route reads::

    setup WNS -526.6 ps   TNS -460.6 ns   hold worst -123.7 ps   (global-route parasitics, SS, flow SDC)
    repair_design: 228 slew violations, 36 cells resized, 244 buffers in 213 nets
    hold repair: 184 endpoints, ports left out

Detailed routing, the GDS and sign-off follow below.
