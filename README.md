# Pisolite-MTP

Pisolite-MTP packs load, store and atomic messages from an accelerator
fabric into Ethernet frames for eight 200G ports, keeps each frame until a
cumulative acknowledge frees it, and replays one frame on a negative
acknowledge. It is built in ASAP7 on one 941 ps clock, as a partition
`mtp_port` hardened once and placed eight times (`u_port0` to `u_port7`)
in a strip around the top level `mtp_top`, which holds the management
decoder, the acknowledge fan-out, the MBIST controller, test control and
reset. Each partition holds 16 SRAM macros behind MBIST collars.

![mtp_top after the clock tree, 32 destinations](runs/mtp_top_place.png)

![mtp_port at global route, 32 destinations](runs/mtp_port_place.png)

The design is **not signed off**. At 32 destinations the partition has
been routed to GDS (4 router violations left) and misses setup by 146.6
ps after extraction. The top has its balanced clock trunk and a global
route without overflow, but misses setup by about 830 ps on the side-edge
nets to the outer partitions, and was not detail-routed. The pictures come
from runs port_d32 and top_cts_2, made by `flow/scripts/picture.py`.

## Targets and results

Figures from the flow come from placement, clock-tree or global-route
parasitics, or from the flow's own extraction of the routed partition,
so they are estimates until sign-off judges them. Layout figures are from
commit a4a9e90 (runs port_d32 and top_cts_2). The bench figures come from `signoff run
signoff/mtp_top.toml --only lock,design,bench,mutants` at commit 24ffb80,
and coverage from `--only lock,design,bench,coverage` on the bench of
commit 07f33bd at 48 destinations.

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Clock, func and mbist | 941 ps | partition WNS -146.6 ps, TNS -37.9 ns routed and extracted (+2.4 ps placed, -42.2 ps after the clock tree); top WNS -54.6 ps after the clock tree, -829.7 ps at global route | runs/port_d32, runs/top_cts_2 | open |
| Hold at FF | 0 ps or better | partition -22.5 ps routed, 54 endpoints; top +10.0 ps after the clock tree without its input ports, -51.2 ps on them | runs/port_d32, runs/top_cts_2 | open |
| Message words per 1000 cycles | at least 1000 | 1000 | bench, `+test=workload` | met |
| Frame words per 1000 cycles | at least 1000 | 1000 | bench, `+test=workload` | met |
| Acknowledges per 1000 cycles, one port | at least 1000 | 1000 | bench, `+test=workload` | met |
| Replay latency, NAK to first word | at most 12 cycles | 10 | bench, `+test=workload` | met |
| MBIST duration | under 30,000 cycles | 10,516 | bench, `+test=workload` | met |
| MBIST reports a stuck bit by partition and macro | every instance | u_port5 u_qram5, u_port2 u_dtab1, all 128 at once | bench, `+test=mbist` runs | met on RTL |
| Coverage over all runs | 90% of lines and branches | 99.86% lines, 99.42% branches at 48 destinations | signoff coverage check | met, not yet in CI |
| SRAM-pin setup slack in func | at least 40 ps | 89.2 ps worst, at a ring RAM input (placed, clocks ideal, 32 destinations) | runs/port_d32 | met at placement, not measured on routed data |
| SLVT share | at most 35% | partition 8.5%, top 18.1% (placed, 48 destinations) | runs/port_place_3, runs/top_place_1 | not measured on routed data |
| Partition utilization | 53% | 45% placed, 49% routed | runs/port_d32 | met on the routed partition |
| Channels between partitions | at most 12 um | 10.368 um | top floorplan | met |
| Scan chains per partition | 16, within 5% | 16 of 620 or 621 flops | floorplan check, 32 destinations | met at placement |
| Top scan chains | own chains | 8 of 360 or 361 flops | runs/top_place_1 | met at placement |
| Cells per partition | nearest 27,000 within 32 to 56 destinations | 59,194 at 32 destinations (73,393 at 48) | runs/destinations_32, runs/port_d32 | 32 chosen |
| Static IR drop | 2.4% top, 0.6% partition | partition 1.07% VDD, 1.13% VSS (sign-off, fed at its M5 pins) | `signoff run signoff/mtp_port.toml` | open |
| Routing | no violation | partition 4 router violations at stacked RAM corners | runs/port_d32 | open |
| Partition sign-off | SIGNOFF PASS | SIGNOFF FAIL, 19 checks passed (lvs, drc, equiv, crossings, grid, placement, parasitics, corners, coverage, power, sdc, constrained, exceptions, bench and others); failed: slack (setup -146.6 ps, hold -20.4 ps at FF), electrical (224 slew misses, 18 unbuffered scan ports), ir (1.13%), clocks (clock slew 169.8 ps at TT), routing (4 faults), gatesim (a stuck bit of `u_dtab1` missed on the netlists), rtl (2,150 registers not shown equal to the RTL), mutants (70% of 30) and record (no `runs/signoff.csv`) | `signoff run signoff/mtp_port.toml` on run port_d32, commit 86f0e61 | open |
| Flat timing, top sign-off | clean | not run | | open |

