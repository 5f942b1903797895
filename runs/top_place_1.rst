.. ===========================================================================
.. top_place_1.rst : first placement of the top level
.. ===========================================================================

=========================================
top_place_1: first placement of mtp_top
=========================================

The top was placed with the eight partitions as abstracts of the placed
partition (``port_place_3``), the western four mirrored. The die is
1,273.536 x 144.72 um with 10.368 um channels, a 36.27 um centre region and
2.16 um bands. The report of ``flow/scripts/report_place_top.tcl`` reads::

    Mode func, slow corner, placement parasitics
    WNS 27.6 ps, TNS 0.0 ps, 0 failing endpoints

The worst path is ``mgmt_in_valid`` to the management skid buffer. The
design has 22,285 cells after placement, of which 2,886 are scan flops,
4,619 port buffers and 816 channel repeaters, with 18.1% SLVT. The centre
region is 47.9% full.

Synthesis merges the eight per-partition copies of the reset and
``test_bist`` edge registers into one flop each, so one flop drives all
eight partitions. Timing passes at placement with ideal clocks, but the
structure differs from the plan, and it stays listed as open. No clock tree,
hold analysis or routing has been run on the top.
