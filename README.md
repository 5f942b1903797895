# Pisolite-MTP

Pisolite-MTP packs load, store and atomic messages from an accelerator
fabric into Ethernet frames for eight 200G ports, keeps each frame until a
cumulative acknowledge frees it, and replays one frame on a negative
acknowledge. It is built in ASAP7 on one 941 ps clock, as a partition
`mtp_port` hardened once and placed eight times (`u_port0` to `u_port7`)
in a strip around the top level `mtp_top`, which holds the management
decoder, the acknowledge fan-out, the MBIST controller, test control and
reset. Each partition holds 16 SRAM macros behind MBIST collars.

![mtp_top routed after its ECO stage, 1,522.368 x 166.320 um (run top_h1)](runs/mtp_top_place.png)

![mtp_port routed after its ECO stage, 177.984 x 162.000 um (run port_h1)](runs/mtp_port_place.png)

The design is **not signed off**. The RTL changed last at commit 41e3657.
The partition of this RTL (run port_h1, commit 1002541) is signed off
(SIGNOFF PASS) at 53.41% utilization, and run port_i1 rebuilt it from
synthesis on an empty build folder with every figure the same and signed
it off again (SIGNOFF PASS, commit 07fca4a). The top of this RTL on that
partition (run top_h1) meets setup in every mode and hold at FF, and its
gate-level runs pass, but its sign-off stays open on one hold miss of
9.1 ps at SS in shift mode, slew on 30 pins at SS, and IR drop, which
stands on a `tool:` row. The top was routed again on run port_i1 (run
top_i1, no router violation, the same 551,226 um as run top_h1), but the
ECO stage of commit 07fca4a, which repairs slew to 270 ps, pads the scan
inputs in shift and repeats the band-to-channel spans, has been measured
on it only by its own sessions: shift hold +4.13 ps at SS and slew on 16
pins at SS and none at FF, but hold -5.25 ps at FF on 77 endpoints. It has
not been signed off, so the top's figures below stay those of run top_h1
and its ECO stage of commit 6ab6472. The pictures show runs top_h1 and port_h1 (port_i1 is the
same layout).

The partition outline is 177.984 x 162.000 um, so the strip is 1,522.368 x
166.320 um (9.15 to 1). Every side-edge signal of the four outer partitions
passes a relay register in the second channel from the centre, the
partition captures its message stream in a register at the pins, the
top's input streams end at a register, and hold at the top's ports is
repaired in the bands. The records are in `runs/`. The pictures are made
by `flow/scripts/picture.py`. The reason for each RTL change since the
freeze at commit 594abae is in its commit message.

## Targets and results

