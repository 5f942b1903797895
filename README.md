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

![mtp_port routed after its ECO stage, 177.984 x 162.000 um (run port_f3)](runs/mtp_port_place.png)

The design is **not signed off**. The RTL changed last at commit 2a3bb44:
a flushed connection's open frame is freed through a discard list in the
queue manager instead of the closed-frame queue, so neither the flush nor
a `CONN_START` after it waits for a frame to leave, and age and pressure
closes again take the closed-frame queue up to 15 frames. Run port_f3
built the partition of this RTL from synthesis with its three-pass ECO
stage: setup +31.6 ps at SS, hold +1.0 ps at FF, no slew miss, and its
sign-off passes every check but the own floorplan check, which reads
53.52% utilization against at most 53.5%. Run top_f2
routed the top of this RTL with no violation and ran its ECO stage on the
final partition views, after which it misses setup by 98.3 ps at SS on
three endpoints, hold by 29.5 ps at FF on 306 and slew on 72 pins at SS,
and its sign-off fails on those and on gate-level runs that stop on a
partition assertion before the first reset arrives. The figures of runs
port_n4 and top_n6_eco in the table below are of the RTL before commit
79d0afb (commit bf6f9c4), on which the partition was signed off (`SIGNOFF
PASS`) and the top was SIGNOFF OPEN on electrical and IR drop. The
pictures show run top_n6_eco and run port_f3.

The partition outline is 177.984 x 162.000 um, so the strip is 1,522.368 x
166.320 um (9.15 to 1). Every side-edge signal of the four outer partitions
passes a relay register in the second channel from the centre, the
partition captures its message stream in a register at the pins, the
top's input streams end at a register, and hold at the top's ports is
repaired in the bands. The records are in `runs/`. The pictures are made
by `flow/scripts/picture.py`.

