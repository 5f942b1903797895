.. ===========================================================================
.. port_n3.rst : partition of the revised plan to GDS
.. ===========================================================================

=============================================
port_n3: partition of the revised plan to GDS
=============================================

This run built the partition of commit 1b6eafc from synthesis to its ECO
stage: the input capture register and second skid entry, the scheduler
whose age pointer moves only when an age close issues, the 530 and 490 ps
stream budgets and the 177.984 x 162.000 um outline. It follows run
port_n2, which was stopped in detailed routing for the scheduler change.

The flow's own reports give the following figures (setup at SS, hold at FF,
placement, global-route or extracted parasitics as the stage has them).

==================================  ==============  ==============  ==============
Stage                               port_s9         port_n2         port_n3
==================================  ==============  ==============  ==============
Setup WNS after the tree            -6.4 ps         +0.1 ps         -0.4 ps
Hold after the tree                 +7.2 ps         +7.6 ps         +7.7 ps
Setup WNS at global route           -27.4 ps        -5.0 ps         -16.7 ps
Hold at global route                +9.6 ps         +9.9 ps         +9.6 ps
Setup WNS, routed and extracted     -46.2 ps        n/r             -20.6 ps
Hold, routed and extracted          -5.1 ps         n/r             -5.8 ps
Setup WNS after the ECO stage       -10.8 ps        n/r             +3.9 ps
Hold after the ECO stage            +1.2 ps         n/r             +5.9 ps
==================================  ==============  ==============  ==============

Global routing ended without overflow (581,381 um of wire), and detailed
routing took 40 minutes at 8 threads with no violation left. The ECO stage
(``eco_port.tcl``) sized 45 setup endpoints and added 6 hold buffers, and
its detailed route ended with no violation. After it the func mode at SS
has no slew miss, but the clock tree reads 76.8 ps of slew at SS on its
worst pin, and 9 pins are over 60 ps (limit judged by sign-off at TT).

The project's floorplan check passes every item on the final database but
utilization, which is 53.84% of the 28,720 um2 core against 53% within 0.5.
The cells grow from 8,819 um2 at global placement to 9,812 um2 routed, most
of it in 7,625 hold buffers after the tree, at the SRAM inputs. The width
cannot grow by one more column within the area goal of 28,850 um2, so the
next attempt must take area out of the hold repair.

Sign-off
--------

``signoff run signoff/mtp_port.toml -j 5 --record`` on this run (the RTL of
commit 1b6eafc) took 57 minutes and passed 25 checks, among them drc, lvs,
ir, routing, equiv, rtl, gatesim, bench, coverage and mutants. Slack and
electrical passed every item of their own. They were reported failed only
because the pending rows of run port_eco still stood, which the command
asks to remove::

    fail pending/*: nothing fails under the pending row mtp_port:slack: remove the row

The rows are removed. Clocks stays open on one pin::

    fail slew/func/TT: 67.858 ps (at most 60), u_ingress.skid_data_q[247]$_DFFE_PP_/CLK; 1 of 10656 pins over

The ECO stage upsizes a leaf whose sinks exceed 60 ps at SS, up to
``BUFx24``, and this leaf of the second skid entry was already at that size
or changed by the ECO's routing. It needs a leaf split or a smaller cluster
in the tree builder.

The command's figures are given in the following table.

=====================================  ==============
Figure                                 Value
=====================================  ==============
Setup slack, func, SS                  +3.9 ps
Setup slack, func, TT and FF           +115.6 ps, +176.2 ps
Hold slack, FF                         +3.0 ps
Clock slew, worst pin at TT            67.9 ps
Port skew                              24.3 ps
Static IR drop                         0.47%
Die area                               28,833 um2
Cells synthesized                      64,371
Mutants caught (control logic)         93.3% (90%)
Lines and branches covered             99.84%, 99.33%
DRC and router violations              0, 0
=====================================  ==============

The own scripts on the sign-off layout and SPEF: ``scripts/sram_slack.tcl``
passes every macro, the worst input at 112.1 ps (``u_qram6``) and the worst
output at 130.0 ps (``u_qram3``), against 40 ps; ``scripts/vt_share.tcl``
counts 7,624 SLVT cells of 72,207 (10.6%, limit 35%)::

    u_queue.u_qram6.u_macro                  fakeregfile_128x64        112.1      168.0   PASS
    SLVT           7624 cells  10.6% of 72207, limit 35%   PASS

The scan shift and MBIST netlist simulations and flat timing were not run
on this run, since the top of the same RTL is not routed yet.
