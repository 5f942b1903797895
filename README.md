# Pisolite-MTP

Pisolite-MTP packs load, store and atomic messages from an accelerator
fabric into Ethernet frames for eight 200G ports, keeps each frame until a
cumulative acknowledge frees it, and replays one frame on a negative
acknowledge. It is built in ASAP7 on one 941 ps clock, as a partition
`mtp_port` hardened once and placed eight times (`u_port0` to `u_port7`)
in a strip around the top level `mtp_top`, which holds the management
decoder, the acknowledge fan-out, the MBIST controller, test control and
reset. Each partition holds 16 SRAM macros behind MBIST collars.

![mtp_top after placement](runs/mtp_top_place.png)

![mtp_port after placement](runs/mtp_port_place.png)

The design is **not signed off**. The partition has been taken through
its clock tree in the outline that 53% utilization needs, and its global
routing did not converge. The top has been placed around the wide
partitions, and its clock-tree stage stopped in hold repair. No routed
database, GDS or full `signoff` run of either level exists yet.
The pictures show the earlier placement in the plan's outline.

## Targets and results

Figures from the flow come from placement or clock-tree parasitics, so
they are estimates. The bench figures come from `signoff run
signoff/mtp_top.toml --only lock,design,bench` at commit 8c90260, and
coverage from `--only
lock,design,bench,coverage` on the bench of commit 07f33bd.

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Clock, func and mbist | 941 ps | partition WNS -63.4 ps, TNS -54.0 ns after the clock tree (-38.9 ps placed) | runs/port_cts_1 | open |
| Hold at FF | 0 ps or better | partition +7.8 ps after the clock tree (10,611 hold buffers) | runs/port_cts_1 | estimate |
| Message words per 1000 cycles | at least 1000 | 1000 | bench, `+test=workload` | met |
| Frame words per 1000 cycles | at least 1000 | 1000 | bench, `+test=workload` | met |
| Acknowledges per 1000 cycles, one port | at least 1000 | 1000 | bench, `+test=workload` | met |
| Replay latency, NAK to first word | at most 12 cycles | 10 | bench, `+test=workload` | met |
| MBIST duration | under 30,000 cycles | 10,516 | bench, `+test=workload` | met |
| MBIST reports a stuck bit by partition and macro | every instance | u_port5 u_qram5, u_port2 u_dtab1, all 128 at once | bench, `+test=mbist` runs | met on RTL |
| Coverage over all runs | 90% of lines and branches | 99.86% lines, 99.42% branches | signoff coverage check | met, not yet in CI |
| SRAM-pin setup slack in func | at least 40 ps | 117 ps worst (placed, plan outline) | runs/port_place_3 | met at placement |
| SLVT share | at most 35% | partition 8.5%, top 18.1% (placed) | runs/port_place_3, runs/top_place_1 | met at placement |
| Partition utilization | 53% | 49.6% placed, 53.4% after the clock tree | runs/port_cts_1 | open |
| Channels between partitions | at most 12 um | 10.368 um | top floorplan | met |
| Scan chains per partition | 16, within 5% | 16 of 696 or 697 flops | floorplan check | met at placement |
| Top scan chains | own chains | 8 of 360 or 361 flops | runs/top_place_1 | met at placement |
| Cells per partition at the planned size | about 27,000 | 73,393 at 48 destinations, 58,371 at 32 | runs/destinations_32 | open |
| Static IR drop | 2.4% top, 0.6% partition | not run | | open |
| DRC, LVS, flat timing | clean | not run | | open |

## What is closed and what is open

Closed: the specification (`doc/`), the two Murphi models (`make model`),
the full RTL of both levels at 48 destinations, the self-checking bench
with twelve runs that all pass at 48 and at 32 destinations, constraints
by mode for both levels, the flow through detailed placement at both
levels with scan insertion, floorplan, macro placement, pins and power
grid, the partition's clock tree with the SRAMs on the register tree, and
`make signoff` with every own check written for final data.

Open, with the cause:

- `DESTINATIONS` stays at 48 for the first pass to GDS, although the size
  rule picks 32 and the bench now passes at 32 (runs/destinations_32).
- The partition holds 11,150 flops and about 73,000 cells against the
  plan's 6,000 and 27,000. The 53% outline is 224.640 x 140.400 um, so the
  strip is 1,895.616 um long and the side-edge nets to the outer
  partitions run about 705 um against the 480 um that their budget covers
  (design review row U1).
- After the clock tree every clock gate is clocked about 240 ps ahead of
  its flops, and the ingress gates' enables miss setup. Repair stalls at
  -63 ps (design review row U2, runs/port_cts_1).
- Global routing of the partition left 69 to 135 gcells of horizontal
  overflow after each round of 30 iterations, where the queue RAMs' read
  data meets the bank mux in the middle of the partition, and was stopped
  after 50 minutes (runs/port_grt_1).
- The top's clock trunk reaches the partitions' clock pins within 19 ps at
  SS but 70 ps at FF, with the top's flops 60 ps early at both corners,
  and hold repair stopped at its buffer limit (runs/top_cts_1).
- Synthesis merges the eight per-partition reset and `test_bist` edge
  registers of the top into one flop each.
- MBIST on the full final netlist and flat timing of both levels have not
  run: the Verilator build of the whole netlist did not finish in 32
  minutes, and a flat session grew past 21 GB on placed data.
- The top's early check in CI reads no partition Liberty, because top
  synthesis now uses a view of the placed partition in another folder, so
  the partition's paths are not judged there.
- Five mutants survive: `mtp_queue.sv:437` (link-buffer slot count, not
  reached at one link operation a cycle), `mtp_ackfree.sv:299`
  (outstanding count bit 4 on one drawn connection), `mtp_framer.sv:383`
  (`new_ending`, not observable at the ports), `mtp_replay.sv:219` and
  `:221` (descriptor fields read only by an assertion).
- Extra bench seeds outside the twelve runs (`config` seeds 7, 8, 10, 13
  and 15 at 48 destinations) fail the age bound of interface section 4.1
  under load; the cause is not found.
- Icarus cannot compile `rtl/mtp_scheduler.sv`, so the four-state reset
  check runs on a synthesized netlist.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants` on the top and
`--only lock,design,bench` on the partition, takes the partition through
detailed placement with the floorplan check `scripts/check_floorplan.tcl`
(and its bad-input case), synthesizes the top on views of the placed
partition, and runs `signoff run --early` on both levels. It takes about
75 minutes. Misses of the project's own checks that are not met yet stand
in `signoff/pending` with their figure and cause.

Other targets: `make port-final` (the partition to GDS), `make
port-views` (its LEF and one Liberty view per corner, each in a session of
its own), `make top-place`, `make signoff` (both levels to GDS, `signoff
run` on each, then every own check on the final data; outside CI, it takes
hours), `make model` (the Murphi models, outside CI), `make checks-own`
(the own scripts on the placed databases), `make pictures`. Each flow stage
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
