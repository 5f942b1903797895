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

The design is **not signed off**. It has been taken through placement at
both levels. No clock tree, routing, GDS or full `signoff` run exists yet.

## Targets and results

Figures marked "placed" come from placement parasitics and ideal clocks,
so they are estimates. The bench figures come from `signoff run
signoff/mtp_top.toml --only lock,design,bench` at commit 5e7a075.

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Clock, func and mbist | 941 ps | partition placed WNS -43.2 ps, TNS -12.9 ns (target -47 ps at placement); top placed +27.6 ps | runs/port_place_3, runs/top_place_1 | open |
| Message words per 1000 cycles | at least 1000 | 1000 | bench, `+test=workload` | met |
| Frame words per 1000 cycles | at least 1000 | 1000 | bench, `+test=workload` | met |
| Acknowledges per 1000 cycles, one port | at least 1000 | 1000 | bench, `+test=workload` | met |
| Replay latency, NAK to first word | at most 12 cycles | 10 | bench, `+test=workload` | met |
| MBIST duration | under 30,000 cycles | 10,516 | bench, `+test=workload` | met |
| MBIST reports a stuck bit by partition and macro | every instance | u_port5 u_qram5, u_port2 u_dtab1, all 128 at once | bench, `+test=mbist` runs | met on RTL |
| SRAM-pin setup slack in func | at least 40 ps | 117 ps worst (placed) | runs/port_place_3 | met at placement |
| SLVT share | at most 35% | partition 8.5%, top 18.1% (placed) | runs/port_place_3, runs/top_place_1 | met at placement |
| Partition utilization | 53% | 75.4% (placed) | runs/port_place_3 | open |
| Channels between partitions | at most 12 um | 10.368 um | runs/top_place_1 | met |
| Scan chains per partition | 16, within 5% | 16 of 696 or 697 flops | runs/port_place_3 | met at placement |
| Top scan chains | own chains | 8 of 360 or 361 flops | runs/top_place_1 | met at placement |
| Cells per partition at the planned size | about 27,000 | 73,393 at 48 destinations, 58,371 at 32 | runs/destinations_32 | open |
| Static IR drop | 2.4% top, 0.6% partition | not run | | open |
| Hold at FF, DRC, LVS, flat timing | clean | not run | | open |

## What is closed and what is open

Closed: the specification (`doc/`), the two Murphi models (`make model`),
the full RTL of both levels at 48 destinations, the self-checking bench
with twelve runs that all pass, constraints by mode for both levels, and
the flow through detailed placement at both levels with scan insertion,
floorplan, macro placement, pins and power grid.

Open, with the cause:

- The partition holds 11,175 flops and about 70,000 cells against the
  plan's 6,000 and 27,000. The 256-bit word paths (ingress skid and
  pipeline, queue reader, framer, egress buffer) dominate, so reducing
  `DESTINATIONS` to 32 saves only 15,000 cells, and the bench fails at 32
  (runs/destinations_32). `DESTINATIONS` stays at 48.
- Utilization is 75% in the plan's outline. The outline is to be set
  again from the measured area before routing.
- Placed WNS of the partition is -43.2 ps with 592 failing endpoints,
  within the -47 ps allowed at placement but not met: the ingress word into
  the closed-frame queue and the acknowledge loop are the worst paths.
  Hold is not measured yet.
- Synthesis merges the eight per-partition reset and `test_bist` edge
  registers of the top into one flop each.
- No clock tree, routing, extraction, GDS, abstracts of the final
  partition, flat timing, IR drop, DRC or LVS yet, so no `signoff` run of
  a whole level exists.
- Mutation testing passes its bars (24 minutes in CI), but six mutants
  survive and still need better tests: `mtp_queue.sv:437` (slot count),
  `mtp_egress.sv:175` (reset of `taken_q`), `mtp_ackfree.sv:299`
  (outstanding count bit 4), `mtp_framer.sv:383` (`new_ending`),
  `mtp_replay.sv:219` and `:221` (descriptor write data).
- Icarus cannot compile `rtl/mtp_scheduler.sv`, so the four-state reset
  check runs on a synthesized netlist (`scripts/reset_xcheck --synth`).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants` on the top and
`--only lock,design,bench` on the partition, takes the partition through
detailed placement with the floorplan check `scripts/check_floorplan.tcl`
(and its bad-input case), synthesizes the top on views of the placed
partition, and runs `signoff run --early` on both levels. It takes about
90 minutes. Misses of the project's own checks that are not met yet stand
in `signoff/pending` with their figure and cause.

Other targets: `make port-place`, `make top-place` (the flows, each stage
rerun only when the content of its inputs changes), `make model` (the
Murphi models, outside CI), `make checks-own` (the project's own scripts on
the placed databases), `make pictures`.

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
