.. ===========================================================================
.. top_h1.rst : top of the discard chain on run port_h1
.. ===========================================================================

==============================================
top_h1: top of the discard chain on run port_h1
==============================================

Run top_h1 builds the top of commit 41e3657 from synthesis in the main
build folder, beside run port_h1: ``make top-synth`` and ``make
port-routed top-grt`` at the top's 7 threads, ``make top-final
NUM_CORES=10`` for detailed routing and the final stage, and ``make
top-eco`` (11 threads for the repair session). Its scripts are those of
run top_f2 with the ECO stage of commit 6ab6472, which no longer moves
repeater chains or reroutes clock nets, and pads the ports' hold within
each partition's input window. Synthesis read the views of the partition
after global placement, floorplan to routing the views of the routed
partition, and the ECO stage the views after the partition's third ECO
pass.

Flow
----

Synthesis gave 18,123 cells. Global routing ended without overflow
(602,045 um) and read setup -132.5 ps with the flow's merged constraints,
which time the scan inputs at the core clock, and hold -7.6 ps on five
``mac_ready`` and ``mgmt_in_valid`` ports, which kept their setup margin.
Detailed routing took 59 minutes at 10 threads and ended with no
violation (551,226 um). On the routes the partitions' clock pins spread
from 428.0 ps (``u_port4``) to 490.0 ps at SS, where the tree had balanced
them within 22 ps on global-route parasitics.

ECO stage
---------

The repair session read the routed top on the partition views as
follows::

    ECO    34 s  before   setup     6.65 ps    0 endpoints TNS      0.00 ps, hold  -39.10 ps 1281 endpoints, slew 2020 pins
    ECO    99 s  hold     setup     6.65 ps    0 endpoints TNS      0.00 ps, hold    3.01 ps    0 endpoints, slew  17 pins

No partition took a clock delay buffer, since none gained 1 ps by it. The
stage put 1,846 delay cells at the ports within each partition's input
window, 96 repeaters on 36 long band spans, and sized the drivers of the
slew misses. It added 2,059 cells and changed 6,954 nets, which routed
with no violation in 44 minutes. The measuring sessions, each mode and
corner alone on the extracted parasitics, read:

=======  ==============  ==============  ==============
Mode     Setup at SS     Hold at SS      Hold at FF
=======  ==============  ==============  ==============
func     +6.48 ps        +2.26 ps        +0.02 ps
mbist    +6.48 ps        +2.26 ps        +0.02 ps
shift    +880.39 ps      -9.12 ps (1)    +0.02 ps
=======  ==============  ==============  ==============

Slew read over the limit on 30 pins at SS and 19 at FF: the input of
``channel_repeater_13733`` (536 ps at SS, a band span that the stage gave
repeaters), the scan enable pins of ``u_relay_port0`` (up to 355 ps), and
three further repeater inputs up to 328 ps.

The partition's fourth ECO pass ended after this stage had read its
views. It changed the partition's views by at most 0.74 ps at SS and
0.37 ps at FF, and the measuring sessions and the sign-off below read the
final views. ``make top-eco`` on a clean build repeats the stage on the
final views, so its result can differ from this run by that much.

Sign-off
--------

``signoff run signoff/mtp_top.toml -j 8 --record`` on this database
(commit 1002541, main build folder, lock compared) took 66 minutes, most
of it in drc. It ran beside the partition's sign-off, so the checks that
read the partition's verdict (levels, power and ir) found no report and
stopped; they ran again once the partition had passed, with gatesim after
its pending row was taken out, in ``--only levels,ir,power,gatesim`` with
an output folder of their own::

    SIGNOFF FAIL mtp_top (not signed off): 23 passed; failed: gatesim, power, levels; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    fail hold/shift/SS: -0.009122 ns (at least 0), scan_in[128] to u_relay_port0.partition_cfg_addr[0]$_DFF_P_/SI; 1 of 9970 endpoints miss, by 0.009122 ns in all
    fail slew/func/SS: 30 pins over; worst channel_repeater_13733/A 0.5361 ns (at most 0.32), u_relay_port0.partition_cfg_addr[0]$_DFF_P_/SE 0.3546 ns (at most 0.32)
    fail pending/*: nothing fails under the pending row mtp_top:gatesim: remove the row
    fail drop/VDD: 5.9924 % (at most 2.4), 41.9 mV at u_port7 (1433.73, 83.16)

In ``--only levels,ir`` levels passed and ir stayed open at 5.99% on VDD
and 6.12% on VSS at ``u_port7`` (y 83.16 um). In ``--only
levels,ir,power,gatesim -j 8``, after the pending row of gatesim was
taken out, gatesim passed all 24 runs and power passed; the verdict line
of that rerun was not read before the build folder was lost with the
machine.

Setup passes in every mode and corner (+6.48 ps at SS), hold at FF
(+0.02 ps), and every gate-level run on the final netlists passes with
all four start states, so the arming fix of commit 41e3657 holds on the
netlists. drc (0 violations in 521 windows), lvs, routing, clocks, bench,
mutants (100%, control 85%), coverage (99.33% of lines, 98.81% of
branches), crossings and equiv passed.

The worst slew pin, ``channel_repeater_13733/A``, is driven by
``wire22389`` in the north band at (651.7, 165.5) um, about 240 um of
wire away across ``u_port3``; ``channel_repeater_13651/A`` is driven the
same way by ``wire17164``. Most of the others are scan enable pins of
``u_relay_port0``. The repair session estimated 17 slew pins before the
changed nets were routed. The shift-mode hold miss at SS is on a scan
input, which the ECO stage does not see, since it repairs with the
functional constraints.

Own scripts
-----------

``scripts/flat_timing.tcl`` on the sign-off netlists and SPEF of both
levels (excerpts in ``runs/flat_timing/``)::

    func SS setup  worst slack      6.5 ps   PASS
    func SS hold   worst slack      3.4 ps   PASS
    shift SS hold  worst slack     -9.1 ps, see build/checks/flat_timing/shift_SS_hold.rpt   FAIL
    func FF setup  worst slack    207.2 ps   PASS
    func FF hold   worst slack      1.6 ps   PASS

``scripts/scan_shift`` traces and shifts all 16 chains of the partition
and all 136 chains of the top (PASS), ``scripts/check_floorplan.tcl``
passes every item on the top, ``scripts/vt_share.tcl`` reads 29.1% SLVT
(8,954 of 30,760 cells), and ``scripts/ir_spread.tcl`` reads 1.01% on VDD
and 0.87% on VSS with each partition's current taken along its straps.
``scripts/mbist_netlist`` and ``scripts/reset_xcheck`` were started on the
netlists of this run; their results were lost with the machine before
they were read, so they stand for no figure of this run.

What stays open
---------------

Slew on 30 pins at SS and 19 at FF, hold -9.12 ps at SS in shift on one
scan input, and IR drop on its ``tool:`` row. The next ECO pass must
repeat the two long north-to-south spans in a channel, split the scan
enable of ``u_relay_port0``, and pad the hold of ``scan_in[128]`` with the
shift constraints loaded.
