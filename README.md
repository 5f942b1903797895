# Pisolite-MTP

Pisolite-MTP packs load, store and atomic messages from an accelerator
fabric into Ethernet frames for eight 200G ports, keeps each frame until a
cumulative acknowledge frees it, and replays one frame on a negative
acknowledge. It is built in ASAP7 on one 941 ps clock, as a partition
`mtp_port` hardened once and placed eight times (`u_port0` to `u_port7`)
in a strip around the top level `mtp_top`, which holds the management
decoder, the acknowledge fan-out, the MBIST controller, test control and
reset. Each partition holds 16 SRAM macros behind MBIST collars.

![mtp_top routed and assembled, 1,522.368 x 166.320 um (run top_n6_eco)](runs/mtp_top_place.png)

![mtp_port routed after its ECO stage, 177.984 x 162.000 um (run port_g1)](runs/mtp_port_place.png)

The design is **not signed off**. The RTL changed last at commit 41e3657.
Run port_g1 built the partition of this RTL from synthesis through its ECO
stage, and its sign-off passes (SIGNOFF PASS) with setup +13.5 ps at SS and
hold +4.6 ps at FF; the own floorplan check reads 53.78% utilization
against at most 53.5%. The top of this RTL (run top_g1) is being built on
the views of port_g1 and has no result yet. The top figures below are of
the RTL of commit 2a3bb44 (run top_f2 on the partition of run port_f3) and
of the RTL before the flush close (run top_n6_eco), as each row says, and
the pictures show runs top_n6_eco and port_g1.

The partition outline is 177.984 x 162.000 um, so the strip is 1,522.368 x
166.320 um (9.15 to 1). Every side-edge signal of the four outer partitions
passes a relay register in the second channel from the centre, the
partition captures its message stream in a register at the pins, the
top's input streams end at a register, and hold at the top's ports is
repaired in the bands. The records are in `runs/`. The pictures are made
by `flow/scripts/picture.py`. The reason for each RTL change since the
freeze at commit 594abae is in its commit message.

## Targets and results

