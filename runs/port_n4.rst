.. ===========================================================================
.. port_n4.rst : partition ECO for clock slew and area
.. ===========================================================================

==============================================
port_n4: partition ECO for clock slew and area
==============================================

This run repeated only the ECO stage of the partition, on the routed base
database of run port_n3 (RTL of commit 1b6eafc), with the two edits of
``eco_port.tcl`` in commit 51c68c7. Run port_n3 had left one clock pin over
the slew limit and the cells at 53.84% of the core.

Cause
-----

After the ECO of run port_n3 the flow's measurement at SS read 76.8 ps at
``u_ingress.skid_data_q[247]``, on leaf ``clkbuf_leaf_411_clk_regs``. The
leaf was already the largest buffer the tree uses (``BUFx24``) and drove 12
registers within 6 um and both clock pins of ``u_queue.u_qram7``. The tree
builder had clustered the SRAM clock pins with the registers beside them,
and 15 other leaves did the same. An SRAM clock pin loads a leaf like
several registers, so once these leaves were routed again their registers
went over the limit.

Of the 9,812 um2 of cells, 582 um2 were hold buffers (7,985 of them, nearly
all ``BUFx2``), placed by the hold repair after the tree at the SRAM inputs.
The next column of width would break the area goal, so the cells had to
shrink.

Fix
---

The ECO now gives every leaf that drives an SRAM clock pin and registers a
second buffer of the same size on the same input net, placed at the centre
of the registers, which move to it. The macro keeps the old leaf. Every hold
buffer whose worst path keeps at least 60 ps of setup slack becomes
``HB1xp67`` of the same threshold voltage, which is 20% narrower and slower.
A swapped cell on a path that falls under 45 ps goes back (none did). The
ECO log shows both edits::

    ECO   135 s  clock leaf clkbuf_leaf_411_clk_regs keeps 2 macro pins, 12 registers move to clkbuf_split_8
    ECO   166 s  7979 hold buffers became HB1xp67, 0 restored
    ECO  1615 s  detailed route: 0 violations in 1351 s, 117 untouched nets rewired

The ECO ran at 6 threads. Its detailed route rerouted 13,854 nets.

Results
-------

The figures before and after are given in the following table (flow
measurement after the ECO, and the project's floorplan check on the final
database).

=====================================  ==============  ==============
Figure                                 port_n3         port_n4
=====================================  ==============  ==============
Setup WNS, func, SS                    +3.9 ps         +3.9 ps
Hold, func, FF                         +3.0 ps         +4.5 ps
Clock pin slew, worst at SS            76.8 ps         58.3 ps
Clock pins over 60 ps at SS            9               0
Port register skew, SS                 24.3 ps         24.4 ps
Cell area                              9,812 um2       9,703 um2
Utilization (cells and macros)         53.84%          53.46%
SLVT share                             10.6%           10.6%
Worst SRAM input slack                 112.1 ps        43.8 ps
=====================================  ==============  ==============

The worst SRAM input is now at ``u_queue.u_qram1`` with 43.8 ps, against
the 40 ps that the specification asks for, because hold cells on those
paths became slower. The swap threshold of 60 ps was judged on the ECO's
own estimate before rerouting, and the extracted figure is lower.

Sign-off
--------

The first ``signoff run signoff/mtp_port.toml -j 5 --record`` on this run
passed 27 checks and failed clocks only on the pending row that the run
made stale::

    fail pending/*: nothing fails under the pending row mtp_port:clocks: remove the row

With the rows ``mtp_port:clocks`` and ``floorplan/utilization`` removed,
the second run (60 minutes, bench of commit 485250e) gave::

    PASS  clocks       15 of 15 items passed, 2575 s
    PASS  slack        54 of 54 items passed, 1016 s
    PASS  drc          3 of 3 items passed, 3239 s
    SIGNOFF PASS mtp_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``: setup slack +3.9 ps at SS, hold
+4.5 ps at FF, 64,371 cells synthesized, 9,702.6 um2 of cells, 112.1 mW.
The mutant check left three survivors, ``mtp_framer.sv:295``,
``mtp_scheduler.sv:309`` and ``mtp_replay.sv:359``.

The own scripts on the sign-off layout: ``scripts/check_floorplan.tcl``
passes every item with utilization at 53.46%, ``scripts/sram_slack.tcl``
passes every macro with the worst input at 43.8 ps (``u_qram1``), and
``scripts/vt_share.tcl`` counts 7,632 SLVT cells of 72,280 (10.6%)::

    u_queue.u_qram1.u_macro                  fakeregfile_128x64         43.8      235.3   PASS
    SLVT           7632 cells  10.6% of 72280, limit 35%   PASS

Run top_n3 was built on the views of port_n3 up to global routing, and
run top_n4 reads the views of this run from its floorplan on.