The RTL was frozen at commit 594abae. Each change since has its reason in
its commit: the partition's assertions judged only after the first reset
(commit 44c989f, the top's gate-level runs), the input capture register
and second skid entry (commit 778fce5, design review R13 and U7), the
relay stage (commit cd5746c, review U1), the scheduler's age pointer
(commit 1b6eafc, failing bench runs of interface section 4.1), the
registers at the top's input streams (commit bf6f9c4, review U8), the
flush close (commits 79d0afb and 5b55594, bench runs of interface section
5.3 in which a restarted connection lost its first message and released
messages queued before its flush) and the discard list (commit 2a3bb44, a
`CONN_START` after a flush that waited while 16 closed frames waited for a
descriptor, 42 cycles against an access time of 27 in `+test=lost`).

## Targets and results

The figures of the current RTL (commit 2a3bb44) come from run port_f3,
the partition built from synthesis with its ECO stage, from its `signoff
run` and the own scripts on its final database, and from run top_f2, the
top routed on the views of the routed port_f3 and timed after its ECO
stage, each mode and corner alone, on the final partition views. The rows
that name runs port_n4 and top_n6_eco are of the RTL before the flush
close (commit bf6f9c4): the partition's `signoff run` on run port_n4, the
top's at commit 9e03722 on run top_n6_eco, and the own scripts on them.
The bench figures come from the bench of this commit.

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Clock, func and mbist, partition | 941 ps | setup +31.58 ps at SS in every mode (run port_f3) | signoff on run port_f3 | met |
| Clock, func and mbist, top | 941 ps | -98.27 ps at SS on 3 endpoints after the ECO stage (run top_f2); +12.9 ps on the RTL before the flush close (run top_n6_eco) | ECO measuring step on run top_f2, signoff on run top_n6_eco | open |
| Hold at FF | 0 ps or better | partition +1.03 ps (run port_f3); top -29.54 ps on 306 endpoints after its ECO stage (run top_f2) | signoff on run port_f3, ECO measuring step on run top_f2 | partition met, top open |
| Message words per 1000 cycles | at least 1000 on every port | 1000 in the listed runs; 993 and 999 on two seeds outside them (`bench_input_rate`) | bench, `+test=workload` | open |
| Frame words per 1000 cycles | at least 1000 | 1000 | bench, `+test=workload` | met |
| Acknowledges per 1000 cycles, one port | at least 1000 | 1000 | bench, `+test=workload` | met |
| Replay latency, NAK to first word | at most 12 cycles | 11 at ports 0, 1, 6 and 7, 10 at the others | bench, every port | met |
| MBIST duration | under 30,000 cycles | 10,516 | bench | met |
| MBIST reports a stuck bit by partition and macro | every instance | final netlists of runs top_f2 and port_f3: no fault, all 128 at once and `u_port5 u_ring2` alone, each reported by partition and macro, 10,516 cycles; outer partitions alone in the bench (`u_port0 u_qram5`, `u_port7 u_dtab1`) | `scripts/mbist_netlist`, bench | met |
| Mutants caught | 85% (control 70%) | partition 96.7% (85%) on run port_f3, top 100% (85%) | signoff on run port_f3, CI on the top | met |
| Coverage over all runs | 90% of lines and branches | partition 99.54% and 99.03% (run port_f3), top in CI | signoff on run port_f3, CI | met |
| SRAM-pin setup slack in func | at least 40 ps | 119.1 ps worst, at the `u_qram0` input, on the sign-off SPEF at SS (run port_f3) | `scripts/sram_slack.tcl` | met |
| SLVT share | at most 35% | partition 9.6% (run port_f3), top 24.7% (run top_f2, 7,141 of 28,911 cells) | `scripts/vt_share.tcl` | met |
| Partition utilization | 53% within 0.5 | 53.52% of 28,720 um2 (`floorplan/utilization`) | `scripts/check_floorplan.tcl` on run port_f3 | open |
| Strip aspect and channels | 8.5 to 9.5, channels at most 12 um | 9.15 (1,522.368 x 166.320 um), channels 10.368 um | top floorplan, runs top_t1 and top_n1 | met |
| Scan chains per partition | 16, within 5% | 16 of 669 or 670 flops | floorplan check on run port_f3 | met |
| Top scan chains | own chains | 8 chains of the top's 3,546 flops (443 or 444 flops each), relays included; all 136 chains shift through on the final databases of runs top_f2 and port_f3 | `scripts/scan_shift` | met |
| Cells per partition | nearest 27,000 within 32 to 56 destinations | 64,306 synthesized at 32 destinations (run port_f3) | signoff size | 32 chosen |
| Static IR drop | 2.4% top, 0.6% partition | partition 0.47% (run port_f3); top 0.81% (VDD) and 0.79% (VSS) with each partition's current taken along its straps; the command reads 5.98% and 6.11% with it taken at each strap's centre | signoff ir on run port_f3, `scripts/ir_spread.tcl` and signoff ir on run top_n6_eco | partition met, top open (`tool:` row) |
| Routing, DRC | no violation | partition 0 router violations, 0 DRC (run port_f3); top of the current RTL 0 router violations after its ECO stage (run top_f2, DRC not run); top 0 and 0 in 521 windows on the RTL before the flush close (run top_n6_eco) | signoff, detailed route of run top_f2 | partition met, top open |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (run port_f3, commit e09cedb) | `signoff run signoff/mtp_port.toml` | met |
| Top sign-off | SIGNOFF PASS | current RTL (run top_f2): SIGNOFF FAIL, 25 checks passed (drc, lvs, routing, clocks, levels, bench, mutants, coverage), failed slack and gatesim, open ir and electrical; RTL before the flush close: SIGNOFF OPEN: 27 checks passed with the lock compared (slack, drc, lvs, routing, clocks, levels, goals, bench, gatesim, mutants, coverage); electrical open (12 slew pins at SS, 26 at FF) and ir open (`tool:` row) | `signoff run signoff/mtp_top.toml --record` on run top_n6_eco | open |
| Flat timing | clean at SS and FF in every mode | run top_f2 with run port_f3: setup -108.7 ps at SS (func, mbist) from `u_port2/u_regs.cfg_rdata[5]` into `u_mgmt.cfg_rdata_q[69]`, then -12.9 ps from `mac_ready[3]` into `u_port3`'s output clock gate; hold -28.1 ps at FF (every mode) from `mac_ready[6]` into `u_port6/u_egress.taken_q`; SS hold and shift setup met | `scripts/flat_timing.tcl` on the sign-off data of runs top_f2 and port_f3 | open |

## What is closed and what is open

Closed: the specification (`doc/`), the two Murphi models (`make model`),
the full RTL of both levels at 32 destinations with the changes of the
plan's revision and the flush close, the self-checking bench with its
twelve runs and the restart cases of interface section 5.3, mutant and
coverage checks passing, constraints by mode for both levels, the
partition's flow to GDS and its three-pass ECO stage, the partition views
with input checks measured with the derates and a check of the output
arcs against the top's derates, the top's flow with the relay registers,
the channel repeaters, the port hold buffers in the bands and the trunk
balanced on the routes, the top's ECO stage, the scan and MBIST maps, the
hand-off packing (`make handoff`), the own scripts, and `make signoff`.
The partition of the current RTL is signed off (SIGNOFF PASS, run
port_f3). On the RTL before the flush close the partition was signed off
(run port_n4) and its top reached slack and hold in every mode and corner
(run top_n6_eco).

Open, with the cause:

- The partition of the current RTL (run port_f3) is signed off (SIGNOFF
  PASS), but its utilization after the ECO stage is 53.52% against at
  most 53.5% (`floorplan/utilization`). The discard list adds about 200
  cells, and an area recovery on paths with slack to spare was not run
  (`runs/port_f3.rst`).
- A `CONN_START` right after a flush waits beyond the access time when
  the flush finds the four-entry discard list full, which ten flushes of
  full open frames back to back reach (49 cycles against 29,
  `conn_start_discard_full`). Interface section 5.3 states it.
- The top of the current RTL (run top_f2) is routed with no violation and
  has been through its ECO stage on the final partition views. It then
  misses setup by 98.3 ps at SS on three endpoints, hold by 29.5 ps at FF
  on 306 endpoints and slew on 72 pins at SS and 47 at FF; the repair
  session had estimated +4.3 ps and -19.7 ps before the changed nets were
  routed (`runs/top_f2.rst`). The setup misses and the worst slew pins
  are the configuration read data into `u_mgmt.cfg_rdata_q`. Its sign-off
  (SIGNOFF FAIL) also fails every gate-level run with two of its four
  start states: an assertion of `u_port7.u_regs` fires 2 ns after the
  start, before the first reset reaches the outer partition; the cause is
  not found (`mtp_top:gatesim`). The scan shift through all 136 chains,
  MBIST on the final netlists, the four-state reset check, the top's
  floorplan check and its SLVT share (24.7%) pass on it.
- Top slew (run top_n6_eco): 12 pins over 320 ps at SS and 26 at FF,
  worst 464 ps. The ECO lifted the band-row repeater chains 40 um, and the
  spans of about 185 um from their last repeater to the `scan_out` port
  buffers in the centre's south band then ran 60 to 115 um on M2. The ECO
  stage now puts a repeater 40 um above the band on such spans (commit
  5584d98, 30 in its dry run); it has not been routed. At FF the scan
  enable pins behind the split buffers read up to 337 ps. Since commit
  10f91dc the floorplan keeps such chains over the partitions (no channel
  repeater in a band row after placement in run top_c1), repair after
  global routing works to a fanout limit of 40, and a split buffer stands
  beside the one it splits; none of this has been routed.
- Top IR drop (`tool:` row): the command takes each partition's current
  into the centre of each of its M5 supply straps and reads 6.11% since the
  M6 straps over the partitions were halved; with the current taken along
  the straps, `scripts/ir_spread.tcl` reads 0.81% on the same layout (run
  top_n6_eco).
- Flat timing (runs top_n6_eco and port_n4, RTL before the flush close):
  setup -2.0 ps at SS and hold -8.4 ps at FF, both into `u_port1`. The
  views of those runs carried the model's input checks, which
  `write_timing_model` writes without the SDC's derates (hold of
  `in_data[140]`: 121.2 ps in the view, 138.2 ps flat). The views now
  carry each input's setup and hold measured with the derates (commit
  0a9cbc9, 134.9 ps there). The output arcs stay as the model writes them,
  because the top's `set_timing_derate -cell_delay` scales them by the
  same 5% as any cell arc, and each view is refused where that would time
  an output optimistically (commit 93dfaca). No routed top has been built
  on such views. The committed excerpts in `runs/flat_timing/` are those
  of runs top_f2 and port_f3, as `runs/flat_timing/summary.txt` says.
