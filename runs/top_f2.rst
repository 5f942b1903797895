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

``signoff run signoff/mtp_top.toml -j 10 --record`` on this database was
started at commit 098eca5 and had not ended when this record was
committed, so the top's sign-off of this RTL has no verdict here.

Own scripts on the database after the ECO stage: ``scripts/scan_shift``
traces and shifts all 16 chains of the partition (run port_f3) and all 136
chains of the top (PASS), ``scripts/check_floorplan.tcl`` passes every item
on the top, ``scripts/vt_share.tcl`` reads 24.7% SLVT (7,141 of 28,911
cells), and ``scripts/reset_xcheck`` on the netlists that the sign-off run
wrote finds every control output known in the 200 cycles after reset
(PASS).

What stays open
---------------

The top misses setup by 98.3 ps at SS on three endpoints, hold by 29.5 ps
at FF on 306 endpoints and slew on 72 pins at SS and 47 at FF. Its
sign-off and flat timing are listed in the README with what was run.
