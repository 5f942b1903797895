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

The detailed router needed 1 h 19 min at 10 threads, against 2 h 53 min
at 6 threads in run top_s8, with 627,736 um of wire (326,979 um on M6)
and 260,064 vias::

    violations after each round   8754, 729, 380, 20, 1, 1, 0

The assembled GDS is 157.3 MB. The flow's own extraction, each corner in a
session of its own with the flow SDC, reads::

    slow   setup WNS -506.7 ps   TNS -322957.1 ps   hold worst -119.6 ps   input ports left out -59.7 ps
    fast   setup WNS -202.3 ps   TNS  -35716.2 ps   hold worst  -83.4 ps   input ports left out -55.6 ps

The trunk that kept the partitions' clock pins within 5.5 ps after the
tree stage spreads them over 475.4 to 567.6 ps at SS once routed, the
inner partitions latest, and the top's registers end 74.1 ps late at SS
and 29.6 ps at FF against the partitions' pins plus their insertion. The
balance is made on placement parasitics that estimate the trunk on M6 and
M7, while the routed trunk runs partly on M2 to M5 along the north band,
as the wire segments of its nets show::

    clock_trunk_e_4_out       M5 72   M4 89   M3 21
    clock_trunk_ea_2_out      M7 30   M6 36   M5 24   M4 60   M3 95   M2 48
    clock_tap_u_port7_1_out   M5 3    M4 6    M3 8

The trunk's nets must be held to M6 and M7, and the balance repeated on
global-route parasitics.

The own scripts ran on this run's final data, the sign-off netlist and
SPEF of the partition of run port_s9 beside it::

    scan_shift      PASS  16 partition chains of 631 or 632 flops, 128 chains through the partitions and 8 top chains of 374 or 375 flops
    mbist_netlist   PASS  10,516 cycles, all 128 macros at once and u_port5 u_ring2 alone, each reported by partition and macro
    reset_xcheck    PASS  every control output known in the 200 cycles after reset
    floorplan       PASS  channels 10.368 um, top chains within 5%, every SE pin on scan_en
    vt_share        PASS  SLVT 18.8% of 24,672 cells
    maps            128 macros in 8 partitions, 136 chains (flow/scripts/maps.tcl, with the partition after the ECO stage)

Flat timing (``scripts/flat_timing.tcl``) read both netlists with every
driver annotated, the nets that cross a partition pin joined into one
network each (5,388 nets). Its excerpts are in ``runs/flat_timing/``::

    func  SS  setup -423.0 ps   hold -187.0 ps
    func  FF  setup  -13.4 ps   hold -150.4 ps
    shift SS  setup  -26.2 ps   hold -222.9 ps
    shift FF  setup +292.5 ps   hold -145.0 ps

The worst functional setup path runs from ``u_mgmt.cfg_addr[5]`` to the
register behind ``u_port0/cfg_addr``, the side-edge miss of review row U1
with the partition's own input wire added. The sessions read the rst_n
constraint before its correction (below), so a -46.1 ps rst_n path leads
the func SS report and the shift SS setup figure is that path.

Sign-off
========

A first sign-off run with 10 jobs, beside the partition's run and the
own scripts, was stopped by the kernel's out-of-memory killer after its
timing checks. It showed two more faults of the configuration, now
mended: the crossing check took ``scan_in`` into the partitions as an
asynchronous input in func and mbist (it is listed as static there), and
the structure check found the six constant answer-status bits
``mgmt_out_data[63:58]`` and the 74 acknowledge record bits that the
interface ignores, now listed with their reasons. Its shift-mode setup
also failed by 154.7 ps on ``rst_n``, whose input delay counted from a
register's clock while its ``set_max_delay -ignore_clock_latency`` bound
left clock latency out. ``rst_n`` now takes the clock's own edge.

The second run (6 jobs, ``--record``) had judged 26 checks when this
record was written::

    PASS  structure    7 of 7     (the trunk's nets now have names of their own)
    PASS  routing      6 of 6     (no short at the band rails)
    PASS  ir           2 of 2     VDD 2.29%, VSS 2.17%
    PASS  lvs          7 of 7
    PASS  clocks       15 of 15
    OPEN  electrical   10 of 19   144 pins over 320 ps at SS, worst side_repeater_16470/A 904.7 ps
    OPEN  slack        21 of 45   setup/func/SS -303.8 ps, u_mgmt.cfg_wdata[236] to u_port7/cfg_wdata[12], 750 of 8740 endpoints
                                  setup/func/TT -79.7 ps, fab_valid[7] to u_port7/in_valid
                                  hold/func/SS -97.4 ps, mgmt_in_data[51] to u_mgmt.skid_data[115], 191 endpoints
                                  output_hold/func/FF -55.5 ps, u_port7/out_data[177] to mac_data[1969], 1283 of 2149 endpoints
                                  hold/shift/SS -119.5 ps, scan_in[135] to u_mgmt.cfg_addr[60]/SI
    FAIL  gatesim      0 of 24    mtp_port_regs.sv:396: Assertion failed in mtp_tb.dut.u_u_port1.u_regs

Lock, placement, size, design, grid, equiv, macros, crossings,
parasitics, corners, bench, power, coverage, rtl, exceptions, constrained,
sdc and mutants passed as well. Gate simulation stops at time 0 in every run. The
top is simulated with the partition's RTL, whose checks in
``mtp_port_regs`` run whenever the partition's ``rst_n`` is high. From a
random or all-ones start the top's ``port_rst_n`` register is high before
the first reset reaches it, so the checks see a random state. DRC had
finished 170 of its 570 windows, about 2.7 windows a minute, so the top's
verdict is not known from this run.

Sign-off with the partition after its ECO stage
-----------------------------------------------

The GDS was assembled again with the partition of run port_eco (the merge
stage alone, 32 s), and the partition's views were written from that run,
each corner in a session of its own. The partition's assertions now start
at its first reset, and the top's gate simulation passes from all four
starts. The first full run (8 jobs) failed only on levels, which had read
an older partition run whose RTL predates that change::

    FAIL  levels   build/signoff/port_eco/report.json says OPEN, but changed since: rtl/mtp_ingress.sv, ...

The top's configuration now names the partition's own run
(``build/signoff/mtp_port``), and the second full run ends::

    PASS  drc          3 of 3     570 of 2850 windows drawn, 400,072 markers in 17 rules that stock blocks break too
    OPEN  slack        setup/func/SS -303.6 ps, u_mgmt.cfg_wdata[236] to u_port7/cfg_wdata[12], 707 of 8740 endpoints
                       setup/func/TT -74.2 ps, fab_valid[7] to u_port7/in_valid, 25 endpoints
                       hold/func/SS -97.4 ps, 191 input-port endpoints; hold/shift/SS -119.5 ps from scan_in
                       output_hold/func/FF -55.4 ps, u_port7/out_data[177] to mac_data[1969], 1281 of 2149 endpoints
    OPEN  electrical   144 pins over 320 ps at SS, worst side_repeater_16470/A 904.7 ps
    OPEN  levels       build/signoff/mtp_port/report.json says OPEN
    SIGNOFF OPEN mtp_top (not signed off): 26 passed; open: slack, electrical, levels

DRC took 1 h 42 min at 8 jobs. Flat timing on the two levels' sign-off
netlists and SPEF, with the corrected ``rst_n`` constraint, reads -422.8 ps
of setup at SS on the side-edge nets, -13.3 ps at FF, and hold -187.0 ps at
SS and -155.5 ps at FF from the input ports (``runs/flat_timing/``).