- `make signoff` has not given a signed-off top. In a clean clone (run
  top_c1, resumed from its stamps) it signed the partition off again,
  SIGNOFF PASS with setup +3.8 ps and hold +4.5 ps after the moved
  `out_ready` buffer, and rebuilt the top on the derated views. That top's
  global routes reached `u_port2`, `u_port3` and `u_port5` 70 to 93 ps
  late, and only their inputs missed hold, so about 4,100 BUFx2 went into
  the north band and the repair's routes left the clock 230 ps late; it was
  not routed. Since commit f98141c the tree is balanced again on the global
  routes before any repair, and the ports' hold takes the kit's HB1xp67 to
  HB4xp67. In the same clone (run top_c2) the partitions' clock pins then
  lay within 469.7 to 485.4 ps at SS through the stage, 776 hold cells went
  into the bands, hold ended at +0.6 ps in the flow's constraints and the
  stage took 51 minutes (`runs/top_c2.rst`). It routed with no violation
  in 1 hour 41 minutes; before its ECO stage the extracted top misses hold
  by 21.2 ps at FF in the flow's constraints. Its ECO stage, with a hold
  repair of up to 5% of the instances, estimated setup at -1.1 ps and hold
  at -10.6 ps on four `mac_ready` inputs into `out_ready`, the partition's
  output clock gate enable, whose window between setup and hold is too
  narrow for delay buffers. Routed and extracted, that ECO reads -676.6 ps
  of setup on six configuration nets, because the 186 repeater chains it
  moved out of the bands were routed with long detours (146 fF on a 186 um
  span); the chain move has not been narrowed yet, and sign-off of that
  top has not been run.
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
  rewrites the held value). `mtp_scheduler.sv:330` (line 309 before commit
  79d0afb, a pressure close held by a full closed-frame queue while
  pressure ends) is caught by the close audit in `+test=queueing +seed=8`,
  whose case holds such a close only while the frame builder absorbs six
  frames with `mac_ready` low, at 15 entries. The bench case that kills
  `mtp_queue.sv:475` (line 468 before commit 2a3bb44) depends on the
  internal order of link slots for seed 8, as does the case that kills
  the discard walk's buffer search (`mtp_queue.sv:609`). The restart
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
