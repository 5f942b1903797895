.. ===========================================================================
.. destinations_32.rst : partition size against DESTINATIONS
.. ===========================================================================

==============================================
destinations_32: partition size at 32 and 48
==============================================

The first synthesis of the full RTL at the planned 48 destinations gave
73,393 cells, against the plan's estimate of about 27,000. The same RTL
synthesized with ``DESTINATIONS`` = 32, the smallest size the architects
accept, gave 58,371 cells (9,902 flops, 12,976 um2 with macros), still the
nearest of the allowed sizes to 27,000. Most of the cells do not scale with
the destination count: they sit in the 256-bit word paths.

The bench was then run at 32 destinations and failed four runs::

    fail run/test=queueing,seed=8: ... port 0: only 23 frame words under storage pressure
    fail run/test=acks,seed=7: ... port 7 sent 8 of 9 frames (phase stale NAK aliasing on port 7)
    fail run/test=reset,seed=2: ... replay that no NAK or timer asked for (frame freed at cycle 5220)
    figures: bench_msg_words_per_kcycle=680 ...

The message rate fell to 680 words per 1000 cycles, below the required
1000, and storage pressure stalled the port. The aliasing case of the bench
uses connection 43, which does not exist at 32 destinations. The causes in
the design have not been found. ``DESTINATIONS`` therefore stays at 48,
where all twelve bench runs pass, and the size rule stays open.

The counts are compared in the following table.

==============  ===========  ==========  ======================
DESTINATIONS    Cells        Flops       Bench
==============  ===========  ==========  ======================
48              73,393       11,175      12 of 12 runs pass
32              58,371       9,902       8 of 12 runs pass
==============  ===========  ==========  ======================
