.. ===========================================================================
.. top_f2.rst : top on the discard-list partition, routed and ECO
.. ===========================================================================

=========================================================
top_f2: top on the discard-list partition, routed and ECO
=========================================================

Run top_f2 builds the top from synthesis with ``make top-final`` and then
``make top-eco`` in the main build folder (7 threads for the flow, 11 for
the ECO stage's repair), beside run port_f3. The top's own RTL and scripts
are those of run top_f1. Synthesis read the views of the partition after
global placement, floorplan to routing the views of the routed partition
of run port_f3, and the ECO stage the views after its ECO passes.

Flow
----

The stages took 12 minutes from the floorplan through the tree, 25 minutes
of global routing with its repair (no overflow, 599,923 um), 80 minutes
of detailed routing (0 violations, 549,016 um) and 56 minutes for the ECO
stage. The ECO stage's repair session, on the final partition views with
both corners loaded, read the routed top as follows::

    ECO    37 s  before   setup    10.09 ps    0 endpoints TNS      0.00 ps, hold  -33.10 ps  601 endpoints, slew 1799 pins

The partitions' clock pins lay between 439.2 and 462.7 ps at SS, a spread
of 23.5 ps against 56 ps in run top_f1, so the stage added no delay
buffer at a clock tap. It moved 91 repeater chains (147 repeaters) out of
the bands, put a repeater above the band on 19 long band spans, and
repaired hold, which it estimated at -19.72 ps on two ``mac_ready`` inputs
(``mac_ready[6]`` at -19.7 ps with 28.9 ps of setup to spare). It added
1,016 cells and changed 3,649 nets. The detailed route of the changed nets
started at 8,056 violations and ended with none.

Result
------

The stage's measuring sessions, each mode and corner alone on the
extracted parasitics and the final partition views, read::

    ECO    21 s  func SS  setup   -98.27 ps    3 endpoints TNS   -110.99 ps, hold   22.60 ps    0 endpoints, slew  72 pins
    ECO    22 s  func FF  setup   120.14 ps    0 endpoints TNS      0.00 ps, hold  -29.54 ps  306 endpoints, slew  47 pins

The mbist mode reads the same, and shift meets setup (+867.9 ps at SS)
with the same hold. Routed, the top lost about 100 ps of setup and 10 ps
of hold against the repair session's estimate, as the ECO of run top_c2
did on its moved repeater chains. Slew fell from 1,799 pins to 72 at SS.

``signoff run signoff/mtp_top.toml -j 10 --record`` on this database
(commit 098eca5, main build folder, lock compared, the partition's
verdict from its SIGNOFF PASS) took 52 minutes, most of it in drc::

    SIGNOFF FAIL mtp_top (not signed off): 25 passed; failed: gatesim, slack; open: ir, electrical

    fail setup/func/SS: -0.098268 ns (at least 0), u_port2/cfg_rdata[5] to u_mgmt.cfg_rdata_q[69]$_DFF_P_/D; 3 of 9835 endpoints miss, by 0.111 ns in all
    fail hold/func/FF: -0.029543 ns (at least 0), mac_ready[6] to u_port6/out_ready; 306 of 9834 endpoints miss, by 1.359 ns in all
    fail slew/func/SS: 72 pins over; worst u_mgmt.cfg_rdata_q[69]$_DFF_P_/D 1.511 ns (at most 0.32), u_mgmt.cfg_rdata_q[182]$_DFF_P_/D 1.06 ns (at most 0.32)
    fail final/test=reset,seed=2: fails from seed1, seed3: %Error: mtp_port_regs.sv:417: Assertion failed in mtp_tb.dut.u_u_port7.u_regs: 'assert' failed.

The setup misses and the worst slew pins are the configuration read data
from the partitions into ``u_mgmt.cfg_rdata_q``, whose nets the ECO stage
touched (1.5 ns of slew at the flop's D pin), the hold misses the
``mac_ready`` inputs into ``out_ready`` as in runs top_c2 and top_f1.
Every gate-level run on the final netlist fails 2 ns after the start with
two of the four start states (seed1, seed3) and passes with the other
two: the assertion of ``u_port7.u_regs`` that no access arrives while a
request is served fires before the first reset has reached the outer
partition. The cause has not been found; a garbage cycle of the reset and
request relay registers of the outer partition, which have no reset, is
suspected and not confirmed. drc, lvs, routing, clocks, levels, bench,
mutants, coverage, crossings, equiv and goals passed, and ir stays open
on its ``tool:`` row (5.99% and 6.12%).

Own scripts on the database after the ECO stage: ``scripts/scan_shift``
traces and shifts all 16 chains of the partition (run port_f3) and all 136
chains of the top (PASS), ``scripts/check_floorplan.tcl`` passes every item
on the top, ``scripts/vt_share.tcl`` reads 24.7% SLVT (7,141 of 28,911
cells), and ``scripts/reset_xcheck`` on the netlists that the sign-off run
wrote finds every control output known in the 200 cycles after reset
(PASS), and ``scripts/mbist_netlist`` on the same netlists runs MBIST in
10,516 cycles with no fault, with a stuck bit in all 128 macros and with
one in ``u_port5 u_ring2`` alone, each reported by partition and macro
(PASS).

What stays open
---------------

The top misses setup by 98.3 ps at SS on three endpoints, hold by 29.5 ps
at FF on 306 endpoints and slew on 72 pins at SS and 47 at FF. Its
gate-level runs fail on the assertion above, and flat timing has not been
run on this database.
