# Pisolite-MTP

Pisolite-MTP packs load, store and atomic messages from an accelerator
fabric into Ethernet frames for eight 200G ports, keeps each frame until a
cumulative acknowledge frees it, and replays one frame on a negative
acknowledge. It is built in ASAP7 on one 941 ps clock, as a partition
`mtp_port` hardened once and placed eight times (`u_port0` to `u_port7`)
in a strip around the top level `mtp_top`, which holds the management
decoder, the acknowledge fan-out, the MBIST controller, test control and
reset. Each partition holds 16 SRAM macros behind MBIST collars.

![mtp_top routed, 1,522.368 x 166.320 um (run top_n1)](runs/mtp_top_place.png)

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
It was then routed without a violation and assembled into GDS with the
partition of run port_n3. On the partition's final views its registers
come out 137 ps early at SS, because the partition's insertion delay grew
from 204 to 323 ps after the views that the trunk was balanced on, so its
tree stage must run again on the final views. The last complete top
sign-off is that of the first strip (run top_s10, SIGNOFF OPEN). The
pictures come from runs top_n1 and port_n3, made by
`flow/scripts/picture.py`.

The RTL was frozen at commit 594abae. Each change since has its reason in
its commit: the partition's assertions judged only after the first reset
(commit 44c989f, the top's gate-level runs), the input capture register
and second skid entry (commit 778fce5, design review R13 and U7), the
relay stage (commit cd5746c, review U1) and the scheduler's age pointer
(commit 1b6eafc, failing bench runs of interface section 4.1).

## Targets and results

The partition's figures come from `signoff run` on run port_n3 (the RTL of
commit 1b6eafc, the flow of commit 41585ed with the fixes up to commit
3e95caf), kept in `runs/signoff.csv`. The top's come from the flow's own
reports of run top_n1 at global route, which rest on views of the
partition after its clock tree and are estimates, and, where the top was
signed off, from run top_s10 of the first strip. Bench, mutant and
coverage figures of the top come from CI's checks at commit 165662b.

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Clock, func and mbist, partition | 941 ps | setup +3.9 ps at SS after the ECO stage (-20.6 ps routed before it) | signoff on run port_n3 | met |
| Clock, func and mbist, top | 941 ps | routed: -49.7 ps over 71 endpoints at SS, all behind `mgmt_in_valid` and `ack_valid` (review U8), none on the side edge (first strip: -303.6 ps, run top_s10) | partial sign-off of run top_n1 | open |
| Hold at FF | 0 ps or better | partition +3.0 ps; top -86.2 ps on up to 2,290 stream-port endpoints, from the 137 ps imbalance of its trunk against the final partition views | signoff on run port_n3, partial sign-off of run top_n1 | partition met, top open |
| Message words per 1000 cycles | at least 1000 on every port | 1000 in the listed runs; 993 and 999 on two seeds outside them (`bench_input_rate`) | bench, `+test=workload` | open |
| Frame words per 1000 cycles | at least 1000 | 1000 | bench, `+test=workload` | met |
| Acknowledges per 1000 cycles, one port | at least 1000 | 1000 | bench, `+test=workload` | met |
| Replay latency, NAK to first word | at most 12 cycles | 11 at ports 0, 1, 6 and 7, 10 at the others | bench, every port | met |
| MBIST duration | under 30,000 cycles | 10,516 | bench | met |
| MBIST reports a stuck bit by partition and macro | every instance | `u_port0 u_qram5`, `u_port7 u_dtab1` and all 128 at once in the bench; on final netlists only for the first strip (runs top_s10, port_s9) | bench, `scripts/mbist_netlist` | open on the final netlists |
| Mutants caught | 85% (control 70%) | partition 93.3% (90%), top 96.7% (75%) | signoff on run port_n3, CI | met |
| Coverage over all runs | 90% of lines and branches | partition 99.84% and 99.33%, top 99.87% and 99.45% | signoff on run port_n3, CI | met |
| SRAM-pin setup slack in func | at least 40 ps | 112.1 ps worst, at the inputs of `u_qram6`, on the sign-off SPEF at SS | `scripts/sram_slack.tcl` on run port_n3 | met |
| SLVT share | at most 35% | partition 10.6% (run port_n3), top 18.8% (run top_s10) | `scripts/vt_share.tcl` | met |
| Partition utilization | 53% within 0.5 | 53.84% of 28,720 um2 | `scripts/check_floorplan.tcl` on run port_n3 | open |
| Strip aspect and channels | 8.5 to 9.5, channels at most 12 um | 9.15 (1,522.368 x 166.320 um), channels 10.368 um | top floorplan, runs top_t1 and top_n1 | met |
| Scan chains per partition | 16, within 5% | 16 of 666 flops | floorplan check on run port_n3 | met |
| Top scan chains | own chains | 8 chains of the top's 3,480 flops, relays included; shifted through only on the first strip (run top_s10) | `scripts/scan_shift` | open on the final netlists |
| Cells per partition | nearest 27,000 within 32 to 56 destinations | 64,371 synthesized at 32 destinations | signoff size | 32 chosen |
| Static IR drop | 2.4% top, 0.6% partition | partition 0.47%; top 2.29% and 2.17% on the first strip (run top_s10) | signoff ir | partition met, top open |
| Routing, DRC | no violation | partition 0 router violations, 0 DRC | signoff on run port_n3 | met |
| Partition sign-off | SIGNOFF PASS | 25 checks passed; clocks open on one pin (67.9 ps at TT against 60 ps); slack and electrical passed all their items and failed only on stale pending rows, now removed | `signoff run signoff/mtp_port.toml --record` on run port_n3 | open |
| Top sign-off | SIGNOFF PASS | first strip: SIGNOFF OPEN, 26 checks passed (run top_s10); the relay stage's top is routed (run top_n1, 0 router violations) but not signed off | `signoff run signoff/mtp_top.toml` | open |
| Flat timing | clean at SS and FF in every mode | first strip only: func SS setup -422.8 ps, hold -187.0 ps | `scripts/flat_timing.tcl` | open |

