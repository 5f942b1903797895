.. ===========================================================================
.. port_f1.rst : partition of the flush close to GDS, ECO and sign-off
.. ===========================================================================

=================================================================
port_f1: partition of the flush close to GDS, ECO and sign-off
=================================================================

Run port_f1 builds the partition of commit 5b55594 (the flush close of
commits 79d0afb and 5b55594) from synthesis in a clean clone with an empty
build folder, with ``make port-eco`` at 8 threads. Up to the routed base
the scripts are those of run port_n4. The ECO stage was changed three
times during the run, as described below. Its passes ran with the scripts
of commits 11e0ba3 (first pass), 7ad9622 (second pass) and f312316 (a
third pass on the second's database, in a copy of the clone).

Flow
----

The flow's own reports give the following figures (setup at SS, hold at
FF, with placement, global-route or extracted parasitics as the stage has
them), beside run port_n3, the last partition built from synthesis.

==================================  ==============  ==============
Stage                               port_n3         port_f1
==================================  ==============  ==============
Setup WNS after the tree            -0.4 ps         +0.06 ps
Hold after the tree                 +7.7 ps         +7.1 ps
Setup WNS at global route           -16.7 ps        -23.7 ps
Hold at global route                +9.6 ps         +10.0 ps
Setup WNS, routed and extracted     -20.6 ps        -77.4 ps
Hold, routed and extracted          -5.8 ps         -0.4 ps
Setup WNS after the ECO stage       +3.9 ps         -10.8 ps
Hold after the ECO stage            +5.9 ps         +3.3 ps
==================================  ==============  ==============

Global routing ended without overflow (593,959 um), and detailed routing
took 31.5 minutes with no violation left (472,302 um). The routed worst
path runs from ``u_ingress.commit_dest[1]`` through the open-frame lookup
of 32 destinations into ``u_queue.tail_q[21]`` (-77.4 ps), whose fanout
buffers drive 74 and 92 loads over about 86 ps of wire each at SS.

ECO stage
---------

The first pass sized 425 setup endpoints and estimated setup at +3.09 ps
and hold at +3.00 ps. Its detailed route on the kept wires then stopped::

    [ERROR DRT-1231] Pin u_egress.g_entry\[2\].word_q\[230\]$_DFF_P_/SE does not have access point

The flop had not moved. The stop came again in a session of its own on the
saved database, with all stored access points cleared, and at 6 threads,
while pin access alone completed on that database. Routing every net
again in the same session kept the stopped router's state and ended with
5,765 violations through 64 iterations, so that change was taken out. With
the flop's nets ripped, the first iteration completed. Commit 11e0ba3 then
ripped the nets of every cell beside a changed one (11,456 cells, 10,270
nets, 23,526 nets in all), and the pass routed with no violation in 1,330
s. Extracted, setup read -19.0 ps at SS on 39 endpoints and hold -1.73 ps
at FF on 2.

A second pass (commit f209c21) sized 39 endpoints and estimated +3.27 ps
and +3.17 ps. Its router stopped on ``u_egress.out_data[208]/SE`` and,
with that flop's nets ripped, on ``g_entry[2].word_q[230]/SE`` again. All
three stops were at SE pins of egress flops whose own cells and neighbours
had not changed. Commit 7ad9622 routes every scan enable net again in each
pass (221 nets), and the pass then routed with no violation in 873 s. The
figures after it, as the ECO stage measures them, are listed in the
following table.

==================  ==============  ==============
Figure              func SS         func FF
==================  ==============  ==============
Setup WNS           -26.35 ps       +171.57 ps
Setup TNS           -733.47 ps      0
Failing endpoints   74              0
Hold WNS            +7.38 ps        +0.61 ps
Slew misses         3               7
Clock slew, worst   67.0 ps         63.76 ps
SLVT share          9.38%           9.38%
==================  ==============  ==============

The misses are the same paths as before the ECO: ``u_ingress.commit_dest``
through the lookup and the ingress write multiplexer into
``u_ingress.g_pair[3].data_q``, now through x1 cells with 60 ps and more of
wire on nets that were routed again. Each pass sized them to +3 ps on the
parasitics it kept or estimated, and the routes took back 22 and 30 ps.

A third pass (commit f312316) sized to a 30 ps margin: 111 cells swapped
in place, 50 reshaped, 713 nets routed again with the 230 scan enable
nets, no router stop and no violation in 933 s. It estimated +30.14 ps and
read the figures in the following table once routed and extracted.