The partition figures come from run port_g1, the partition of commit
41e3657 built from synthesis with its ECO stage, from its `signoff run`
(commit 41e3657) and the own scripts on its final database. The top
figures come from run top_f2, the top of commit 2a3bb44 routed on the views
of run port_f3 and timed after its ECO stage, each mode and corner alone,
on the final partition views. The rows that name runs port_n4
and top_n6_eco are of the RTL before the flush close (commit bf6f9c4): the
partition's `signoff run` on run port_n4, the top's at commit 9e03722 on
run top_n6_eco, and the own scripts on them. The bench figures come from
the bench of commit 2bf1629.

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Clock, func and mbist, partition | 941 ps | setup +13.53 ps at SS in every mode (run port_g1) | signoff on run port_g1 | met |
| Clock, func and mbist, top | 941 ps | -98.27 ps at SS on 3 endpoints after the ECO stage (run top_f2); +12.9 ps on the RTL before the flush close (run top_n6_eco) | ECO measuring step on run top_f2, signoff on run top_n6_eco | open |
| Hold at FF | 0 ps or better | partition +4.63 ps (run port_g1); top -29.54 ps on 306 endpoints after its ECO stage (run top_f2) | signoff on run port_g1, ECO measuring step on run top_f2 | partition met, top open |
| Message words per 1000 cycles | at least 1000 on every port | 1000 in the listed runs; 993 and 999 on two seeds outside them (`bench_input_rate`) | bench, `+test=workload` | open |
| Frame words per 1000 cycles | at least 1000 | 1000 | bench, `+test=workload` | met |
| Acknowledges per 1000 cycles, one port | at least 1000 | 1000 | bench, `+test=workload` | met |
| Replay latency, NAK to first word | at most 12 cycles | 11 at ports 0, 1, 6 and 7, 10 at the others | bench, every port | met |
| MBIST duration | under 30,000 cycles | 10,516 | bench | met |
| MBIST reports a stuck bit by partition and macro | every instance | final netlists of runs top_f2 and port_f3: no fault, all 128 at once and `u_port5 u_ring2` alone, each reported by partition and macro, 10,516 cycles; outer partitions alone in the bench (`u_port0 u_qram5`, `u_port7 u_dtab1`) | `scripts/mbist_netlist`, bench | met |
| Mutants caught | 85% (control 70%) | partition 90% (90%) on run port_g1, top 100% (85%) | signoff on run port_g1, CI on the top | met |
| Coverage over all runs | 90% of lines and branches | partition 99.18% and 98.58% (run port_g1), top in CI | signoff on run port_g1, CI | met |
| SRAM-pin setup slack in func | at least 40 ps | 56.5 ps worst, at the `u_desc` input, on the sign-off SPEF at SS (run port_g1) | `scripts/sram_slack.tcl` | met |
| SLVT share | at most 35% | partition 10.7% (run port_g1, 7,823 of 73,008 cells), top 24.7% (run top_f2, 7,141 of 28,911 cells) | `scripts/vt_share.tcl` | met |
| Partition utilization | 53% within 0.5 | 53.78% of 28,720 um2 (`floorplan/utilization`) | `scripts/check_floorplan.tcl` on run port_g1 | open |
| Strip aspect and channels | 8.5 to 9.5, channels at most 12 um | 9.15 (1,522.368 x 166.320 um), channels 10.368 um | top floorplan, runs top_t1 and top_n1 | met |
| Scan chains per partition | 16, within 5% | 16 of 668 or 669 flops | floorplan check on run port_g1 | met |
| Top scan chains | own chains | 8 chains of the top's 3,546 flops (443 or 444 flops each), relays included; all 136 chains shift through on the final databases of runs top_f2 and port_f3 | `scripts/scan_shift` | met |
| Cells per partition | nearest 27,000 within 32 to 56 destinations | 65,392 synthesized at 32 destinations (run port_g1) | signoff size | 32 chosen |
| Static IR drop | 2.4% top, 0.6% partition | partition 0.47% (run port_g1); top 0.81% (VDD) and 0.79% (VSS) with each partition's current taken along its straps; the command reads 5.98% and 6.11% with it taken at each strap's centre | signoff ir on run port_g1, `scripts/ir_spread.tcl` and signoff ir on run top_n6_eco | partition met, top open (`tool:` row) |
| Routing, DRC | no violation | partition 0 router violations, 0 DRC (run port_g1); top of the current RTL 0 router violations after its ECO stage (run top_f2, DRC not run); top 0 and 0 in 521 windows on the RTL before the flush close (run top_n6_eco) | signoff, detailed route of run top_f2 | partition met, top open |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed (run port_g1, commit 41e3657) | `signoff run signoff/mtp_port.toml --record` | met |
| Top sign-off | SIGNOFF PASS | current RTL (run top_f2): SIGNOFF FAIL, 25 checks passed (drc, lvs, routing, clocks, levels, bench, mutants, coverage), failed slack and gatesim, open ir and electrical; RTL before the flush close: SIGNOFF OPEN: 27 checks passed with the lock compared (slack, drc, lvs, routing, clocks, levels, goals, bench, gatesim, mutants, coverage); electrical open (12 slew pins at SS, 26 at FF) and ir open (`tool:` row) | `signoff run signoff/mtp_top.toml --record` on run top_n6_eco | open |
| Flat timing | clean at SS and FF in every mode | run top_f2 with run port_f3: setup -108.7 ps at SS (func, mbist) from `u_port2/u_regs.cfg_rdata[5]` into `u_mgmt.cfg_rdata_q[69]`, then -12.9 ps from `mac_ready[3]` into `u_port3`'s output clock gate; hold -28.1 ps at FF (every mode) from `mac_ready[6]` into `u_port6/u_egress.taken_q`; SS hold and shift setup met | `scripts/flat_timing.tcl` on the sign-off data of runs top_f2 and port_f3 | open |

## What is closed and what is open

Closed: the specification (`doc/`), the two Murphi models (`make model`),
the full RTL of both levels at 32 destinations, the self-checking bench
with its twelve runs, mutant and coverage checks, constraints by mode for
both levels, the partition's flow to GDS with its three-pass ECO stage and
its views, the top's flow with the relay registers, the channel repeaters,
the port hold buffers in the bands and the trunk balanced on the routes,
the top's ECO stage, the scan and MBIST maps, the hand-off packing
(`make handoff`), the own scripts, and `make signoff`. The partition of
the current RTL is signed off (SIGNOFF PASS, run port_g1).

Open, with the cause:

- The top of the current RTL (run top_g1) has no result yet.
- Partition utilization is 53.78% against at most 53.5% after the ECO
  stage of run port_g1 (`floorplan/utilization`). The discard chain adds
  about 1,090 synthesized cells, and the ECO stage's area step, which
  narrows buffers with setup to spare, took back about 20 um2.
- The top of run top_f2 misses setup by 98.3 ps at SS on three endpoints
  (configuration read data into `u_mgmt.cfg_rdata_q`), hold by 29.5 ps at
  FF on 306 endpoints and slew on 72 pins at SS and 47 at FF
  (`mtp_top:slack`, `mtp_top:electrical`, `runs/top_f2.rst`). Its ECO stage
  had moved repeater chains out of the bands, whose spans were then routed
  through the band on M2 to M4, and had rerouted a clock trunk net, which
  made `u_port6` and `u_port7` 13 ps later at FF. The ECO stage no longer
  does either, and pads the ports' hold within each partition's input
  window instead; it has not been routed.
- Gate-level runs of the top (run top_f2) stopped on an assertion of
  `u_port7.u_regs` before the first reset with two of the four start
  states (`mtp_top:gatesim`). The reset registers ahead of the partition
  have no reset, so their start state gave a one-cycle reset and then a
  release with random request state, and the checks armed on it. The
  checks now arm only on a reset of seven cycles; no netlist of this RTL
  has been simulated yet.
