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
1000, and storage pressure stalled the port. A second bench run also failed
``test=reset,seed=3`` with the same message as seed 2.

Three causes were found. The storage-pressure tree of ``mtp_scheduler``
that picks the largest open frame was sized for 48 destinations. At 32 its
second level has two entries, and the last stage read a third, so the pick
was undefined and pressure closes stopped. The ingress then ran out of free
blocks for 822 to 946 cycles per port in the workload. The tree now rounds
each level up to whole groups of four and pads them with empty entries. The
logic at 48 is unchanged. Second, the bench's aliasing, sequence-wrap and
window cases used connections 40 to 43, which do not exist at 32; they now
follow the package as ``DESTINATIONS - 8`` to ``DESTINATIONS - 5``. Third,
the reference model allowed a replay already picked to start at most 12
cycles after the ACK that freed its frame, counted at the MAC port, while
words held in the egress buffer by a low ``mac_ready`` delay it further. The
model now leaves cycles with ``mac_ready`` low out of that span.

With these changes all twelve runs pass at 32 and at 48, and the workload
prints the same figures at both sizes (msg 1000, frame 1000, acks 1000 per
kcycle, replay latency 10 cycles, MBIST 10,516 cycles). Extra seeds outside
the twelve runs fail the age bound of the reference model at both sizes
(``config`` seeds 7, 8 and 10 at 48; ``config`` 10, ``lost`` 7, 10, 11, 12
and ``queueing`` 12 at 32). Their cause has not been found.

The first full pass to GDS was already running at 48 when the fault was
found, so ``DESTINATIONS`` stays at 48 for that pass. The size rule picks
32, which moves with the next synthesis.

The counts are compared in the following table.

==============  ===========  ==========  ======================
DESTINATIONS    Cells        Flops       Bench
==============  ===========  ==========  ======================
48              73,393       11,175      12 of 12 runs pass
32              58,371       9,902       12 of 12 runs pass after the fixes
==============  ===========  ==========  ======================
