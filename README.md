# Pisolite-MTP

Pisolite-MTP packs load, store and atomic messages from an accelerator
fabric into Ethernet frames for eight 200G ports, keeps each frame until a
cumulative acknowledge frees it, and replays one frame on a negative
acknowledge. It is built in ASAP7 on one 941 ps clock, as a partition
`mtp_port` hardened once and placed eight times (`u_port0` to `u_port7`)
in a strip around the top level `mtp_top`, which holds the management
decoder, the acknowledge fan-out, the MBIST controller, test control and
reset. Each partition holds 16 SRAM macros behind MBIST collars.

![mtp_top of the first strip, routed (run top_s10)](runs/mtp_top_place.png)

![mtp_port routed after its ECO stage, 177.984 x 162.000 um (run port_n3)](runs/mtp_port_place.png)

The design is **not signed off**. The plan's revision after the first full
pass is built: the partition outline is 177.984 x 162.000 um, so the strip
is 1,522.368 x 166.320 um (9.15 to 1), every side-edge signal of the four
outer partitions passes a relay register in the second channel from the
centre, the partition captures its message stream in a register at the
pins, and hold at the top's ports is repaired in the bands.

The partition of commit 1b6eafc is routed to GDS and repaired by its ECO
stage (run port_n3). Its sign-off run passes slack and
electrical in every mode and corner (setup +3.9 ps at SS after the ECO
stage), drc, lvs, ir, gatesim, equiv, rtl and the bench; it stays open on
one clock pin at 67.9 ps of slew at TT against 60 ps, and its utilization
is 53.84% against 53% within 0.5. The top of the same RTL was taken to
global routing on views of the partition after its clock tree (run
top_n1): func WNS -71.4 ps over 76 endpoints, none of them on the side
edge, against -415.0 ps over 187 in the first strip's last run (top_s15).
Its detailed routing and sign-off follow. The last complete top sign-off
is that of the first strip (run top_s10, SIGNOFF OPEN). The pictures come
from runs top_s10 and port_n3, made by `flow/scripts/picture.py`.

