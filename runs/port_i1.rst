.. ===========================================================================
.. port_i1.rst : partition of commit 41e3657 rebuilt from synthesis
.. ===========================================================================

=====================================================
port_i1: partition of commit 41e3657 from synthesis
=====================================================

Run port_i1 builds the partition again from synthesis on a new build
machine, whose build folder started empty, with ``make port-final`` and
``make port-eco port-views`` at 8 threads. Its RTL is that of commit
41e3657 and its flow scripts those of commit 1002541, as in run port_h1,
so the run shows that ``make`` rebuilds the signed-off partition from the
committed files.

Flow
----

Every stage repeats run port_h1 to the figure: 65,408 synthesized cells,
594,867 um of global routes, -17.88 ps of setup and +0.06 ps of hold in
the final report, and the four ECO passes with the same edits. The
measuring sessions after the fourth pass, each mode and corner alone,
read:

=======  ===========  ===========  ===========  ===========  ==========
Mode     Setup SS     Hold SS      Setup FF     Hold FF      Slew pins
=======  ===========  ===========  ===========  ===========  ==========
func     +27.72 ps    +10.80 ps    +200.90 ps   +3.81 ps     0
mbist    +27.72 ps    +10.80 ps    +200.90 ps   +3.81 ps     0
=======  ===========  ===========  ===========  ===========  ==========

Clock slew reads 59.23 ps at SS and 53.84 ps at FF, port skew 14.39 ps
and 14.33 ps, and 10.68% of the cells are SLVT.

Sign-off
--------

``signoff run signoff/mtp_port.toml -j 6 --record`` on this database
(commit 07fca4a, lock compared) took 34 minutes::

    SIGNOFF PASS mtp_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of run port_h1: setup +27.72 ps at SS, hold
+3.81 ps at FF, no slew pin over (worst 307.9 ps at SS), clock slew 55.4
ps at TT, port skew 14.4 ps, IR drop 0.47% on VDD and 0.46% on VSS,
112.3 mW, 472,315 um of wire, 99.18% of lines and 98.58% of branches
covered, mutants 90% (control 90%). The bench of this commit holds the
two rate cases of ``make bench-rate``, which are not among the listed
runs, so the bench and mutant figures are those of the same twelve runs.

Not run on this database: the own scripts (floorplan check, SRAM-pin
slack and SLVT share were started after the sign-off and their results
are not part of this record); their figures in run port_h1 stand for the
same layout.
