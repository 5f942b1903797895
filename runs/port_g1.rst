.. ===========================================================================
.. port_g1.rst : partition of the discard chain to GDS, ECO and sign-off
.. ===========================================================================

=====================================================================
port_g1: partition of the discard chain to GDS, ECO and sign-off
=====================================================================

Run port_g1 builds the partition of commit 41e3657 from synthesis with
``make port-eco port-views`` at 8 threads in the main build folder. The
flow scripts are those of run port_f3, and the ECO stage is that of
commit 2bf1629, which adds a step that narrows buffers with setup to
spare while cells and macros exceed 53.4% of the core.

Cause
-----

In run port_f3 a flush close waited while the queue manager's discard list
held four frames still being freed, so a ``CONN_START`` behind many
flushes of multi-block open frames waited for those frees. The bench case
of commit 056bd0e (flushes of 4 to 12 connections with 8-block open
frames, then a ``CONN_START`` and a ``TOP_ID`` read, at ports 5 and 7)
read, on the RTL of that run:

=====  ============  ============
K      Port 5        Port 7
=====  ============  ============
4      19            23
6      19            23
8      33            23
10     57            41
12     81            61
=====  ============  ============

cycles from the ``CONN_START``'s last word to its answer, against an
access time of 27 cycles at port 5 and 29 at port 7. Commit 2bf1629
replaces the list with one chain of blocks: a flush close appends its
frame by a junction link from the chain's tail block, written through the
link buffer, and waits only until the previous junction has entered the
buffer. The same case then reads 19 cycles at port 5 and 23 at port 7 for
every K.

The same commit arms the RTL's assertions only after a reset of seven
cycles. In gate-level runs of the top (run top_f2) the assertion of
``u_port7.u_regs`` fired 2 ns after the start: the six reset registers
ahead of an outer partition have no reset, so their start state gave the
partition a one-cycle reset and then a release with random request
state, on which the checks armed. ``+test=reset +seed=2`` from Verilator
start seeds 1 to 40 failed 6 times on the RTL before (``u_port0``,
``u_port6`` and ``u_port7``, ``mtp_port_regs.sv:417``) and passes 40
times on this RTL. Commit 41e3657 keeps the arming history in a shift
register, since synthesis kept the first version's counters as 224 flops.

Flow
----

The flow's own reports give the following figures (setup at SS, hold at
FF), beside run port_f3.

==================================  ==============  ==============
Stage                               port_f3         port_g1
==================================  ==============  ==============
Synthesized cells                   64,322          65,408
Setup WNS after the tree            -5.07 ps        -269.91 ps
Setup WNS at global route           -31.26 ps       -95.96 ps
Global-route overflow               0               0
Setup WNS, routed and extracted     -31.72 ps       -17.88 ps
Hold, routed and extracted          -1.92 ps        +0.06 ps
==================================  ==============  ==============

The tree stage's worst paths are port paths (``in_data`` into the capture
register and ``in_ready`` out), which global routing's repair takes up.
Global routing ended without overflow (594,867 um), and detailed routing
took 23.5 minutes with no violation left (471,411 um).

ECO stage
---------

The three passes ran without a stop of the router. The first changed
14,370 nets (8,170 cells moved or reshaped, 213 swapped in place), the
second 946 and the third 681, each routed with no violation in 14 to 18
minutes. The area step narrowed 897, 510 and 481 buffers in the three
passes and widened 9, 2 and 232 of them again, and left cells and macros
at 53.77% of the core. The stage's measuring sessions, each mode and
corner alone on the extracted parasitics, read the figures in the
following table after the third pass, the same in func and mbist.

==================  ==============  ==============
Figure              SS              FF
==================  ==============  ==============
Setup WNS           +13.53 ps       +197.93 ps
Hold WNS            +10.38 ps       +4.63 ps
Slew misses         0               0
Clock slew, worst   40.29 ps        32.30 ps
Port skew, worst    14.75 ps        14.56 ps
SLVT share          10.72%          10.72%
==================  ==============  ==============

Sign-off
--------

``signoff run signoff/mtp_port.toml -j 4 --record`` on the database after
the third pass (commit 41e3657, main build folder, lock compared) took 53
minutes beside the top's flow and wrote the figures into
``runs/signoff.csv``::

    SIGNOFF PASS mtp_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It read setup +13.53 ps at SS and hold +4.63 ps at FF in every mode, clock
slew 34.7 ps, port skew 14.7 ps, 0 router and 0 DRC violations, IR drop
0.47%, 112.4 mW, 471,471 um of wire, coverage 99.18% of lines and 98.58%
of branches, and 90% of the mutants caught (90% of the control ones). Its
five survivors are the framer's and scheduler's of earlier runs, two in
the junction insertion of the link buffer (``mtp_queue.sv:517``, the
junction's slot match inverted, and ``mtp_queue.sv:555``, a bit of the
junction's next block stuck at 1 in its slot), and the ``CONN_START`` wait
for its flush close (``mtp_port_regs.sv:141`` stuck at 0), which the flush
burst case no longer reaches because the close now lands before the
``CONN_START`` is taken.

Own scripts
-----------

``scripts/sram_slack.tcl`` on the sign-off SPEF at SS reads 56.5 ps at
the worst SRAM pin (``u_desc`` input), ``scripts/vt_share.tcl`` 10.7% SLVT
(7,823 of 73,008 cells), and ``scripts/check_floorplan.tcl`` on the final
database passes every item but utilization::

    OPEN utilization            53.78% of 28720 um2 core (cells 9793, macros 5651 um2, taps and fill 12202 um2 left out), final, target 52.5 to 53.5%

What stays open
---------------

Utilization is 0.28 points over its band, about 80 um2 of cells. The
discard chain's second insertion port into the link buffer and its
search add about 1,090 synthesized cells over run port_f3, and the ECO
stage's area step took back about 20 um2.