- Top IR drop (`tool:` row): the command takes each partition's current
  into the centre of each of its M5 supply straps and reads 6.11% since the
  M6 straps over the partitions were halved; with the current taken along
  the straps, `scripts/ir_spread.tcl` reads 0.81% on the same layout (run
  top_n6_eco).
- Flat timing of runs top_f2 and port_f3: setup -108.7 ps at SS into
  `u_mgmt.cfg_rdata_q`, hold -28.1 ps at FF from `mac_ready[6]`
  (`flat_timing`, `runs/flat_timing/`).
- Two workload seeds outside the listed runs miss the message rate by up
  to 7 words in 1000 (`bench_input_rate`): during a replay the queue runs
  out of free blocks while the storage-pressure rule, which counts blocks
  of closed frames as free, stays off. Three further weaknesses of the
  bench that the pins cannot show are listed in `signoff/pending`
  (`bench_replay_gap`, `bench_frame_gap`, `bench_age_backlog`).
- Survivors of the mutant checks, each with its reason:
  `mtp_replay.sv:219` (the descriptor's sequence field, read only by an
  assertion), `mtp_replay.sv:221` (an enable that reaches only fields read
  by assertions, not confirmed bit by bit), `mtp_framer.sv:383` (a
  descriptor read earlier, hidden by the replay that must go next),
  `mtp_scheduler.sv:304` (a held age or pressure close dropped and picked
  again each cycle, which picks the same destination while its rule still
  holds; not proved),
  `mtp_framer.sv:295` (equivalent, the header also waits for its first
  payload word), and `mtp_replay.sv:359` (equivalent, a load enable that only
  rewrites the held value). `mtp_scheduler.sv:330` (a pressure close held by a full closed-frame queue while
  pressure ends) is caught by the close audit in `+test=queueing +seed=8`,
  whose case holds such a close only while the frame builder absorbs six
  frames with `mac_ready` low, at 15 entries. The bench case that kills
  `mtp_queue.sv:484` depends on the internal order of link slots for
  seed 8, as does the case that kills the discard walk's buffer search
  (`mtp_queue.sv:648`). The restart
  cases of `+test=lost` reach 16 waiting closed frames only through the
  depths of the closed-frame queue and the frame builder
  (`bench_restart_reach`).
- Icarus cannot compile `rtl/mtp_scheduler.sv`, so the four-state reset
  check runs on netlists.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs two halves side by side. One runs `signoff run --only
lock,design,bench,mutants,coverage` on the top and `--only
lock,design,bench` on the partition. The other takes the partition
through global placement, holds it to the floorplan check
`scripts/check_floorplan.tcl` and its five bad-input cases in
`tests/cases/`, shows a partition view refused for a partition derated at
10% on its cells, writes the partition's views from that placement,
synthesizes the top on them and runs `signoff run --early` on both
levels, the top's with the partition's Liberty. `.ci/run` passed in 27.4
minutes on a clean clone of commit 33510d1 with an empty home folder,
beside the top's sign-off. Misses that are not met yet stand in `signoff/pending` with their
figure and cause.

Other targets: `make port-final` (the partition to GDS), `make port-eco`
(the three ECO passes on the routed partition), `make
port-routed` and `make port-views` (its LEF and one Liberty view per
corner, each in a session of its own, of the routed partition and of the
partition after its ECO), `make top-place`, `make top-final` (the assembled GDS), `make
top-eco` (the ECO stage on the routed top, timed again in every mode), so
that the top is placed, clocked and routed on the routed partition's views
while the partition's ECO runs, and only the top's ECO stage and sign-off
wait for the views after it (both have the same LEF), `make
maps` (the scan and MBIST maps), `make signoff` (both levels to GDS, `signoff
run` on each, then every own check on the final data; outside CI, it takes
hours, and `make -j 2 signoff` signs the partition off beside the top's flow), `make model` (the Murphi models, outside CI), `make checks-own`
(the own scripts on the placed databases), `make pictures`, `make
handoff` (the views for chip integration after `make signoff`, or
`make handoff-pack` from existing results). Each flow stage
is rerun only when the content of its inputs changes.

Tools needed, all installed on the build machine: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with
OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout,
and Debian's `rumur` for `make model`. `build/` may be a link to a folder
outside the checkout, so that results survive a clean checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | Self-checking bench, reference model and SRAM simulation models |
| `model/` | Murphi models of acknowledge and replay |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS settings of each level and the Tcl hooks |
| `signoff/` | Sign-off configurations and the specification's limits |
| `scripts/` | The project's own checks |
| `doc/` | Specification, interface, integration notes, design review, protocol models |
| `runs/` | Run table, run records and layout pictures |
| `tests/cases/` | Bad inputs that show each own check failing |
