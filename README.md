# Pisolite-MTP

Pisolite-MTP packs load, store and atomic messages from an accelerator
fabric into Ethernet frames for eight 200G ports, keeps each frame until a
cumulative acknowledge frees it, and replays one frame on a negative
acknowledge. It is built in ASAP7 on one 941 ps clock, as a partition
`mtp_port` hardened once and placed eight times (`u_port0` to `u_port7`)
in a strip around the top level `mtp_top`, which holds the management
decoder, the acknowledge fan-out, the MBIST controller, test control and
reset. Each partition holds 16 SRAM macros behind MBIST collars.

![mtp_top routed, 32 destinations](runs/mtp_top_place.png)

![mtp_port routed, 32 destinations](runs/mtp_port_place.png)

The design is **not signed off**. The partition at 32 destinations has
been routed to GDS on the committed flow without a router violation and
misses setup by 46.2 ps (run port_s9). Its sign-off run ends SIGNOFF FAIL
with 20 checks passed, lvs, drc, equiv and mutants among them. The rtl,
gatesim, routing, ir and record checks passed every item of their own and
failed only on their pending rows, which that run showed to be stale and
which are removed. Slack, clocks and electrical stay open. The top, with
one edge register per partition, has been placed, given its balanced
clock trunk and globally routed without overflow on the views of the
earlier partition of run port_d32, then detail-routed without a
violation and assembled into GDS, but without the global-route repair, so
its side-edge nets miss setup by up to 508 ps. It has no sign-off run
yet. The pictures come from runs top_s8 and port_s9, both routed, made by
`flow/scripts/picture.py`.

The RTL is frozen at commit 594abae. From there on an RTL change needs a
reason from a report, a review or a failing test.

## Targets and results

Figures from the flow come from placement, clock-tree or global-route
parasitics, or from the flow's own extraction of the routed layout, so
they are estimates until sign-off judges them. Layout figures are from
runs port_s9 and top_s8 at commit 594abae for the partition and commit
4f751ef for the top, whose run read the partition views of run port_d32
(commit a4a9e90). The bench, mutant and coverage figures come from
`signoff run` on the bench of commit 890485d. The sign-off figures of the
partition are kept in `runs/signoff.csv`, which `signoff run --record`
writes.

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Clock, func and mbist | 941 ps | partition WNS -46.2 ps, TNS -2.14 ns over 186 endpoints in sign-off at SS (-6.4 ps after the clock tree, -27.4 ps at global route); top +27.1 ps placed, -199.8 ps after the clock tree on the port_d32 views (-104.5 ps on the port_s9 views), -508.1 ps routed and extracted without the global-route repair | runs/port_s9, runs/top_s8 | open |
| Hold at FF | 0 ps or better | partition -2.6 ps over 9 endpoints in sign-off; top +10.0 ps after the clock tree without its input ports, -67.7 ps on them | runs/port_s9, runs/top_s8 | open |
| Message words per 1000 cycles | at least 1000 | 1000 | bench, `+test=workload` | met |
| Frame words per 1000 cycles | at least 1000 | 1000 | bench, `+test=workload` | met |
| Acknowledges per 1000 cycles, one port | at least 1000 | 1000 | bench, `+test=workload` | met |
| Replay latency, NAK to first word | at most 12 cycles | 10 | bench, `+test=workload` | met |
| MBIST duration | under 30,000 cycles | 10,516 | bench, `+test=workload` | met |
| MBIST reports a stuck bit by partition and macro | every instance | all 128 at once and u_port5 u_ring2 alone on the final partition netlist inside the top RTL; u_port5 u_qram5, u_port2 u_dtab1 and all 128 on the synthesized and final netlists in sign-off gatesim | `scripts/mbist_netlist` and sign-off gatesim on run port_s9 | met on the partition netlist, the top netlist not run |
| Mutants caught | 85% (control 70%) | partition 96.7% (90%), top 96.7% (85%) | signoff mutants | met |
| Coverage over all runs | 90% of lines and branches | 99.87% lines, 99.43% branches | signoff coverage, in CI | met |
| SRAM-pin setup slack in func | at least 40 ps | 53.0 ps worst, at the inputs of u_qram6 (routed, extracted, SS) | `scripts/sram_slack.tcl` on run port_s9 | met |
| SLVT share | at most 35% | partition 11.4% routed, top 18.5% placed | `scripts/vt_share.tcl` on run port_s9, run top_s8 | met |
| Partition utilization | 53% | 45% placed, 48% routed | runs/port_s9 | met |
| Channels between partitions | at most 12 um | 10.368 um | top floorplan | met |
| Scan chains per partition | 16, within 5% | 16 of 631 or 632 flops, shifted through on the routed partition | floorplan check, `scripts/scan_shift` | met |
| Top scan chains | own chains | 8 of 374 or 375 flops | run top_s8 | met at placement |
| Cells per partition | nearest 27,000 within 32 to 56 destinations | 60,664 at 32 destinations | run port_s9 | 32 chosen |
| Static IR drop | 2.4% top, 0.6% partition | partition 0.39%, fed at its M5 pins; top not run | `signoff run signoff/mtp_port.toml` on run port_s9 | met on the partition |
| Routing | no violation | partition 0 router violations, top 0 | runs port_s9, top_s8 | met |
| Partition sign-off | SIGNOFF PASS | SIGNOFF FAIL, 20 checks passed (lock, placement, size, structure, design, grid, equiv, lvs, crossings, parasitics, corners, coverage, bench, macros, exceptions, constrained, sdc, drc, power, mutants); open: slack (setup -46.2 ps over 186 endpoints at SS, hold -2.6 ps over 9 at FF), clocks (clock slew 89.2 ps at TT on 19 pins, port skew 54.8 ps at one register), electrical (29 slew misses, worst 355.7 ps); gatesim, rtl, routing, ir and record now pass but failed only on their stale pending rows, which are removed | `signoff run signoff/mtp_port.toml --record` on run port_s9, commit 594abae | open |
| Top sign-off and flat timing | SIGNOFF PASS, clean | partial run only: lock, placement, size and grid pass; structure (a trunk buffer and a net share one name) and routing (8 VDD shorts on M2 at the partition bottoms) fail; the rest not run, flat timing not run | run top_s8 | open |

