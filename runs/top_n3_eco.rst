.. ===========================================================================
.. top_n3_eco.rst : first top ECO on the routed database of top_n3
.. ===========================================================================

=====================================================
top_n3_eco: first top ECO on the routed top_n3
=====================================================

Run top_n3 was signed off with setup -8.4 ps at SS on three stream
endpoints into ``u_port3``, hold -3.2 ps at FF on two into ``u_port5``, 63
pins over the 320 ps slew limit at SS and the drop check failed. This run
applies the top's ECO stage (``flow/scripts/eco_top.tcl``, commit 0aef477)
to the routed database of run top_n3, with 12 threads, and signs off the
result with the partition of run port_n4. The flow commands were those of
``make top-eco`` with the work folder outside ``build/``, since ``make`` now
rebuilds the top on the partition of run port_n4 (run top_n5).

Cause and fix
-------------

The setup misses ran through three port hold buffers in the north band,
the last a ``BUFx2`` driving 14.9 fF of wire to the input buffer::

    1   16.5   61.7   32.8 1256.0 ^ fab_data[910] (in)
    1    0.6   12.0   31.1 1287.0 ^ port_hold_21032/Y (BUFx2_ASAP7_75t_L)
    1    0.7    9.4   19.8 1306.9 ^ port_hold_20642/Y (BUFx2_ASAP7_75t_L)
    1   14.9   98.4   53.7 1360.6 ^ port_hold_19610/Y (BUFx2_ASAP7_75t_L)
    1    1.0   16.8   56.8 1417.4 ^ input10218/Y (BUFx4_ASAP7_75t_L)
                            -8.4   slack (VIOLATED)

The ECO repairs setup by threshold voltage and size only, and hold with a
3 ps margin, on the extracted parasitics of the routed database.

The worst slew pins were the inputs of channel repeaters whose spans ran
186 um on M2 in the south band (``channel_repeater_net_13844``: M2 186.3
um, M3 1.3 um, 40 fF, 512 ps at SS). ``buffers_top.tcl`` places a chain's
repeaters at the height of its farthest load, here a ``scan_out`` port on
the die's south edge. The ECO moves each chain with a slew miss into the
channel rows above the band, 2.16 um apart, and sizes up the drivers of
the other pins over the limit.

Results
-------

The ECO session edited 116 cells (5 swapped in place, 101 moved or
reshaped, 10 new hold buffers), routed 169 nets again and ended with 0
router violations after 62 minutes of detailed routing. The figures are
given in the following table (sign-off of run top_n3, the ECO stage's own
timing of each corner and mode in a session of its own on the ECO's
extraction, and the sign-off of this run).

======================================  ==================  ==================  ==================
Figure                                  top_n3 sign-off     ECO stage           top_n3_eco sign-off
======================================  ==================  ==================  ==================
Setup, func and mbist at SS             -8.4 ps, 3          +6.0 ps             met (row removed)
Hold at FF                              -3.2 ps, 2          +1.54 ps            met
Setup, shift at SS                      met                 +877.8 ps           met
Slew misses at SS, TT, FF               63, 57, 118         35, n/r, 98         35, 33, 98
Worst slew                              512 ps              408 ps              408 ps
Router violations, DRC                  0, 0                0                   0, 0 (521 windows)
======================================  ==================  ==================  ==================

Slack passes in every mode and corner, and sign-off asked for the pending
row of the top's slack to be removed::

    FAIL  slack        45 of 46 items passed, 366 s
            fail pending/*: nothing fails under the pending row mtp_top:slack: remove the row

With the row removed, ``signoff run --only slack`` on the same data
passes::

    PASS  slack        45 of 45 items passed, 154 s
    figures: period_ns=0.941 setup_slack_ns=0.006 hold_slack_ns=0.001543

The whole run's verdict was::

    SIGNOFF FAIL mtp_top (not signed off): 25 passed; failed: slack; open: ir, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check was not applicable because the run was made in a second
checkout of the same commit, beside the main one, whose parent folder holds
no lock. DRC took 8,487 s at 6 threads.

The project's scripts on the same data gave: scan shift through all 136
chains passes; the MBIST netlist run passes (no fault, all 128 stuck, and
``u_port5 u_ring2`` alone, in 10,516 cycles); SLVT is 24.0% of the top's
cells; ``ir_spread.tcl`` reads 0.77% on VDD and 0.74% on VSS (2.80% and
2.79% with the pins whole); flat timing meets setup in every mode (func
+3.9 ps at SS, +216.1 ps at FF) and misses hold by 11.9 ps at SS and 10.2
ps at FF from ``mac_ready[5]`` into ``u_port5/u_egress.taken_q``, where the
east partitions' clock arrives 74 ps after the west ones' on the hold path.

What stays open
---------------

Of the 35 slew misses at SS, the worst are chains that were moved 4 to 37
um above the band and still routed their spans down into it, on M4
(``channel_repeater_net_13686``: M4 175.8 um, 408 ps) or M2
(``channel_repeater_net_13919``: M2 186.9 um). The global route's
adjustment that closes M2 and M4 in the bands over the partitions does not
keep them out. Five more are spans to ``scan_out`` port buffers, and the
rest are the scan enable pins of the acknowledge queues (337 ps at SS)
behind one ``BUFx24`` with 72 loads, which the stock repair left as they
were. At FF another 63 pins of the same scan enable and test nets are over.

The ECO stage was changed after this run (commit 6128cf9): chains with a
miss at a repeater or at their last load start 40 um from the band, where
a detour into it costs 80 um of wire, and the widest buffers with more
than 16 loads are split. A dry run of the changed stage on this database,
stopped before detailed routing, puts every such span on M6 in the
router's guides and splits 7 scan enable buffers.