## What is closed and what is open

Closed: the specification (`doc/`), the two Murphi models (`make model`),
the full RTL of both levels at 32 destinations, the self-checking bench
with its runs passing at 32 destinations, constraints by mode for both
levels, the flow through global routing at both levels with scan
insertion, floorplan, macro placement, pins, power grid, the partition's
clock tree with the SRAMs on the register tree, and the top's clock trunk
balanced against the partitions' insertion delay at SS and FF, and
`make signoff` with every own check written for final data.

Open, with the cause:

- The routed partition misses setup by 146.6 ps (TNS -37.9 ns), and by
  100.7 ps over 669 endpoints already at global route. Logic in the 35 um channels between the queue RAM pairs
  is wired across the RAMs, which block M1 to M4, and detours that the
  placer does not see triple such nets (runs/port_d32). The floorplan must
  keep that logic out of the channels.
- The ingress clock gates take their enables from the message port and the
  header decode while their clock pins sit about 200 ps ahead of the
  registers (design review row U2).
- The partition outline of 224.640 x 140.400 um was set at 48 destinations
  and is kept for the first pass. The strip is 1,895.616 um long and the
  side-edge nets to the outer partitions run about 705 um against the 480
  um that their budget covers (design review row U1). On global-route
  parasitics they miss by about 830 ps, repair made no progress, and the
  top was not detail-routed (runs/top_cts_2).
- Hold from the top's input ports to its registers misses by up to 51 ps
  at FF and is left out of hold repair in the flow, because the input
  budget counts from the early-derated clock of a register whose tree the
  capturing register shares (runs/top_cts_2).
- The global router left no track in the gcells that hold the small RAMs'
  pins. The route hook moves the gcell origin; the floorplan should place
  the pin edges on the grid instead (runs/port_grt_2).
- Hold repair on global-route parasitics stops at 3% of the instances,
  with `u_desc.u_macro/addr_in[4]` at -28.9 ps.
- On the synthesized and the final netlist of the partition, MBIST does
  not report a stuck-at-0 on bit 27 of `u_dtab1` in partition 2, which
  it reports on the RTL (sign-off gatesim), and sign-off's rtl check does
  not show 2,150 of 9,852 registers and the ring RAMs' `ce_in` equal to
  the RTL. Both point at a disagreement between the synthesized netlist
  and the RTL that is not yet located.
- The bench catches 70% of the partition's own 30 mutants against 85%
  (sign-off mutants at `mtp_port`), with nine survivors in the ingress,
  queue manager, scheduler, acknowledge unit and replay reader.
- Synthesis merges the eight per-partition reset and `test_bist` edge
  registers of the top into one flop each.
- MBIST on the full final netlist and flat timing of both levels have not
  run: the Verilator build of the whole netlist did not finish in 32
  minutes, and a flat session grew past 21 GB on placed data.
- The top's early check in CI reads no partition Liberty, because top
  synthesis now uses a view of the placed partition in another folder, so
  the partition's paths are not judged there.
- Seven mutants survive at 32 destinations, and each needs a better test:
  `mtp_queue.sv:437` (link-buffer slot count), `mtp_ackfree.sv:299`
  (outstanding count bit 4), `mtp_ackfree.sv:115` (bit 5 of a tag's
  connection in the flush match), `mtp_ackfree.sv:243` (an ACK's cover
  bound stuck true), `mtp_framer.sv:383` (`new_ending`), and
  `mtp_replay.sv:219` and `:221` (descriptor fields read only by an
  assertion).
- Extra bench seeds outside the listed runs fail the age bound of
  interface section 4.1 under load (`config` seeds 7, 8, 10, 13 and 15 at
  48 destinations); the cause is not found.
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