## What is closed and what is open

Closed: the specification (`doc/`), the two Murphi models (`make model`),
the full RTL of both levels at 32 destinations (frozen), the
self-checking bench with its runs and mutant and coverage checks passing,
constraints by mode for both levels, the partition's flow to GDS and
abstracts with scan insertion, floorplan, macro placement, pins, power
grid, clock tree with the SRAMs on the register tree and routing without
violations, the top's flow to the assembled GDS with the clock trunk
balanced against the partitions' insertion delay, the scan and MBIST maps
(`make maps`), and `make signoff` with every own check written for final
data.

Open, with the cause:

- The routed partition misses setup by 46.2 ps over 186 endpoints in
  sign-off, mostly at the queue-RAM write registers of the ingress, whose
  load enable comes from the header decode, and misses hold by 2.6 ps at
  nine queue-RAM write-data pins (run port_s9). A scripted ECO stage on
  the routed database has not been written.
- The partition's clock tree leaves 19 clock pins of those write
  registers at 89.2 ps of slew at TT against 60 ps, and one port register
  54.8 ps from the mean against 47.05 ps; 29 data pins exceed the 320 ps
  slew limit at SS (run port_s9).
- The top of run top_s8 was routed without the global-route repair, which
  had made no progress in run top_cts_2, so its side-edge nets are
  unbuffered across the strip: -508.1 ps at SS from `scan_in[125]` to
  `u_port7`, -323.5 ps from the management decoder to `u_port0`, 1,090
  slew misses. The top must be routed again with the repair, on the views
  of run port_s9, after the trunk's net names and the band rails at the
  partition bottoms are mended.
- The stream pins of the partitions (`in_valid`, `in_sop`, `out_ready`,
  `in_data`) miss setup after the top's tree, by 199.8 ps on the views of
  run port_d32 and still by 103.1 ps on those of run port_s9 (run top_s9,
  to the tree only). The partition meets its 450 ps input budget with no
  margin, the top adds 31 ps of port buffer and wire to its 420 ps, and
  the input delay counts from a top register's late clock with no
  reconvergence credit for the shared trunk (runs/top_s8).
- The side-edge nets to the outer partitions (cfg, ack and bist pins) miss
  by about 44 to 73 ps after the top's tree (a ranking session, run top_s8), the remainder of design review row
  U1, since the strip is 1,895.616 um long and those nets run about 705 um
  against the 480 um that their budget covers.
- The partition outline is still the one set at 48 destinations. At 53%
  the routed area of run port_s9 (15,180 um2 with macros) needs a core of
  about 28,640 um2, an outline of 205.632 x 140.400 um, which would shorten
  the strip from 1,895.616 to about 1,743.6 um.
- The top's registers sit 30.7 ps early at FF against the partitions
  after the balance, because the routed partition's insertion delay
  scales between the corners unlike a delay buffer (run top_s8).
- Hold from the top's input ports to its registers misses by up to 68 ps
  at FF and is left out of hold repair in the flow, because the input
  budget counts from the early-derated clock of a register whose tree the
  capturing register shares (design review row U5).
- Hold repair on global-route parasitics of the partition spends its 3%
  buffer bound on scan inputs (`u_replay.ring_wr_data[201]`).
- MBIST on the final netlists of both levels, the four-state reset check
  on final netlists and flat timing of both levels have not run; the
  partition's sign-off run keeps no SPEF for the flat session.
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
  check runs on a synthesized netlist.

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

Other targets: `make port-final` (the partition to GDS), `make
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
