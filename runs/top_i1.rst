.. ===========================================================================
.. top_i1.rst : top rebuilt on run port_i1 through its ECO stage
.. ===========================================================================

==============================================
top_i1: top rebuilt on run port_i1 through its ECO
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

ECO stage
---------

``make top-eco`` then ran the ECO stage of commit 07fca4a on this
database. Its session padded ``scan_in[128]`` with one delay cell (-8.7
ps to +60.4 ps of hold in shift), put 8 repeaters on the two spans behind
``channel_repeater_13733`` (336 um) and ``channel_repeater_13651`` (239
um), and 150 repeaters on 70 band spans; four further spans were left,
because a repeater on their path would stand over a partition. It added
2,143 cells and changed 7,604 nets, which routed with no violation in 37
minutes. The measuring sessions, each mode and corner alone, read:

=======  ============  ============  ===========================  ==============
Mode     Setup at SS   Hold at SS    Hold at FF                   Slew pins SS/FF
=======  ============  ============  ===========================  ==============
func     +6.16 ps      +4.13 ps      -5.25 ps (77 endpoints)      16 / 0
mbist    +6.16 ps      +4.13 ps      -5.25 ps (77 endpoints)      16 / 0
shift    +880.38 ps    +4.13 ps      -5.25 ps (77 endpoints)      16 / 0
=======  ============  ============  ===========================  ==============

Against run top_h1 the shift hold miss is mended and slew falls from 30
pins to 16 at SS and from 19 to none at FF, but hold at FF now misses by
5.25 ps on 77 endpoints, ``fab_data`` inputs into ``u_port4`` among them.
The cause has not been read.

Not run
-------

The top's sign-off and own scripts were not run on the database after
this ECO stage. The top's figures stay those of
run top_h1, whose ECO stage was that of commit 6ab6472.
