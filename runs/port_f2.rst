.. ===========================================================================
.. port_f2.rst : partition ECO stage rebuilt on the routed port_f1
.. ===========================================================================

=====================================================
port_f2: partition ECO stage on the routed port_f1
=====================================================

Run port_f2 keeps the routed base of run port_f1 (RTL of commit 5b55594;
the stage digests up to ``port-final`` are unchanged) and builds the
partition's ECO stage again with ``make port-eco`` at 8 threads in the
main build folder. The ECO scripts changed during the run, as described
below. The passes that the figures come from ran with the scripts of
commit 7f423b1 (first pass), 45d625c (second pass) and e5d0c0c (third
pass). The two later commits only guard against a stop that the first
pass did not meet, so the first pass is the one that the final scripts
make.

Cause
-----

Run port_f1 left three misses: setup on the paths from
``u_ingress.commit_dest`` into the ingress write multiplexer, clock slew at
two clock gate leaves, and slew at FF on the loads of one BUFx24. The
passes of port_f1 sized the setup paths to a margin and the routes took
back 22 to 41 ps. Reading the sessions and the routed paths gave four
causes:

* A net whose cell an edit resizes loses its extracted parasitics in the
  session and reads as a bare pin load, so each sizing round saw wire
  delay vanish on the nets that it touched. The worst routed path of the
  first attempt below had 87 to 107 ps of wire at three stages whose
  drivers had been resized.
* The register at the head of the paths is the flow's SDFHx1, driving 12 to
  17 fF at 125 to 154 ps, and the flow keeps scan cells out of repair.
* The multiplexer selects are driven by placement buffers with 40 to 86
  loads, the last of them 85 to 120 ps of wire away at SS.
* The two clock leaves were already BUFx24, and their six and eight sinks
  spread over 40 to 50 um, so sizing could not help. The slew at FF came
  from a BUFx24 30 um from its 86 loads.

Also, the hold cell swap of the stage read setup slack in ps as if it were
in seconds, so it swapped every hold buffer with positive slack.

Changes and attempts
--------------------

Each attempt was judged by the first pass's estimate against its routed
and extracted figure, as the stage's own timing reports them.

==========================================================  ================  ==============
Attempt (commit)                                            Estimated setup   Routed setup
==========================================================  ================  ==============
Splits of fanout buffers and clock leaves (67fac55)         +30.20 ps         -75.56 ps
Changed nets estimated from placement, registers widened    +32.26 ps         -54.67 ps
(23563c7)
Extracted parasitics read again after each sizing round,    +9.07 ps          -58.54 ps
every register on a miss widened (7f423b1)
==========================================================  ================  ==============

A move of late-launching registers to an earlier leaf (d24d955) found no
candidate: the worst paths' launch and capture clocks differ by the
derates alone (commit_dest 335.1 ps against 341.9 ps at its capture
register, latest arrivals). It was taken out.

The first pass always reroutes about 13,500 nets, because the hold cell
swap reshapes 7,547 buffers, and the routed figure of each attempt fell
55 to 106 ps below its estimate. The last attempt estimated most
honestly, and its second pass, which changed 463 nets, came within 8 ps
of its estimate.

The stage now does, in order: port buffers to their pins (as before),
clock leaves sized and, at BUFx24, split along the longer side of their
sinks' box, hold buffers to HB1xp67 where setup slack allows (read in
ps), every buffer on a failing path with more than 25 loads split in
two, every register on a failing path widened to SDFHx4, drivers of
pins over 90% of the slew limit widened or moved to their loads, then
repair with the extracted parasitics read again after each sizing round.
Neighbours of changed cells keep their wires, while every scan enable
net is routed again.

Results
-------

The stage's measuring sessions, each mode and corner alone on the
extracted parasitics, gave the figures in the following table.

==================  ==============  ==============  ==============  ==============
Figure              base, SS/FF     pass 1          pass 2          pass 3
==================  ==============  ==============  ==============  ==============
Setup WNS, SS       -77.39 ps       -58.54 ps       +20.91 ps       +28.89 ps
Failing endpoints   355             99              0               0
Hold WNS, FF        -0.44 ps        -1.78 ps        -0.46 ps        -0.58 ps
Slew misses, SS     74              2               2               1
Clock slew, SS      n/r             n/r             54.90 ps        54.90 ps
==================  ==============  ==============  ==============  ==============

The hold miss after the second pass is the scan path from
``u_queue.word_data[130]`` into ``u_regs.table_low_wr_data[20]/SI`` (-0.46
ps at FF), whose capture clock arrives 26.7 ps after its launch. The third
pass was added to the stage for it and the two slew pins at SS.

The third pass changed 267 nets and read the figures above. Its repair
session, with both corners on the flow's SPEF, had read hold +3.31 ps at
the scan path, which the measuring session at FF alone reads -0.58 ps.

Sign-off
--------

``signoff run signoff/mtp_port.toml -j 10 --record`` on the database after
the third pass (commit e5d0c0c, main build folder, lock compared) took 26
minutes::

    SIGNOFF FAIL mtp_port (not signed off): 25 passed; failed: clocks, record; open: slack, electrical

    fail hold/func/FF: -0.000576 ns (at least 0), u_queue.word_data[130]$_DFF_P_/QN to u_regs.table_low_wr_data[20]$_DFFE_PP_/SI; 1 of 22427 endpoints miss
    fail slew/func/SS: 1 pins over; worst _079581_/A1 0.3221 ns (at most 0.32)
    fail pending/*: nothing fails under the pending row mtp_port:clocks: remove the row
    fail pending/*: nothing fails under the pending row mtp_port:record: remove the row

Setup is met at +28.9 ps in every mode at SS, and clock slew (the clocks
check) and the record pass. The two failures are pending rows that no
longer fail, which this commit removes, so the verdict on this database
with the current rows is SIGNOFF OPEN on slack (hold -0.58 ps) and
electrical (one pin at 322.1 ps). It passed drc, lvs, equiv, rtl,
routing, ir (0.53% in the flow's report), power (112.2 mW), macros,
corners, parasitics, constrained, exceptions, sdc, crossings, bench (15
runs), gatesim (24 items), coverage and mutants (96.7%). The figures were
recorded in ``runs/signoff.csv`` (wire length 473,199 um).

Own scripts on the final database: ``scripts/check_floorplan.tcl`` passes
every item (utilization 53.41% of 28,720 um2, 16 chains of 666 flops, every
SE pin on ``scan_en``), ``scripts/vt_share.tcl`` reads 9.4% SLVT (6,734 of
71,956 cells), and ``scripts/sram_slack.tcl`` on the sign-off SPEF at SS
reads 73.4 ps at the worst SRAM pin (``u_qram0``).

What stays open
---------------

The hold miss needs a hold repair judged at FF alone, as sign-off judges
it, and the slew pin a driver sized after the last sizing round. Neither
was run.