The RTL was frozen at commit 594abae. Each change since has its reason in
its commit: the partition's assertions judged only after the first reset
(commit 44c989f, the top's gate-level runs), the input capture register
and second skid entry (commit 778fce5, design review R13 and U7), the
relay stage (commit cd5746c, review U1) and the scheduler's age pointer
(commit 1b6eafc, failing bench runs of interface section 4.1).

## Targets and results

Sign-off figures come from `signoff run` at commit f8a1ddd on run
port_eco (the partition of commit 594abae with the ECO stage of commit
2d56968) and on run top_s10 (the top routed by the flow of commit ba16b7e
on the views of run port_s9, its GDS assembled with the partition of run
port_eco and timed with that partition's views). Both levels' figures are
kept in `runs/signoff.csv`. Flat timing ran on the sign-off netlists and
SPEF of those two runs. The own scripts ran on the final databases of
runs top_s10 and port_s9, and the partition's also on run port_eco. The
bench, mutant and coverage figures come from the same sign-off runs.

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Clock, func and mbist | 941 ps | partition WNS -10.8 ps, TNS -0.10 ns over 21 endpoints at SS (-46.2 ps before the ECO stage); top -303.6 ps over 707 endpoints at SS on the side-edge nets, -74.2 ps at TT on the stream pins; flat -422.8 ps at SS | signoff on runs port_eco and top_s10, `scripts/flat_timing.tcl` | open |
| Hold at FF | 0 ps or better | partition +1.2 ps; top -73.8 ps on 191 input-port endpoints and -55.4 ps on 1,281 `mac_data` outputs; flat -155.5 ps | signoff on runs port_eco and top_s10, flat timing | open |
| Message words per 1000 cycles | at least 1000 | 1000 | bench, `+test=workload` | met |
| Frame words per 1000 cycles | at least 1000 | 1000 | bench, `+test=workload` | met |
| Acknowledges per 1000 cycles, one port | at least 1000 | 1000 | bench, `+test=workload` | met |
| Replay latency, NAK to first word | at most 12 cycles | 10 | bench, `+test=workload` | met |
| MBIST duration | under 30,000 cycles | 10,516 | bench, `scripts/mbist_netlist` | met |
| MBIST reports a stuck bit by partition and macro | every instance | all 128 at once and `u_port5 u_ring2` alone on the final netlists of both levels | `scripts/mbist_netlist` on runs top_s10 and port_s9 | met |
| Mutants caught | 85% (control 70%) | partition 96.7% (90%), top 96.7% (85%) | signoff mutants | met |
| Coverage over all runs | 90% of lines and branches | 99.84% lines, 99.30% branches | signoff coverage, in CI | met |
| SRAM-pin setup slack in func | at least 40 ps | 46.8 ps worst, at the inputs of `u_qram7` (53.0 ps before the ECO stage) | `scripts/sram_slack.tcl` on run port_eco | met |
| SLVT share | at most 35% | partition 11.5%, top 18.8% | `scripts/vt_share.tcl` on runs port_eco and top_s10 | met |
| Partition utilization | 53% | 48.4% routed | signoff placement on run port_eco | open, outline not reset |
| Channels between partitions | at most 12 um | 10.368 um | top floorplan check | met |
| Scan chains per partition | 16, within 5% | 16 of 631 or 632 flops, shifted through on the final partition | `scripts/scan_shift`, floorplan check | met |
| Top scan chains | own chains | 8 of 374 or 375 flops, all 136 chains shifted through on the final top | `scripts/scan_shift` on run top_s10 | met |
| Cells per partition | nearest 27,000 within 32 to 56 destinations | 61,556 synthesized at 32 destinations | signoff size | 32 chosen |
| Static IR drop | 2.4% top, 0.6% partition | partition 0.39%, top 2.29% (VDD) and 2.17% (VSS) | signoff ir on runs port_eco and top_s10 | met |
| Routing | no violation | partition 0 router violations, top 0 | runs port_eco, top_s10 | met |
| Partition sign-off | SIGNOFF PASS | SIGNOFF OPEN, 24 checks passed; open: slack, clocks, electrical | `signoff run signoff/mtp_port.toml --record` on run port_eco | open |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 26 checks passed; open: slack, electrical, levels | `signoff run signoff/mtp_top.toml --record` on run top_s10 | open |
| Flat timing | clean at SS and FF in every mode | every driver annotated; func SS setup -422.8 ps, hold -187.0 ps; FF setup -13.3 ps, hold -155.5 ps; shift SS hold -223.1 ps | `scripts/flat_timing.tcl`, excerpts in `runs/flat_timing/` | open |

The top's sign-off run on run top_s10 passed 26 checks: lock, placement,
size, structure, design, grid, equiv, macros, crossings, parasitics,
corners, bench, power, coverage, gatesim, routing, ir (2.29% on VDD and
2.17% on VSS), rtl, lvs, exceptions, clocks, constrained, sdc, mutants,
drc (on the 570 of the die's 2,850 windows that the command draws, no class of error beyond a stock block's) and goals.
Slack is open as in the table, electrical is open with 144 slew misses at
SS (worst 905 ps, on the channel repeaters), and levels is open because
the partition's verdict is OPEN.

## What is closed and what is open

Closed: the specification (`doc/`), the two Murphi models (`make model`),
the full RTL of both levels at 32 destinations (frozen), the
self-checking bench with its runs and mutant and coverage checks passing,
constraints by mode for both levels, the partition's flow to GDS with scan
insertion, floorplan, macro placement, pins, power grid, clock tree with
the SRAMs on the register tree, routing without violations and its ECO
stage, the partition abstracts, the top's flow to the assembled GDS with
the clock trunk balanced against the partitions' insertion delay, the scan
and MBIST maps (`make maps`), the own scripts on final data (scan shift,
MBIST with stuck-at faults, four-state reset, SRAM-pin slack, SLVT share,
floorplan, flat timing), and `make signoff`.

Open, with the cause:

- The top's side-edge nets to the outer partitions miss setup by up to
  304 ps in run top_s10 (cfg, ack and bist pins of `u_port0`, `u_port1`,
  `u_port6` and `u_port7`), because the centre fence keeps their edge
  registers about 705 um from those partitions (design review U1). The
  flow now places those registers beside their partitions on clock taps
  of their own (runs top_s11 to top_s15). At global route that leaves 42
  instead of 285 failing side-edge pins, but the path from the centre to
  a moved register (the MBIST broadcast and the acknowledge queue heads)
  misses by up to 415 ps (run top_s15), because repair leaves spans of
  about 415 um unbuffered over two partitions on the nets that serve
  several partitions. Every long top net
  needs a repeater in each channel it crosses, and the trunk a balance on
  its routes, or the side edge needs a register stage in the channels,
  which changes the plan.
- The stream pins (`in_valid`, `in_sop`, `in_data`, `out_ready`) miss
  setup by up to 80 ps at TT and the `mac_data` outputs miss hold by up to
  60 ps, because their budgets count from a top register's late clock with
  no reconvergence credit for the shared trunk (review U7). Hold from the
  top's input ports misses by up to 120 ps for the same reason (review
  U5). Both need a change of budget or clocking with its own review.
- The routed trunk spreads the partitions' clock pins over 92 ps at SS
  and leaves the top's registers 74 ps late (run top_s10), because it is
  balanced on placement parasitics. In the current flow the spread is
  42 ps at global route (run top_s15). Holding the clock nets on M6 and
  M7 made it 189 ps, with the west arm's wires at about twice the delay
  of the east arm's (run top_s12), for a cause not yet found.
- 144 pins of the top miss the 320 ps slew limit at SS, worst 905 ps, on
  the BUFx4 channel repeaters of the side-edge nets (run top_s10). The
  flow now uses BUFx16f there and keeps repair off their nets; this is
  not yet measured on a routed top.
- The top's scan chains now cross between the channels once per group,
  and no scan connection is among the worst paths at global route (run
  top_s15, against -580.8 ps in run top_s12).
- The partition misses setup by 10.8 ps on 21 endpoints from `in_valid`
  to the ingress word register, through one net of 53 loads; one clock pin
  at 61.4 ps of slew and three data pins at 328.6 ps remain (run
  port_eco).
- The partition outline is still the one set at 48 destinations (48.4%
  routed). At 53% the routed area (15,060 um2 with macros) needs a core of
  about 28,410 um2, an outline of 203.904 x 140.400 um, which would
  shorten the strip from 1,895.616 to about 1,730 um.
- Flat timing misses by the same causes as the top: setup on the side-edge
  nets at SS, and hold from the input ports (-187.0 ps at SS, -155.5 ps at
  FF) and from `scan_in` in shift (-223.1 ps at SS).
- Survivors of the mutant checks, each with its reason: `mtp_queue.sv:463`
  (a drain-slot flag stuck at 1, reachable but not reached),
  `mtp_scheduler.sv:296` and `mtp_replay.sv:219`, `:221` and `:359` (not
  observable at the ports or equivalent), `mtp_queue.sv:454` (the top's
  port-7 input rate is not measured) and `mtp_framer.sv:383` (a timing
  effect only).
- A NAK taken 10 cycles before the last word of a new frame gets its
  replay with one idle cycle, while 9 or 11 cycles give none; this is
  within the 12-cycle bound but not monotonic.
- Bench phases outside the listed runs fail the age bound of interface
  section 4.1 under load (`config` seeds 7, 8, 10, 13 and 15 at 48
  destinations, and a round-robin phase with an age limit of 32 after a
  held backlog, 60 mismatches on six ports); the cause is not found.
- The top's early check in CI reads no partition Liberty, because top
  synthesis uses a view of the placed partition in another folder, so the
  partition's paths are not judged there.
- Icarus cannot compile `rtl/mtp_scheduler.sv`, so the four-state reset
  check runs on netlists (synthesized in CI, final in `make signoff`).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on the top and
`--only lock,design,bench` on the partition, takes the partition through
detailed placement with the floorplan check `scripts/check_floorplan.tcl`
(and its bad-input case), synthesizes the top on views of the placed
partition, and runs `signoff run --early` on both levels. It takes about
85 minutes. Misses of the project's own checks that are not met yet stand
in `signoff/pending` with their figure and cause.

Other targets: `make port-final` (the partition to GDS), `make port-eco`
(the ECO stage on the routed partition), `make
port-views` (its LEF and one Liberty view per corner, each in a session of
its own), `make top-place`, `make top-final` (the assembled GDS), `make
maps` (the scan and MBIST maps), `make signoff` (both levels to GDS, `signoff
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
