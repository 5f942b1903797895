.. ===========================================================================
.. runs.rst : table of implementation runs
.. ===========================================================================

====================
Pisolite-MTP runs
====================

Each run that decided something is listed below, with its record. Slack is
at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 28 ps setup
uncertainty, from placement parasitics (clocks ideal before the tree and
propagated after it) or from global-route parasitics where the stage is
global route, so every figure is an estimate until the layout is routed
and extracted. Hold is at the fast corner (FF). Overflow is the number of
overflowing gcells at the end of global routing.

The runs are listed in the following table.

=====================  ========  =================  ==========  ============  ======  ========  =====  ===========================
Run                    Level     Stage reached      WNS (ps)    TNS (ns)      Hold    Overflow  DRC    Cell area (um2)
=====================  ========  =================  ==========  ============  ======  ========  =====  ===========================
port_place_1           mtp_port  detailed place     -186        -278          n/r     n/r       n/r    9,741 (75% of the core)
port_place_2           mtp_port  detailed place     -160        -344          n/r     n/r       n/r    n/r
port_place_3           mtp_port  place and repair   -43.2       -12.9         n/r     n/r       n/r    9,720 (75.4% of the core)
port_place_4           mtp_port  place and repair   -38.9       -39.1         n/r     n/r       n/r    9,940 (49.6% of the core)
top_place_1            mtp_top   detailed place     +27.6       0             n/r     n/r       n/r    centre 47.9%
destinations_32        mtp_port  synthesis, bench   n/r         n/r           n/r     n/r       n/r    12,976 incl. macros
port_cts_1             mtp_port  clock tree         -63.4       -54.0         +7.8    n/r       n/r    11,117 (53.4% of the core)
port_grt_1             mtp_port  global route       n/r         n/r           n/r     69-135    n/r    n/r (stopped)
top_cts_1              mtp_top   clock tree, fails  -122.2      -78.2         -40.1   n/r       n/r    n/r
port_grt_2             mtp_port  global route       n/r         n/r           n/r     135       n/r    n/r (stopped)
port_d32 (place)       mtp_port  place and repair   +2.4        0             n/r     n/r       n/r    14,045 incl. macros (45%)
port_d32 (tree)        mtp_port  clock tree         -42.2       -0.08         +7.2    n/r       n/r    14,398 incl. macros (46%)
port_d32 (route)       mtp_port  global route       -100.7      -17.1         -32.8   0         n/r    15,138 incl. macros (48%)
port_d32 (final)       mtp_port  GDS, extracted     -146.6      -37.9         -22.5   0         4      15,351 incl. macros (49%)
top_cts_2              mtp_top   clock tree         -54.6       -1.7          +10.0   n/r       n/r    n/r
top_cts_2 (route)      mtp_top   global route       -829.7      -181.6        n/r     0         n/r    n/r (stopped)
port_s8 (tree)         mtp_port  clock tree         -55.7       -0.17         +1.7    n/r       n/r    14,548 incl. macros (46%)
port_s8 (route)        mtp_port  global route       -34.7       -1.25         +9.6    0         n/r    15,095 incl. macros (48%)
port_s9 (tree)         mtp_port  clock tree         -6.4        -0.10         +7.2    n/r       n/r    14,638 incl. macros (47%)
port_s9 (route)        mtp_port  global route       -27.4       -2.66         +9.6    0         n/r    15,121 incl. macros (48%)
port_s9 (final)        mtp_port  GDS, extracted     -46.2       -2.87         -5.1    0         0      15,180 incl. macros (48%)
port_eco (final)       mtp_port  ECO, sign-off      -10.8       -0.10         +1.2    0         0      15,060 incl. macros (48%)
top_s8 (place)         mtp_top   place and repair   +27.1       0             n/r     n/r       n/r    centre 48.4%
top_s8 (tree)          mtp_top   clock tree         -199.8      -7.16         +10.0   n/r       n/r    n/r
top_s8 (route)         mtp_top   global route       n/r         n/r           n/r     18        n/r    n/r (failed)
top_s8 (route 2)       mtp_top   global route       n/r         n/r           n/r     0         n/r    n/r
top_s8 (final)         mtp_top   GDS, extracted     -508.1      -241.1        -81.7   0         0      256,064 incl. partitions (94%)
top_s9 (tree)          mtp_top   clock tree         -104.5      -6.88         +9.0    n/r       n/r    n/r (views of port_s9)
top_s10 (tree)         mtp_top   clock tree         -104.0      -7.01         +9.9    n/r       n/r    n/r (views of port_s9)
top_s10 (route)        mtp_top   global route       -526.6      -460.6        -123.7  0         n/r    n/r (flow SDC, scan at 188 ps)
top_s10 (final)        mtp_top   GDS, sign-off      -303.8      -37.2         -73.8   0         0      256,132 incl. partitions (94%)
top_edge_1 (tree)      mtp_top   clock tree         n/r         n/r           n/r     n/r       n/r    n/r (stopped, register skew)
top_s10 (sign-off)     mtp_top   sign-off           -303.6      -35.9         -73.8   0         0      256,132 incl. partitions (port_eco)
top_s11 (tree)         mtp_top   clock tree         -72.5       -3.58         +10.0   n/r       n/r    n/r (side-edge registers moved)
top_s11 (route)        mtp_top   global route       -434.0      -27.5         n/r     0         n/r    n/r (func SDC)
top_s12 (tree)         mtp_top   clock tree         -91.2       -4.02         +10.0   n/r       n/r    n/r
top_s12 (route)        mtp_top   global route       -580.8      -32.1         n/r     0         n/r    n/r (func SDC)
top_s13 (route)        mtp_top   global route       -756.9      -38.8         n/r     0         n/r    n/r (func SDC, balance in rounds)
top_s14 (route)        mtp_top   global route       -513.7      -41.9         n/r     0         n/r    n/r (func SDC, scan by group)
top_s15 (route)        mtp_top   global route       -415.0      -20.0         n/r     0         n/r    n/r (func SDC, repeaters take far loads)
port_n2 (tree)         mtp_port  clock tree         +0.1        0             +7.6    n/r       n/r    15,000 incl. macros (52%)
port_n2 (route)        mtp_port  global route       -5.0        n/r           +9.9    0         n/r    15,530 incl. macros (54% with taps)
top_t1 (place)         mtp_top   place and repair   -25.4       -0.12         n/r     n/r       n/r    centre 42% (func SDC)
top_t1 (tree)          mtp_top   clock tree         0.0         0             +7.7    n/r       n/r    n/r (flow SDC, views of port_n2)
top_t1 (route)         mtp_top   global route       -63.1       -2.04         +10.0   0         n/r    n/r (func SDC, relay stage)
port_n3 (route)        mtp_port  global route       -16.7       n/r           +9.6    0         n/r    15,560 incl. macros (54% with taps)
port_n3 (final)        mtp_port  GDS, extracted     -20.6       -0.32         -5.8    0         0      n/r
port_n3 (sign-off)     mtp_port  ECO, sign-off      +3.9        0             +3.0    0         0      15,463 incl. macros (53.84%)
top_n1 (tree)          mtp_top   clock tree         0.0         0             +10.0   n/r       n/r    n/r (flow SDC, views of port_n3 tree)
top_n1 (route)         mtp_top   global route       -71.4       -2.87         +10.0   0         n/r    n/r (func SDC)
top_n1 (final)         mtp_top   GDS, extracted     -296.7      -5.05         -85.8   0         0      n/r (flow SDC, final views: registers 137 ps early)
port_n4 (sign-off)     mtp_port  ECO, sign-off      +3.9        0             +4.5    0         0      15,354 incl. macros (53.46%)
top_n2 (route)         mtp_top   global route       -134.3      -2.55         -3.5    0         n/r    n/r (flow SDC, probe, bands closed)
top_n3 (route)         mtp_top   global route       -12.0       -0.03         n/r     0         n/r    n/r (func SDC, registered streams)
top_n3 (sign-off)      mtp_top   sign-off           -8.4        -0.02         -3.2    0         0      n/r (partition of port_n4)
top_n4 (route)         mtp_top   global route       n/r         n/r           n/r     6-18      n/r    n/r (failed, GRT-0116)
top_n3_eco (sign-off)  mtp_top   ECO, sign-off      +6.0        0             +1.5    0         0      n/r (ECO on top_n3, partition of port_n4)
top_n5 (route)         mtp_top   global route       n/r         n/r           n/r     4         n/r    n/r (failed, GRT-0116, views of port_n4)
top_n6 (route)         mtp_top   global route       -30.0       -0.09         n/r     0         n/r    n/r (func SDC, M6 straps at 10.944 um)
top_n6 (detailed)      mtp_top   detailed route     n/r         n/r           n/r     0         0      n/r (router violations; 557,137 um of wire)
top_n6 (final)         mtp_top   GDS, extracted     -48.7       -0.05         -4.9    0         0      n/r (flow SDC, scan at the core clock)
top_n6 (signed modes)  mtp_top   GDS, extracted     -2.17       -0.003        -4.76   0         0      n/r (each mode and corner alone, as sign-off times)
top_n6_eco             mtp_top   ECO, extracted     +12.88      0             +3.11   0         0      n/r (ECO of commit 2309809, 12 slew misses at SS)
port_c1 (sign-off)     mtp_port  ECO, sign-off      +3.8        0             +4.5    0         0      15,354 incl. macros (clean make signoff)
top_c1 (tree)          mtp_top   clock tree         0.0         0             +10.0   n/r       n/r    n/r (flow SDC, derated views)
top_c1 (route)         mtp_top   global route       -335.8      -2.61         -152.5  0         n/r    n/r (stopped: trunk routes late, 4,100 port hold buffers)
top_c2 (tree)          mtp_top   clock tree         0.0         0             +10.0   n/r       n/r    n/r (flow SDC, 285 kit hold cells at the ports)
top_c2 (route)         mtp_top   global route       -164.9      -1.12         +0.6    0         n/r    n/r (flow SDC, scan_in at the core clock; tree balanced on the routes)
top_c2 (final)         mtp_top   GDS, extracted     -136.8      -0.54         -21.2   0         0      n/r (flow SDC, each corner alone, scan_in at the core clock)
top_c2_eco             mtp_top   ECO, extracted     -676.6      -1.44         -22.3   0         0      n/r (ECO of commit 5b6379f; moved repeater chains routed with detours)
port_f1 (route)        mtp_port  global route       -23.7       -1.45         +10.0   0         n/r    15,528 incl. macros (54% with taps)
port_f1 (final)        mtp_port  GDS, extracted     -77.4       -5.59         -0.4    0         0      n/r
port_f1 (ECO pass 1)   mtp_port  ECO, extracted     -19.0       -0.25         -1.73   0         0      n/r (nets beside changed cells routed again)
port_f1 (ECO pass 2)   mtp_port  ECO, extracted     -26.35      -0.73         +0.61   0         0      15,335 incl. macros (53.39%)
port_f1 (ECO pass 3)   mtp_port  ECO, extracted     -10.83      -0.08         +3.30   0         0      15,336 incl. macros (53.40%, 30 ps margin)
port_f2 (ECO pass 1)   mtp_port  ECO, extracted     -58.54      -2.90         -1.78   0         0      n/r (estimate +9.07 ps; 13,451 nets routed again)
port_f2 (ECO pass 2)   mtp_port  ECO, extracted     +20.91      0             -0.46   0         0      n/r (463 nets routed again)
port_f2 (ECO pass 3)   mtp_port  ECO, extracted     +28.89      0             -0.58   0         0      15,340 incl. macros (53.41%)
top_f1 (tree)          mtp_top   clock tree         -2.9        -0.003        +9.6    n/r       n/r    n/r (flow SDC)
top_f1 (route)         mtp_top   global route       -174.6      -1.08         +6.2    0         n/r    n/r (flow SDC, scan_in at the core clock)
top_f1 (final)         mtp_top   GDS, extracted     -6.51       -0.009        -15.84  0         0      n/r (each mode and corner alone, final partition views; 1,850 slew pins at SS)
port_f3 (route)        mtp_port  global route       -31.26      -0.41         +10.0   0         n/r    n/r
port_f3 (final)        mtp_port  GDS, extracted     -31.72      -1.52         -1.92   0         0      n/r
port_f3 (ECO pass 1)   mtp_port  ECO, extracted     -10.94      -0.11         -0.89   0         0      n/r (13,654 nets routed again)
port_f3 (ECO pass 2)   mtp_port  ECO, extracted     +31.60      0             -0.98   0         0      n/r (329 nets routed again)
port_f3 (ECO pass 3)   mtp_port  ECO, extracted     +31.58      0             +1.03   0         0      15,372 incl. macros (53.52%)
top_f2 (final)         mtp_top   GDS, extracted     +10.09      0             -33.10  0         0      n/r (ECO repair session on the final partition views; 1,799 slew pins)
top_f2 (ECO)           mtp_top   ECO, extracted     -98.27      -0.111        -29.54  0         0      n/r (each mode and corner alone, final partition views; 72 slew pins at SS)
port_g1 (route)        mtp_port  global route       -95.96      -38.83        n/r     0         n/r    n/r
port_g1 (final)        mtp_port  GDS, extracted     -17.88      -0.34         +0.06   0         0      n/r
port_g1 (ECO pass 1)   mtp_port  ECO, extracted     +7.20       0             +4.56   0         0      n/r (14,370 nets routed again)
port_g1 (ECO pass 2)   mtp_port  ECO, extracted     +23.40      0             +4.70   0         0      n/r (946 nets routed again)
port_g1 (ECO pass 3)   mtp_port  ECO, extracted     +13.53      0             +4.63   0         0      15,444 incl. macros (53.78%)
port_h1 (final)        mtp_port  GDS, extracted     -17.88      -0.34         +0.06   0         0      n/r (repeats port_g1)
port_h1 (ECO pass 1)   mtp_port  ECO, extracted     +26.63      0             +3.35   0         0      n/r (20,429 nets routed again)
port_h1 (ECO pass 2)   mtp_port  ECO, extracted     +27.17      0             +3.33   0         0      n/r (747 nets routed again)
port_h1 (ECO pass 3)   mtp_port  ECO, extracted     +27.85      0             +3.92   0         0      n/r (364 nets; measured alone, 1 slew pin at SS)
port_h1 (ECO pass 4)   mtp_port  ECO, extracted     +27.72      0             +3.81   0         0      15,338 incl. macros (53.41%)
top_h1 (route)         mtp_top   global route       -132.5      n/r           -7.6    0         n/r    n/r (flow SDC, scan_in at the core clock)
top_h1 (ECO)           mtp_top   ECO, extracted     +6.48       0             +0.02   0         0      n/r (each mode and corner alone; 30 slew pins at SS, shift hold -9.12 ps at SS)
port_i1 (ECO pass 4)   mtp_port  ECO, extracted     +27.72      0             +3.81   0         0      15,338 incl. macros (repeats port_h1)
top_i1 (route)         mtp_top   detailed route     -46.79      -0.25         n/r     0         0      n/r (repeats top_h1 to 551,226 um)
top_i1 (ECO)           mtp_top   ECO, extracted     +6.16       0             -5.25   0         0      n/r (each mode and corner alone; 16 slew pins at SS, 77 hold endpoints at FF)
=====================  ========  =================  ==========  ============  ======  ========  =====  ===========================