## What is closed and what is open

Closed: the specification (`doc/`), the two Murphi models (`make model`),
the full RTL of both levels at 32 destinations with the changes of the
plan's revision, the self-checking bench with its twelve runs, mutant and
coverage checks passing, constraints by mode for both levels, the
partition's flow to GDS and its ECO stage at the 177.984 x 162.000 um
outline, the partition abstracts, the top's flow with the relay
registers, the channel repeaters on every net along the strip, the port
hold buffers in the bands and the balanced trunk (to global routing),
the scan and MBIST maps, the hand-off packing (`make handoff`), the own
scripts, and `make signoff`.

Open, with the cause:

- The top of the relay stage is routed (run top_n1) but balanced on the
  partition's views after its tree, whose insertion delay is 119 ps short
  of the final one, so its registers are 137 ps early at SS; the tree
  stage must run again on the final views before sign-off. At global
  route its only misses were the input streams' enables (review U8), for
  which the top's input streams need a capture register at the ports like
  the partition's.
- Two workload seeds outside the listed runs miss the message rate by up
  to 7 words in 1000 (`bench_input_rate`): during a replay the queue runs
  out of free blocks while the storage-pressure rule, which counts blocks
  of closed frames as free, stays off. Three further weaknesses of the
  bench that the pins cannot show are listed in `signoff/pending`
  (`bench_replay_gap`, `bench_frame_gap`, `bench_age_backlog`).
- Partition utilization is 53.84%. The hold buffers at the SRAM inputs
  (7,625 after the tree) fill the core, and the outline cannot widen
  within the area goal.
- One clock pin of the partition reads 67.9 ps of slew at TT, on a leaf
  that the ECO stage cannot upsize further.
- Flat timing and the scan shift and MBIST netlist simulations have not
  been run on the final data of the revised plan.
  `make signoff` has not been run end to end from a clean checkout.
- Survivors of the mutant checks, each with its reason:
  `mtp_scheduler.sv:297` (a held request whose destination a fill closes
  meanwhile, not yet reached by a test), `mtp_ingress.sv:384` (a close
  condition inverted) and `mtp_ingress.sv:159` (the second skid entry's
  time stamp, seen only as a late age close), `mtp_replay.sv:219` and
  `:221` (descriptor fields read only by an assertion), `mtp_queue.sv:463`
  (a drain-slot flag, reached but masked, since the rewritten link is
  still in use) and `mtp_framer.sv:383` (a timing effect within what the
  interface allows).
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
`tests/cases/`, writes the partition's views from that placement,
synthesizes the top on them and runs `signoff run --early` on both
levels, the top's with the partition's Liberty. Each half took about 23
minutes on this machine with other runs beside it (commits 165662b and
666ed9e). Misses that are not met yet stand in `signoff/pending` with
their figure and cause.

Other targets: `make port-final` (the partition to GDS), `make port-eco`
(the ECO stage on the routed partition), `make
port-views` (its LEF and one Liberty view per corner, each in a session of
its own), `make top-place`, `make top-final` (the assembled GDS), `make
maps` (the scan and MBIST maps), `make signoff` (both levels to GDS, `signoff
run` on each, then every own check on the final data; outside CI, it takes
hours), `make model` (the Murphi models, outside CI), `make checks-own`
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