==================  ==============  ==============
Figure              func SS         func FF
==================  ==============  ==============
Setup WNS           -10.83 ps       +188.84 ps
Setup TNS           -78.03 ps       0
Failing endpoints   14              0
Hold WNS            +5.47 ps        +3.30 ps
Slew misses         1               34
Clock slew, worst   67.0 ps         63.76 ps
SLVT share          9.51%           9.51%
==================  ==============  ==============

The worst path is again ``u_ingress.commit_dest[3]`` into
``u_ingress.g_pair[3].data_q[44]``, and the routes took back 41 ps of the
estimate. The three passes missed by 19.0, 26.35 and 10.83 ps, so the ECO
stage does not converge on these paths while it routes the scan enable
nets and the cells' neighbours again. The cause to work on is the paths'
structure: ``commit_dest`` fans out to the 32-way lookup and the write
multiplexer through two levels of placement buffers with about 86 ps of
wire each, which the flow's placement leaves and no sizing of x1 cells
recovers. Not tried: timing-driven placement weight on these nets,
a register on the lookup's select, or rerouting only what the router names.

Checks on the final database
----------------------------

``scripts/check_floorplan.tcl`` passes every item after the second pass,
with utilization at 53.39% of the 28,720 um2 core (cells 9,684 um2, macros
5,651 um2), 16 chains of 666 flops and every SE pin on ``scan_en``, and
after the third at 53.40%. ``scripts/vt_share.tcl`` reads 9.4% SLVT after
the second pass (6,747 of 71,936 cells) and 9.5% after the third (6,838 of
71,938).

Sign-off
--------

``signoff run signoff/mtp_port.toml -j 7`` on the database after the
second pass (RTL of commit 5b55594, in the clean clone, outside the
project's lock folder, so lock was not compared) took 31 minutes::

    SIGNOFF FAIL mtp_port (not signed off): 24 passed; failed: slack, clocks, electrical, record

It passed drc, lvs, equiv, rtl, routing, ir, power, macros, corners,
parasitics, constrained, exceptions, sdc, bench (15 runs), gatesim (24
items), coverage and mutants. The failures::

    fail setup/func/SS: -0.026348 ns (at least 0), u_ingress.commit_dest[0]$_SDFFE_PN0P_/QN to u_ingress.g_pair[3].data_q[44]$_DFFE_PP_/D; 74 of 22427 endpoints miss, by 0.7335 ns in all
    fail slew/func/SS: 3 pins over; worst _079587_/A1 0.3317 ns (at most 0.32), hold13301/Y 0.3275 ns (at most 0.32)
    fail slew/func/FF: 7 pins over; worst _086399_/A2 0.3227 ns (at most 0.32), _086403_/A2 0.3226 ns (at most 0.32)
    fail slew/func/TT: 64.281 ps (at most 60), u_replay.stage_word[132]$_DFF_P_/CLK; 5 of 10656 pins over
    fail setup_slack_ns: -0.026348, recorded as 0.003945 (within 0.0188)
    fail wire_length_um: 4.723e+05, recorded as 4.6076e+05 (within 9.22e+03)

The clock slew misses are at the leaves of the egress entry and replay
stage gates, which the ECO widened to BUFx24 and left at 67.0 ps at SS.
The record compares with the figures of run port_n4 and was not renewed,
since the run does not pass.

The same command on the database after the third pass, in the copy of
the clone, took 39 minutes::

    SIGNOFF FAIL mtp_port (not signed off): 24 passed; failed: slack, clocks, electrical, record

    fail setup/func/SS: -0.010828 ns (at least 0), u_ingress.commit_dest[3]$_SDFFE_PN0P_/QN to u_ingress.g_pair[3].data_q[44]$_DFFE_PP_/D; 14 of 22427 endpoints miss, by 0.07803 ns in all
    fail slew/func/SS: 1 pins over; worst _079585_/A1 0.3228 ns (at most 0.32)
    fail slew/func/FF: 34 pins over; worst _086399_/A2 0.3484 ns (at most 0.32), _086380_/A2 0.3484 ns (at most 0.32)
    fail slew/func/TT: 64.281 ps (at most 60), u_replay.stage_word[132]$_DFF_P_/CLK; 5 of 10656 pins over
    fail wire_length_um: 4.7226e+05, recorded as 4.6076e+05 (within 9.22e+03)

Mutants 96.7% (control 95%), coverage 99.84% of lines and 99.34% of
branches, IR drop 0.47%, 0 router and 0 DRC violations, hold +3.3 ps at
FF. ``scripts/sram_slack.tcl`` on its SPEF at SS reads 54.0 ps at the
inputs of ``u_qram2``, the worst SRAM pin (54.9 ps after the second pass).
The third pass traded slack for slew: its sizing left 34 pins over 320 ps
at FF, against 7 after the second pass.