"n/r" means the run did not reach the stage that gives the figure.

Records:

- `port_place_1 <port_place_1.rst>`_, `port_place_2 <port_place_2.rst>`_ and `port_place_3 <port_place_3.rst>`_
- `top_place_1 <top_place_1.rst>`_ and `top_cts_1 <top_cts_1.rst>`_
- `destinations_32 <destinations_32.rst>`_
- `port_cts_1 <port_cts_1.rst>`_, which also gives port_place_4, the
  placement in the 224.640 x 140.400 um outline
- `port_grt_1 <port_grt_1.rst>`_ and `port_grt_2 <port_grt_2.rst>`_
- `port_d32 <port_d32.rst>`_, the partition at 32 destinations
- `top_cts_2 <top_cts_2.rst>`_, the top at 32 destinations
- `port_s8 <port_s8.rst>`_, narrow RAM channels, and `port_s9 <port_s9.rst>`_,
  the committed partition to GDS
- `top_s8 <top_s8.rst>`_, the top with one edge register per partition
- `top_s10 <top_s10.rst>`_, the top on the views of port_s9
- `top_edge_1 <top_edge_1.rst>`_, side-edge registers beside their partitions, a trial
- `port_eco <port_eco.rst>`_, the ECO stage on the routed partition
- `top_s11 <top_s11.rst>`_, side-edge registers on clock taps of their own,
  and `top_s12 <top_s12.rst>`_, channel repeaters kept out of repair, with
  top_s13 to top_s15
