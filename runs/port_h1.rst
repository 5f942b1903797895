.. ===========================================================================
.. port_h1.rst : partition of the discard chain with the wider area step
.. ===========================================================================

======================================================================
port_h1: partition of the discard chain with the wider area step
======================================================================

Run port_h1 builds the partition of commit 41e3657 from synthesis with
``make port-final``, then ``make port-eco port-views``, at 8 threads in
the main build folder. The flow scripts up to the routed database are
those of run port_g1, the ECO stage's area step is that of commit
99ddcb3, and its fourth pass that of commit 1002541.

Cause
-----

Run port_g1 ended at 53.78% of the core against 53% within 0.5. Its area
step narrowed only buffers, and every buffer with 100 ps of setup to
spare was already at its narrowest. A count of the cells by master on the
tree-stage database showed where the area lies:

==============  ======  ==========
Master          Cells   Area (um2)
==============  ======  ==========
SDFHx1          10,696  3,898.7
OA211x2         6,538   762.6
BUFx2           9,149   667.0
NAND2x1         7,558   661.2
AO21x1          5,867   513.2
XOR2x2          1,708   273.9
XNOR2x2         1,683   269.9
==============  ======  ==========

Most logic is at the narrowest cell that the platform lets synthesis
use. The platform bars the xp cells, whose NAND2xp5 is a third narrower
than NAND2x1 and already serves as the hold cell HB1xp67 in the same
stage.

Fix
---

The area step now takes any logic cell with 100 ps of setup slack and
10 ps of hold slack at its pins to the next narrower cell of its family
and threshold voltage, xp cells allowed, the largest saving first, until
cells and macros are at 53.4% of the core. Registers, clock cells and the
moved port buffers keep their size, and a cell that leaves less than
60 ps of setup, 5 ps of hold or a pin over its slew limit goes back. On
the tree-stage database the step found 11,585 candidates and reached
53.41% with 5,403 swaps, against 54.04% with buffers alone.

Flow
----

Synthesis, placement, the tree, global routing (594,867 um, no
overflow) and detailed routing repeat run port_g1 exactly at the same
thread count, up to the routed database (setup -17.88 ps, hold +0.06 ps).
The ECO passes read as follows.

==========  ===================  ==============  ==============  ========  ===========
Pass        Cells narrowed       Nets routed     Route time      Setup     Hold
==========  ===================  ==============  ==============  ========  ===========
1           2,894 (25 back)      20,429          1,147 s         +26.63    +3.35
2           140 (24 back)        747             831 s           +27.17    +3.33
3           58 (24 back)         364             821 s           +27.85    +3.92
4           34 (25 back)         272             852 s           +29.68    +3.81
==========  ===================  ==============  ==============  ========  ===========

Setup and hold are in ps, as the repair session reads them after its
route, and every pass ended with no router violation. The first pass
also turned 7,265 hold buffers into HB1xp67, as in run port_g1.

After the third pass the measuring sessions read setup +25.66 ps at SS
and hold +3.81 ps at FF, and ``signoff run signoff/mtp_port.toml -j 4
--record`` (commit 99ddcb3) failed on one pin::

    SIGNOFF FAIL mtp_port (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail slew/func/SS: 1 pins over; worst hold13211/Y 0.3221 ns (at most 0.32)

``hold13211`` is an HB1xp67 that the first pass made of a BUFx2 hold
buffer, 18 um from its ``u_queue.u_qram4`` input. HB1xp67 has no wider
cell of its family, so the slew repair of the later passes left it.
Commit 1002541 adds a fourth pass, in which each hold cell that drives a
pin over its limit takes its BUFx2 back. It restored six such cells,
``hold13211`` among them, and the measuring sessions after it read the
following figures, the same in func and mbist.

==================  ==============  ==============
Figure              SS              FF
==================  ==============  ==============
Setup WNS           +27.72 ps       +200.90 ps
Hold WNS            +10.80 ps       +3.81 ps
Slew misses         0               0
Clock slew, worst   59.23 ps        53.84 ps
Port skew, worst    14.39 ps        14.33 ps
==================  ==============  ==============

The fourth pass was run by hand on the database of the third, with the
commands of the ``port-eco`` recipe of commit 1002541, so that the first
three passes, which that commit does not change, were not repeated.

Sign-off
--------

``signoff run signoff/mtp_port.toml -j 6 --record`` on the database
after the fourth pass (commit 1002541, main build folder, lock compared)
took 32 minutes beside the top's sign-off and wrote the figures into
``runs/signoff.csv``::

    SIGNOFF PASS mtp_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It read setup +27.72 ps at SS and hold +3.81 ps at FF in every mode, clock
slew 55.4 ps, port skew 14.4 ps, 0 router and 0 DRC violations, IR drop
0.47%, 112.3 mW, 472,315 um of wire, coverage 99.18% of lines and 98.58%
of branches, and 90% of the mutants caught (90% of the control ones),
with the five survivors of run port_g1. The command's own
``utilisation_pct`` reads 53.85%, because it counts the 4,359 tap cells
(127 um2), which the project's floorplan check leaves out.

Own scripts
-----------

``scripts/check_floorplan.tcl`` on the final database passes every item::

    PASS utilization            53.41% of 28720 um2 core (cells 9688, macros 5651 um2, taps and fill 12308 um2 left out), final, target 52.5 to 53.5%

``scripts/vt_share.tcl`` reads 10.7% SLVT (7,796 of 73,001 cells).
``scripts/sram_slack.tcl`` on the sign-off SPEF at SS reads 49.6 ps at the
worst SRAM pin (the ``u_queue.u_qram6`` input), against 56.5 ps in run
port_g1, where the narrowed cells of the area step stand on some of those
paths.

What stays open
---------------

Nothing at this level. The mutant survivors are listed with their
reasons in the README.