The partition figures come from run port_h1, the partition of commit
41e3657 built from synthesis with its four ECO passes, from its `signoff
run` at commit 1002541 and the own scripts on its final database. The top
figures come from run top_h1, the top of commit 41e3657 built on the views
of run port_h1, from its `signoff run` at commit 1002541 (the check
levels and ir again with the partition's verdict in place) and the own
scripts on its final data. The bench figures come from the bench of
commit 2bf1629, as the sign-off of both levels ran it.

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Clock, func and mbist, partition | 941 ps | setup +27.72 ps at SS in every mode (run port_h1) | signoff on run port_h1 | met |
| Clock, func and mbist, top | 941 ps | setup +6.48 ps at SS (run top_h1) | signoff on run top_h1 | met |
| Hold | 0 ps or better at SS and FF | partition +3.81 ps at FF (run port_h1); top +0.02 ps at FF, -9.12 ps at SS in shift from `scan_in[128]` into `u_relay_port0.partition_cfg_addr[0]` (run top_h1) | signoff on runs port_h1 and top_h1 | partition met, top open |
| Message words per 1000 cycles | at least 1000 on every port | 1000 in the listed runs; while frames are replayed, 986 in `+test=replay_rate` and 964 at worst over seeds 1 to 2,970 of `+test=replay_rate_random` (`bench_input_rate`) | bench, `make bench-rate` | open |
| Frame words per 1000 cycles | at least 1000 | 1000 | bench, `+test=workload` | met |
| Acknowledges per 1000 cycles, one port | at least 1000 | 1000 | bench, `+test=workload` | met |
| Replay latency, NAK to first word | at most 12 cycles | 11 at ports 0, 1, 6 and 7, 10 at the others | bench, every port | met |
| MBIST duration | under 30,000 cycles | 10,516 | bench | met |
| MBIST reports a stuck bit by partition and macro | every instance | final netlists of runs top_f2 and port_f3: no fault, all 128 at once and `u_port5 u_ring2` alone, each reported by partition and macro, 10,516 cycles; outer partitions alone in the bench (`u_port0 u_qram5`, `u_port7 u_dtab1`); the netlists of runs top_h1 and port_h1 have not been run through `scripts/mbist_netlist` to its end | `scripts/mbist_netlist`, bench | met on the earlier netlists, open on these |
| Gate-level runs | pass on the final netlists | every run on the netlists of runs top_h1 and port_h1 passes | signoff gatesim on both levels | met |
| Mutants caught | 85% (control 70%) | partition 90% (90%) on run port_h1, top 100% (85%) | signoff on runs port_h1 and top_h1 | met |
| Coverage over all runs | 90% of lines and branches | partition 99.18% and 98.58% (run port_h1), top 99.33% and 98.81% (run top_h1) | signoff on runs port_h1 and top_h1 | met |
| SRAM-pin setup slack in func | at least 40 ps | 49.6 ps worst, at the `u_queue.u_qram6` input, on the sign-off SPEF at SS (run port_h1) | `scripts/sram_slack.tcl` | met |
| SLVT share | at most 35% | partition 10.7% (run port_h1, 7,796 of 73,001 cells), top 29.1% (run top_h1, 8,954 of 30,760 cells) | `scripts/vt_share.tcl` | met |
| Partition utilization | 53% within 0.5 | 53.41% of 28,720 um2 (run port_h1; taps and fill left out) | `scripts/check_floorplan.tcl` | met |
| Strip aspect and channels | 8.5 to 9.5, channels at most 12 um | 9.15 (1,522.368 x 166.320 um), channels 10.368 um | `scripts/check_floorplan.tcl` on run top_h1 | met |
| Scan chains per partition | 16, within 5% | 16 of 668 or 669 flops | floorplan check on run port_h1 | met |
| Top scan chains | own chains | 8 chains of the top's 3,546 flops, relays included; all 136 chains, the partitions' 128 and the top's 8, shift through on the final databases of runs top_h1 and port_h1 | `scripts/scan_shift` | met |
| Cells per partition | nearest 27,000 within 32 to 56 destinations | 65,392 synthesized at 32 destinations (run port_h1) | signoff size | 32 chosen |
| Static IR drop | 2.4% top, 0.6% partition | partition 0.47% (run port_h1); top 1.01% (VDD) and 0.87% (VSS) with each partition's current taken along its straps; the command reads 5.99% and 6.12% with it taken at each strap's centre (run top_h1) | signoff ir on runs port_h1 and top_h1, `scripts/ir_spread.tcl` | partition met, top open (`tool:` row) |
| Slew | at most 320 ps | partition: none over (run port_h1); top: 30 pins over at SS and 19 at FF, worst 536 ps at `channel_repeater_13733/A` (run top_h1) | signoff electrical | partition met, top open |
| Routing, DRC | no violation | partition 0 router violations, 0 DRC (run port_h1); top 0 router violations, 0 DRC in 521 windows (run top_h1) | signoff on runs port_h1 and top_h1 | met |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed (run port_h1, commit 1002541) | `signoff run signoff/mtp_port.toml --record` | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 23 checks passed; failed levels, power and gatesim only for want of the partition's report, which was being made beside it, and for a pending row that no longer applied; in the rerun of those checks levels, power and gatesim (24 of 24 runs) passed; open slack (hold -9.12 ps at SS in shift), electrical (30 slew pins at SS) and ir (`tool:` row) | `signoff run signoff/mtp_top.toml --record` on run top_h1 | open |
| Flat timing | clean at SS and FF in every mode | runs top_h1 with port_h1: setup +6.5 ps at SS (func, mbist), hold +3.4 ps at SS and +1.6 ps at FF, except -9.1 ps at SS in shift from `scan_in[128]` into `u_relay_port0.partition_cfg_addr[0]`, the top's own hold miss | `scripts/flat_timing.tcl` on the sign-off data of runs top_h1 and port_h1 | open |

## What is closed and what is open

Closed: the specification (`doc/`), the two Murphi models (`make model`),
the full RTL of both levels at 32 destinations, the self-checking bench
with its twelve runs, mutant and coverage checks, constraints by mode for
both levels, the partition's flow to GDS with its four-pass ECO stage and
its views, the top's flow with the relay registers, the channel repeaters,
the port hold buffers in the bands and the trunk balanced on the routes,
the top's ECO stage, the scan and MBIST maps, the hand-off packing
(`make handoff`), the own scripts, and `make signoff`. The partition of
the current RTL is signed off (SIGNOFF PASS, run port_h1), and the top of
the current RTL meets setup at every corner and mode and its gate-level
runs pass (run top_h1).

Open, with the cause:

- Top slew (`mtp_top:electrical`): 30 pins over 320 ps at SS and 19 at
  FF in run top_h1. The worst, `channel_repeater_13733/A` (536 ps) and
  `channel_repeater_13651/A` (328 ps), are each driven by a repeater in
  the north band over about 240 um of wire across a partition, and most
  of the others are scan enable pins of `u_relay_port0` (up to 355 ps).
- Top hold at SS in shift mode (`mtp_top:slack`): -9.12 ps on one
  endpoint, `scan_in[128]` into `u_relay_port0.partition_cfg_addr[0]`,
  which the ECO stage does not see, because it repairs with the
  functional constraints only.
- Top IR drop (`tool:` row): the command takes each partition's current
  into the centre of each of its M5 supply straps and reads 6.12%; with
  the current taken along the straps, `scripts/ir_spread.tcl` reads 1.01%
  on the same layout (run top_h1).
- Flat timing of runs top_h1 and port_h1 (`flat_timing`,
  `runs/flat_timing/`) is clean but for the shift-mode hold miss above,
  -9.1 ps at SS.
- The top's ECO stage of commit 07fca4a, which `make top-eco` runs,
  mends the shift hold miss and leaves 16 slew pins at SS in run top_i1,
  but misses hold at FF by 5.25 ps on 77 endpoints (`fab_data` into
  `u_port4` among them), whose cause has not been read; that database has
  not been through sign-off. The ECO stage of run top_h1 read the partition views of
  its third ECO pass. The fourth pass changed them by at most 0.74 ps, and the top's
  sign-off, flat timing and measuring sessions read the final views, but
  `make top-eco` on a clean build repeats the stage on the final views.
- The message rate falls below one word a cycle while a port replays
  frames (`bench_input_rate`, `make bench-rate`). The directed case
  `+test=replay_rate` (open frames holding most of port 4's queue, NAKs
  of two consecutive frames, `fab_valid` high in every cycle) takes 986
  words in its worst window of 1000 cycles, and the sustained random
  input of `+test=replay_rate_random` falls short at ports 4 to 7 on
  1,170 of seeds 1 to 2,970, worst 964 (port 5, seed 1088). While a port
  replays, its frame builder reads no closed frame, so no queue block is
  freed, and the storage-pressure rule counts the blocks of waiting
  closed frames as outside the open frames although they do not drain
  then. Free blocks reach 0 with 14 to 21 blocks in waiting closed
  frames, and `fab_ready` falls. Three further weaknesses of the
  bench that the pins cannot show are listed in `signoff/pending`
  (`bench_replay_gap`, `bench_frame_gap`, `bench_age_backlog`).
- Survivors of the mutant checks, each with its reason. In the partition
  (run port_h1): `mtp_framer.sv:295` (equivalent, the header also waits
  for its first payload word), `mtp_scheduler.sv:304` (a held age or
  pressure close dropped and picked again each cycle, which picks the
  same destination while its rule still holds; not proved),
  `mtp_queue.sv:517` (the junction's slot match inverted) and
  `mtp_queue.sv:555` (a bit of the junction's next block stuck at 1 in
  its slot), which no bench case reaches yet, and `mtp_port_regs.sv:141`
  (the `CONN_START` wait for its flush close stuck at 0), which the flush
  burst case no longer reaches because the close lands before the
  `CONN_START` is taken. In the top, as CI runs it: `mtp_replay.sv:219`
  (the descriptor's sequence field, read only by an assertion),
  `mtp_replay.sv:221` (an enable that reaches only fields read by
  assertions, not confirmed bit by bit) and `mtp_framer.sv:383` (a
  descriptor read earlier, hidden by the replay that must go next). The
  restart cases of `+test=lost` reach 16 waiting closed frames only
  through the depths of the closed-frame queue and the frame builder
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
levels, the top's with the partition's Liberty. `.ci/run` passed in 27.2 minutes on a clean clone of commit 07fca4a with an empty home folder, beside the top's detailed routing. Misses that are not met yet stand in `signoff/pending` with their
figure and cause.

Other targets: `make port-final` (the partition to GDS), `make port-eco`
(the four ECO passes on the routed partition), `make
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