- `port_n2 <port_n2.rst>`_, the partition at the 177.984 x 162.000 um
  outline with the input capture register
- `top_t1 <top_t1.rst>`_, the top with the relay stage on the 9:1 strip
- `port_n3 <port_n3.rst>`_, the partition of the revised plan to GDS and
  sign-off
- `top_n1 <top_n1.rst>`_, the top of the revised plan to GDS
- `port_n4 <port_n4.rst>`_, the partition's ECO for clock slew and area, SIGNOFF PASS
- `top_n3 <top_n3.rst>`_, the top with registered input streams on the final
  partition views, with the probe top_n2 and the failed attempts of top_n4
- `top_n3_eco <top_n3_eco.rst>`_, the first top ECO on the routed top_n3:
  slack met in sign-off, slew and IR open
- `top_n5 <top_n5.rst>`_, the top rebuilt on the views of port_n4, stopped in
  global route, and top_n6 with half the M6 straps
- `top_n6_eco <top_n6_eco.rst>`_, the ECO with partition clock pads on the
  routed top_n6
- `top_c1 <top_c1.rst>`_, the clean ``make signoff``: the partition signed
  off again (port_c1), the top on the derated views stopped after global
  route
- `top_c2 <top_c2.rst>`_, the same clean run from the top's tree on, with
  the tree balanced again on global routes and the kit's hold cells
