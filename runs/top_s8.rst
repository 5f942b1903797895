.. ===========================================================================
.. top_s8.rst : top level routed on the views of run port_d32
.. ===========================================================================

==============================================
top_s8: top level through routing and GDS
==============================================

Run top_cts_2 stopped at global routing with the side-edge nets to the
outer partitions about 830 ps short. The synthesized top showed why: the
eight equal copies of the MBIST broadcast, reset and ``test_bist`` edge
registers had been merged into one flop each, and every one of those flops
drove all eight partitions along the whole strip (design review row U6)::

    bist_addr   1 distinct net for 8 partitions   { \bist_addr[15] , \bist_addr[14] , ...
    rst_n       1 distinct net for 8 partitions   top_rst_n
    test_bist   1 distinct net for 8 partitions   bist_mode

Each copy is now its own register in a generate loop, marked keep before
opt_merge (``flow/scripts/keep_top.tcl``). The synthesized top has 2,998
flops instead of 2,886, and every side-edge input of every partition has
its own driver. This run placed and routed that top on the views of the
routed partition of run port_d32 (``mtp_port`` at 32 destinations, before
the narrow RAM channels).

The first placement, which orders the centre pins, diverged once the
registers were split (``GPL-0305`` after 14 minutes), since each register
pulls toward its own partition. It is now fenced into the centre like the
main placement and finishes in 40 s.

Placement read a worst setup slack of +27.1 ps with ideal clocks, against
-54.6 ps after the tree in run top_cts_2. The clock trunk kept the
partitions' pins within 5.1 ps at SS and 4.7 ps at FF. The views of the
routed partition carry an insertion delay of 431 ps at SS and 280 ps at FF,
against 245 and 140 ps from the clock-tree stage views of top_cts_2, and
the ratio of the two corners differs from that of a delay buffer, so the
balance left the top's registers +11.2 ps late at SS and 30.7 ps early at
FF::

    Clock balance: registers against partitions before slow -305.5, fast -204.0 ps
    Clock balance: 17 delay buffers, registers against partitions after slow 11.2, fast -30.7 ps

After the tree and its repair the flow reported WNS -199.8 ps at
``u_port7/in_valid``, TNS -7.16 ns. The failing endpoints were then grouped
in a timing session of its own on the tree-stage database (placement
parasitics, SS). That session estimated the clock wires with the
platform's default resistance, not the M5 value of the flow, so its
figures are only a ranking::

    u_port*/in_valid           8 endpoints   worst -248.5 ps
    u_port*/in_sop             8             -201.8
    u_port*/out_ready          8             -198.8
    u_port*/scan_in[*]        50             -109.9
    u_port*/in_data[*]        48              -90.1
    u_port*/cfg_wdata[*]      59              -73.4
    u_port*/ack_seq[*]        32              -61.3
    u_port*/bist_*            13              -59.9 to -43.9

In port_d32 the stream pins still drive the enables of the ingress clock
gates (review row U2, removed in the RTL of run port_s9). The same top on
the views of port_s9, taken to the clock tree in a build folder of its own
(run top_s9), shows that the gates were not the whole cause::

    port_d32 views   final | ... | -199.791 | ... |  -7157.5 |  173 | u_port7/in_valid
    port_s9 views    final | ... | -103.135 | ... |  -6718.1 |  145 | u_port7/in_valid

The path to ``u_port7/in_valid`` on the port_s9 views carries the 420 ps
fabric budget and 31 ps of port buffer and wire, against the 450 ps that
the partition assumes, into a pin whose view has a setup time of 87.5 ps.
The partition meets its own budget with no margin, and the input delay
counts from a top register's late-derated clock while the capture takes
the partition's pin clock, with no reconvergence credit for the trunk they
share. The same lack of credit gives the hold misses of review row U5.

In the ranking the side-edge pins (cfg, ack, bist) miss by about 44 to
73 ps, the remainder of review row U1, and ``scan_in`` misses only against
the flow's 188 ps test budget at the functional period.

Global routing with 5% of M6 reserved needed all 30 extra rounds and ended
with 18 overflowing gcells, all on M6, at two spots over ``u_port3`` and
``u_port4``::

    M6             2318271        549674           23.71%             1 /  0 / 18
    [ERROR GRT-0116] Global routing finished with congestion.

The failed database holds its guides flagged as congested, which the
detailed router refuses. Global routing was run again with M6 unreserved
and with the remaining overflow left to the detailed router
(``-allow_congestion``), and without the global-route repair, which in run
top_cts_2 had made no progress in 850 rounds.

With M6 unreserved the global route ended without overflow after 2,268 s.
The detailed router needed 2 h 53 min at 6 threads, 8,377 violations after
its first round and none at the end, with 623,943 um of wire. The GDS merge
first stopped because the top did not allow the kit's SRAM cells inside the
partition GDS to be empty (``fakeregfile_128x64`` has no layout); with
``GDS_ALLOW_EMPTY = fake.*`` as in the partition the assembled GDS was
written (153.8 MB).

The flow's own extraction of the routed top reads, with each corner in a
session of its own::

    slow   setup WNS -508.1 ps   TNS -241082.5 ps   hold worst -81.7 ps   input ports left out 11.6 ps
    fast   setup WNS -246.4 ps   TNS  -56730.3 ps   hold worst -50.7 ps   input ports left out  5.1 ps

with 1,469 setup and 246 hold endpoints failing and 1,090 slew misses at
SS. The worst path runs from ``scan_in[125]`` to ``u_port7`` against the
flow's 188 ps test budget, and the worst functional ones from the
management decoder's ``cfg_addr`` registers to ``u_port0`` (-323.5 ps).
Both are side-edge nets across the strip that the skipped global-route
repair would have buffered, and the slew misses lie on the same nets. The
top's registers ended 7.3 ps late at SS and 31.0 ps early at FF against
the partitions.

A partial sign-off run (``--only lock,placement,size,structure,grid,routing``)
passed lock, placement, size and grid, and found two faults of the flow::

    ERROR structure  Cannot add cell `\clock_registers_leaf_1' because a signal with the same name was already created
    FAIL  routing    8 shorts: VDD to the obstruction of u_port0 on M2 at 112.365 2.164 um, ...

The clock trunk script names a buffer and a net alike, and the south
band's M2 rails run into the bottom of each partition abstract. The other
checks of the top were not run.
