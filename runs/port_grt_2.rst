.. ===========================================================================
.. port_grt_2.rst : partition global routing without clock rules
.. ===========================================================================

================================================
port_grt_2: global routing without clock rules
================================================

The clock tree of run port_cts_1 was built again from the same placement
(48 destinations) without non-default rules (``-apply_ndr none``), and the
global router was given its own layer adjustments: 0.25 on M2, 0.20 on M3
and M5, and 0.10 on M4, which carries no cell pins. The router reported
these resources::

    Layer     Direction    Resources     Resources    Reduction (%)
    M2         Horizontal     899057        646378          28.10%
    M3         Vertical      1197265        909581          24.03%
    M4         Horizontal     923470        774293          16.15%
    M5         Vertical       883169        659425          25.33%

The overflowing gcells after 5 and 10 extra iterations are compared with
run port_grt_1 in the following table.

==========================  ======  ======
Run                         5       10
==========================  ======  ======
port_grt_1 (rules, 0.25)    720     182
port_grt_2                  718     135
==========================  ======  ======

The gain was small, so the report was read gcell by gcell. Of the 135
gcells, 94 lay on the descriptor and table RAMs (x = 170 to 180 um, y = 70
to 90 um), each with one net and no capacity::

    violation type: Horizontal congestion
        srcs: net:net16121
        comment: capacity:0 usage:1 overflow:1
        bbox = (176.1300, 84.3600) - (176.7000, 84.9300) on Layer -

The router removes from a gcell the share of its tracks that a macro
covers. The router's gcells are 0.57 um wide from x = 0. The descriptor
RAM's pin edge lies at x = 174.506 um, so the gcell that holds its pins is
85% covered and keeps no horizontal track, and the same holds for the two
table RAMs (85%), u_qram4 and u_ring0 (96%) and u_qram6 (82%). Every pin of
these RAMs then counts as overflow, and their nets are detoured through the
macro. The run was stopped after 10 iterations.

The global-route hook now moves the gcell origin so that no pin gcell is
more than 64% covered (an origin of -0.12 um for this floorplan). The next
floorplan is to place the pin edges on the gcell grid instead.