- `port_f1 <port_f1.rst>`_, the partition of the flush close from
  synthesis, its ECO passes and sign-off
- `port_f2 <port_f2.rst>`_, the partition's ECO stage rebuilt on the routed
  port_f1: setup met, sign-off open on 0.58 ps of hold and one slew pin
- `top_f1 <top_f1.rst>`_, the top of the flush close routed on the routed
  partition's views, timed on the final ones before its ECO
- `port_f3 <port_f3.rst>`_, the partition of the discard list from
  synthesis, its ECO passes and sign-off
- `top_f2 <top_f2.rst>`_, the top of the discard list routed on the
  routed port_f3 and taken through its ECO stage
- `port_g1 <port_g1.rst>`_, the partition of the discard chain from
  synthesis, its ECO passes with the area step, and sign-off
- `port_h1 <port_h1.rst>`_, the same partition with the area step widened
  to logic cells and a fourth ECO pass, and sign-off
- `top_h1 <top_h1.rst>`_, the top of the discard chain on port_h1, taken
  through its ECO stage and sign-off
- `port_i1 <port_i1.rst>`_, the partition of commit 41e3657 rebuilt from
  synthesis on an empty build folder, with sign-off
- `top_i1 <top_i1.rst>`_, the top rebuilt on port_i1 and taken through
  the ECO stage of commit 07fca4a, not signed off
