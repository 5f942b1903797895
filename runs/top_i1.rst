.. ===========================================================================
.. top_i1.rst : top rebuilt on run port_i1 up to routing
.. ===========================================================================

==============================================
top_i1: top rebuilt on run port_i1 to routing
==============================================

Run top_i1 builds the top of commit 41e3657 again from synthesis on the
new build machine, beside run port_i1: ``make top-synth``, ``make
top-grt`` at the top's 7 threads and ``make top-final NUM_CORES=8``.

Flow
----

Every figure repeats run top_h1: global routing ended without overflow
at 602,045 um with setup -132.5 ps and hold -7.6 ps on the flow's merged
constraints, and detailed routing ended with no violation at 551,226 um,
in 69 minutes at 8 threads. The final report reads -46.79 ps of setup
(TNS -254.6 ps) on the flow's constraints, before the ECO stage.

Not run
-------

The ECO stage of commit 07fca4a, which repairs slew to 270 ps in its
session, pads the scan inputs under the hold margin in shift and repeats
two-pin band-to-channel spans, was not run on this database, and neither
were the top's sign-off and own scripts. The top's figures stay those of
run top_h1, whose ECO stage was that of commit 6ab6472.
