.. ===========================================================================
.. port_f3.rst : partition of the discard list to GDS, ECO and sign-off
.. ===========================================================================

=====================================================================
port_f3: partition of the discard list to GDS, ECO and sign-off
=====================================================================

Run port_f3 builds the partition of commit 2a3bb44 from synthesis with
``make port-eco port-views`` at 8 threads in the main build folder. The
flow and ECO scripts are those of run port_f2 (commit e5d0c0c), so the
run differs from port_f1 and port_f2 only by the RTL.

Cause
-----

The flush close of commits 79d0afb and 5b55594 needed an entry in the
closed-frame queue, so a ``CONN_START`` after a flush waited while 16
closed frames waited for a descriptor, and with the far end silent it
was never answered. Commit 2a3bb44 hands the flushed open frame to a
discard list of four entries in the queue manager, which frees its blocks
by reading their links on the link RAM, and returns age and pressure
closes to 15 waiting frames. The bench case that drives 32 frames in
flight and 16 waiting closed frames (``+test=lost`` and ``+test=restart``)
read the ``CONN_START`` answer 42 cycles after its request on the RTL of
commit 5b55594 and 12 cycles after it on this RTL, against an access time
of 27 cycles.

Flow
----

The flow's own reports give the following figures (setup at SS, hold at
FF), beside run port_f1, the last partition built from synthesis.

==================================  ==============  ==============
Stage                               port_f1         port_f3
==================================  ==============  ==============
Setup WNS after the tree            +0.06 ps        -5.07 ps
Hold after the tree                 +7.1 ps         +7.44 ps
Setup WNS at global route           -23.7 ps        -31.26 ps
Hold at global route                +10.0 ps        +10.0 ps
Global-route overflow               0               0
Setup WNS, routed and extracted     -77.4 ps        -31.72 ps
Hold, routed and extracted          -0.4 ps         -1.92 ps
==================================  ==============  ==============

Synthesis gave 64,322 cells, against 64,115 for the RTL of port_f1 in the
clean clone of commit c596ae1, so the discard list adds about 200 cells.
Global routing ended without overflow (584,899 um), and detailed routing
took 29.6 minutes with no violation left (463,318 um).

ECO stage
---------

The three passes ran without a stop of the router. The first changed
13,654 nets (7,722 cells moved or reshaped, most of them the hold-cell
swap), the second 329 and the third 254, each routed with no violation
in 13 to 15 minutes. The stage's measuring sessions, each mode and corner
alone on the extracted parasitics, read the figures in the following
table after the third pass, the same in func and mbist.

==================  ==============  ==============
Figure              SS              FF
==================  ==============  ==============
Setup WNS           +31.58 ps       +194.44 ps
Hold WNS            +11.21 ps       +1.03 ps
Slew misses         0               0
Clock slew, worst   42.77 ps        35.02 ps
Port skew, worst    26.22 ps        23.35 ps
SLVT share          9.36%           9.36%
==================  ==============  ==============

The flow's report between the passes read setup -10.94 ps and hold -0.89
ps after the first, and +31.60 ps and -0.98 ps after the second.

Sign-off
--------

``signoff run signoff/mtp_port.toml -j 7 --record`` on the database after
the third pass (commit d75cc49, main build folder, lock compared) took 31
minutes and wrote the figures into ``runs/signoff.csv``::

    SIGNOFF FAIL mtp_port (not signed off): 26 passed; failed: slack, electrical
    fail pending/*: nothing fails under the pending row mtp_port:slack: remove the row
    fail pending/*: nothing fails under the pending row mtp_port:electrical: remove the row

Both failures were the pending rows of run port_f2, which no longer fail.
With them removed, ``signoff run signoff/mtp_port.toml -j 4`` (commit
e09cedb, whose bench differs from the first run's by comments only) took
41 minutes::

    SIGNOFF PASS mtp_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It read setup +31.58 ps at SS and hold +1.03 ps at FF in every mode, clock
slew 37.3 ps, port skew 26.2 ps, 0 router and 0 DRC violations, IR drop
0.47%, 112.3 mW, 463,899 um of wire, coverage 99.54% of lines and 99.03%
of branches, and 96.7% of the mutants caught (85% of the control ones).
Its four survivors are listed in the README with their reasons. The two of
the discard walk's buffer search and of the ``CONN_START`` wait were
killed afterwards by bench cases of commit 098eca5, which the sign-off
above did not run.

The own scripts on the final database: ``scripts/sram_slack.tcl`` on the
sign-off SPEF at SS reads 119.1 ps at the worst SRAM pin (``u_qram0``
input), ``scripts/vt_share.tcl`` 9.6% SLVT (6,897 of 72,147 cells), and
``scripts/check_floorplan.tcl`` passes every item but utilization::

    FAIL utilization            53.52% of 28720 um2 core (cells 9721, macros 5651 um2, taps and fill 12275 um2 left out), final, target 52.5 to 53.5%

What stays open
---------------

Utilization is 0.02 points over its band, about 6 um2 of cells. The
discard list adds about 200 synthesized cells, and the ECO stage's splits
and widened registers the rest (32 um2 over run port_f2). An area
recovery on paths with slack to spare in the ECO stage was not run; the
miss stands in ``signoff/pending`` (``floorplan/utilization``).
