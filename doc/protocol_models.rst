.. ===========================================================================
.. protocol_models.rst : Murphi models of acknowledge, retransmit and replay
.. ===========================================================================

=====================================
Pisolite-MTP protocol models
=====================================

Two Murphi models check the acknowledge, retransmit and replay rules of the
partition before ``mtp_ackfree`` and ``mtp_replay`` are written. The rules
come from the Pisolite-MTP interface, sections 4.1 and 5.2 to 5.4, and from
the architecture plan, section 2.3. The models are in ``model/`` and are
checked with rumur 2025.02.02 (the Debian package ``rumur``). ``make model``
runs ``model/run.sh``, which builds each verifier with ``cc -O2 -mcx16``,
runs it on two threads with a limit of 300 s, and writes the logs and
counterexample traces to ``build/model/``. The run is not part of CI.

1 Models
========

1.1 Message model
-----------------

``mtp_ack_messages.m`` holds the partition, a far end and the network
between them, one message at a time. The partition keeps ``next_seq``,
``unacked_seq`` and an enable for each connection, and a ring of frames in
transmit order. Every ring entry has a tag valid bit, a replay request bit,
a replay mark and a flushed bit. The partition sends new frames, takes ACK
and NAK records, picks and sends replays, runs the retransmit timer on the
head frame and reclaims the head. The far end delivers frames in order. It
answers a frame in sequence with an ACK of that frame, a frame ahead of it
with a NAK of the first missing frame, and an old frame with a repeat of its
last ACK. The network has two frame slots and two record slots, and it can
lose, duplicate and reorder anything in them. The operator can take a far end
out of service, which flushes its connection, and restart the connection with
``CONN_START``.

Each frame carries an identity that the design does not hold (a ghost
number). The checks compare it at the far end, at every ACK and at every
reclaim. Sequence numbers are kept relative to ``next_seq`` of their
connection, so the eight rotated copies of a state count as one.

1.2 Pipeline model
------------------

``mtp_ack_pipeline.m`` takes one clock cycle per step. Its state is the tag
array (valid, connection, low sequence bits, length), the replay request
map, a mark bit per descriptor, the sequence field of the descriptor RAM,
the descriptor free list, the count of ring words in use and the connection
state. In each cycle the acknowledge stage applies at most one record, the
timer may fire on the head frame, and the frame builder may offer a new
frame of 2 or 3 words. A NAK may carry any sequence number. An ACK outside
the window is dropped exactly like no record, so only ACKs inside it are
generated. The stages follow the replay latency table of the architecture
plan, section 2.3.

The stage timing used by the model is given in the following table. Cycle
numbers are those of the latency table.

=====  ===================================================================
Cycle  Step in the model
=====  ===================================================================
4      Window check and tag match, ACK clears tags and request bits and
       writes ``unacked_seq``, NAK or timer sets a request bit
5      Pick at a frame boundary, mark set, request bit cleared, or a new
       frame built (descriptor taken, tag written, ``next_seq`` advanced)
6      Descriptor read
7      First ring word read or written, one word a cycle after it
=====  ===================================================================

A pick is made when the ring port is idle or has at most two words left of
its frame, so the next frame follows with no idle cycle. A replay takes
priority over a new frame at the pick, and the oldest request is picked
first. The mark is cleared in the cycle in which the last word of the replay
is read. The head reclaims one acknowledged, unmarked frame a cycle and
returns its descriptor and its words.

1.3 Sizes
---------

The sizes are the smallest at which two connections compete for ring space,
one connection can hold every tag value, and a stale record can lie outside
the window while its low bits match a frame inside it. They are compared
with the design in the following table.

========================  =============  ==============  =================
Item                      Message model  Pipeline model  Design
========================  =============  ==============  =================
Connections               2              2               48
Sequence numbers          modulo 8       modulo 8        modulo 2^16
Tag bits                  2              2               5
Frames in flight          3              4 descriptors   32 descriptors
Ring words                not modelled   10              256
Frame length (words)      not modelled   2 or 3          2 to 17
Network slots             2 + 2          not modelled    outside the block
Frame lifetime (frames)   3              not modelled    see F12
Record lifetime (frames)  5              not modelled    see F12
========================  =============  ==============  =================

A frame or record is removed from the network once 3 or 5 newer frames of
its connection have been built. A stale NAK needs 5 newer frames to meet a
frame with the same low bits, while an older frame only gives the far end one
more duplicate. The first version of the message model passed 45 million
states without finishing in 15 minutes. It was cut down until it ran in
under five minutes: the far end answers at once instead of holding a
pending answer, the flush happens in the step in which its far end fails,
the network loses what it holds for that far end, and frames live for 3
frames instead of 5.

2 Checks
========

The properties are listed in the following table. An error rule stops the
run when a message or record arrives that no state expects.

========  ==========  ======================================================
Model     Kind        Property
========  ==========  ======================================================
Message   assertion   A frame is freed only after the far end has it, once
                      and in order (flushed frames excepted)
Message   assertion   The far end delivers each frame once and in order
Both      assertion   A NAK replays only the frame that it names
Both      invariant   Every frame in the window has exactly one tag
Both      invariant   A request bit is set only on an unacknowledged frame
Pipeline  invariant   Every replay owed to the far end is held by a request
                      bit or a mark
Pipeline  assertion   A frame is replayed once for all NAKs that reach the
                      tag match before its replay ends
Pipeline  invariant   The head never passes a marked frame
Pipeline  assertion   A freed descriptor is never picked, read or at the
                      ring port
Pipeline  assertion   A picked frame never waits for the ring port
Both      error rule  An in-window NAK matches one tag, and an in-window ACK
                      clears one tag for each frame that it covers
Message   error rule  The far end never gets a frame outside its windows
Both      liveness    From every state all frames can still be freed
Both      deadlock    A state with no enabled rule is an error
========  ==========  ======================================================

Both models also carry cover points, and ``run.sh`` fails when one of them is
never reached. The message model covers a flush during a replay of the
destination, an ACK during the replay of its frame, an absorbed NAK, a stale
NAK whose low bits match a tag, an old frame at the far end, a full ring,
and both connections in the ring. The pipeline model covers an absorbed
NAK, a NAK in the cycle its frame is picked, a stale NAK whose low bits
match a tag, the timer and an ACK on the head in one cycle, an ACK in the
cycle its frame is picked, a replay right behind a new frame, all
descriptors in use, ring words running out before descriptors, one
connection holding every tag, and two frames marked at once.

3 Results
=========

``run.sh`` checks each model as written and then with one rule made wrong at
a time, to show that the checks can fail. The figures in the following table
are from one run on two threads of a shared machine, with times in seconds.
Times vary with the load, and the state counts of the failing runs vary a
little between runs because two threads race to the first error.

===========================  =========  ====  ====================================
Run                          States     Time  Result
===========================  =========  ====  ====================================
messages                     1,456,968  121   no error, every cover reached
messages, timer off          1,141      0     deadlock (stuck state)
messages, no flush           1,546,308  150   liveness property violated
messages, NAK by tag only    138,076    4     NAK replays a frame it does not name
messages, any CONN_START     9,681      1     frame outside every far-end window
messages, lifetime 8         526,051    19    far end delivers out of order
pipeline                     94,423     133   no error, every cover reached
pipeline, head passes mark   45         0     head passes a marked frame
pipeline, ACK keeps request  71         0     request on an acknowledged frame
pipeline, NAK beats pick     544        0     frame replayed twice
pipeline, NAK by tag only    5          0     stale NAK replays a newer frame
pipeline, timer beats ACK    71         0     request on an acknowledged frame
pipeline, late unacked_seq   50         0     NAK in the window matches no tag
===========================  =========  ====  ====================================

The message model fired 13,297,005 rules and the pipeline model 4,960,750.
A state takes 23 bytes in the message model and 16 bytes in the pipeline
model. The liveness pass takes about 55 s of the message run and about 80 s
of the pipeline run.

4 Findings and decisions
========================

The specification cites these items by their number.

**F1** The window check must come before the tag match, in the same state
read that an ACK makes. Without it, a NAK for a frame four numbers older
than a frame in the window (32 at design size) replays that frame, because
the two share their low bits. Both models show it.

**F2** In the replay request map, a clear takes priority over a set in the
same cycle: ``request_next = (request | nak_set | timer_set) & ~(ack_clear |
pick_clear)``. If a NAK's set wins over the pick's clear, a second NAK whose
tag match falls in the pick cycle sends the frame twice. If the timer's set
wins over an ACK's clear, the head is reclaimed and picked in the same cycle
and a freed descriptor is replayed.

**F3** An ACK must clear the request bits of the tags that it clears
(review finding R10). When it does not, a request outlives its frame and the
descriptor is picked after it has been freed.

**F4** The head must not move past a marked frame. An ACK that arrives
during the replay of its frame otherwise frees the descriptor one cycle
later, while the ring port still reads the frame.

**F5** Two frames can be marked at once, because the next replay is picked
while the ring port still reads the last two words of the previous one. The
mark is therefore a bit per descriptor (or two registers), not a single
register.

**F6** ``unacked_seq`` must be read and written in the same cycle. With a
read one cycle late, a NAK in the cycle after an ACK on the same connection
is taken as inside the window and matches no tag.

**F7** The retransmit timer acts as a NAK of the head descriptor. It sets the
request bit only while the head tag is valid and the head is not marked, and
it goes through the same request map as a NAK.

**F8** Descriptors are freed only at the ring head, so the free list hands
them out in ring order and the head descriptor is always the oldest frame in
flight. No separate order list is needed. Requests are served oldest first.

**F9** At the ports, the absorption of NAKs has to be given in cycles rather
than as "while frame n is being replayed". With the latency table of the
architecture plan, section 2.3, a replay whose first word is on ``mac_data``
in cycle *F* and last word in cycle *L* serves every NAK for that frame
taken at ``ack_data`` up to cycle *L* - 7. A NAK taken in cycle *L* - 6 or
later causes one more replay. Holding the mark 7 cycles longer would absorb
NAKs up to *L*, and the specification must choose one of the two.

**F10** Freedom from deadlock needs both the retransmit timer and the flush
(review finding R9). Without the timer, a full ring of lost frames stops the
port for good. Without the flush, a far end that stops answering holds the
ring head for good while the timer replays the head frame. ``RETX_LIMIT`` of
0 allows the first case.

**F11** After a flush, ``CONN_START`` must use the ``next_seq`` read from
``CONN_STATE(d)``, which the flush has also written into ``unacked_seq``.
Any other number is safe only once nothing of the old connection can still
arrive. A replay already on ``out_*`` at the flush still leaves (interface,
section 5.3), and with a restart at another number the far end takes it as
a new frame.

**F12** The window check is only correct while no frame or record arrives
later than 2^16 - 32 newer frames of its connection. A record that old is
taken as inside the window. At one 2-word frame every 2 cycles of 941 ps on
one connection, this is about 123 us. This is a condition on the network,
and the specification must state it.

**F13** The pipeline model never lets a record name a frame whose last word
has not passed the ring port, because the far end cannot have it. An ACK of
such a frame would let the head pass a frame still being written. The RTL
need not guard against it.

5 Bench cases
=============

Each counterexample is given below as a sequence at the ports at design
size. Connections 1 and 2 are started with ``CONN_START`` at sequence 0,
``mac_ready`` is high and no other traffic is present unless stated.
``RETX_LIMIT`` is 200 unless stated. "Frame *n*" is the frame with sequence
number *n*, and a cycle *t* is the cycle in which a record is taken at
``ack_data``.

**B1 Lost frames with a full ring** (messages, timer off). Send messages to
connections 1 and 2 until the port stops taking them, and send no
acknowledge. The oldest frame must be replayed after 200 cycles without
head movement and again every 200 cycles, each copy identical to the first.
Then ACK the newest frame of both connections. The ring must drain and
``fab_ready`` must rise. With ``RETX_LIMIT`` of 0 nothing is replayed and
the port stays stalled until the ACKs arrive.

**B2 Far end out of service** (messages, no flush). Acknowledge every frame
of connection 2 and nothing of connection 1 until the port stops taking
messages. Then write ``CONN_FLUSH`` for connection 1. Its enable bit must
clear, ``CONN_STATE(1)`` must read ``unacked_seq`` equal to ``next_seq``,
any replay of it already on ``mac_data`` must complete, and connection 2
must resume. Messages to connection 1 are dropped and counted in
``MSG_DROPPED``, and connection 1 is not replayed again.

**B3 Stale NAK behind the window** (messages, NAK by tag only). Send frames
0 to 31 on connection 1, take ACK 31 and then send frame 32, so that it is
the only frame in flight. Then take NAK 0. It must be dropped and counted in
``NAK_DROPPED``, and frame 32 must not be replayed. Repeat with frame 331 as
the only frame in flight (ACK 330) and NAK 299.

**B4 NAK ahead of the window** (pipeline, NAK by tag only). Send frame 0 on
connection 1 and then take NAK 32. It must be dropped and counted in
``NAK_DROPPED``, and frame 0 must not be replayed.

**B5 Restart after a flush** (messages, any CONN_START). Send a 17-word
frame 0 on connection 1 and take NAK 0. Write ``CONN_FLUSH`` for connection
1 so that it takes effect while the replay is on ``mac_data``, sweeping the
write over the replay if its latency is not known. The replay must complete,
and ``CONN_STATE(1)`` must read 1 in both fields. Write ``CONN_START`` for
connection 1 with 1. The next frame must carry sequence 1, and ACK 0 and NAK
0 taken afterwards must be dropped and counted in ``ACK_STALE`` and
``NAK_DROPPED``.

**B6 Duplicate NAK in the pick cycle** (pipeline, NAK beats pick). After
frame 0 of connection 1 has left, send one beat whose records 0 and 1 both
hold NAK 0 for this port. Frame 0 must be replayed exactly once, with its
first word on ``mac_data`` 10 cycles after the beat. Then sweep a second NAK
0 over cycles *t* + 1 to *t* + 12 after a first one in cycle *t*, one run per
offset. With a 2-word frame the replay ends in cycle *L* = *t* + 11, so a
second NAK up to *t* + 4 must give no second replay (F9) and one from *t* + 5
on must give exactly one more.

**B7 NAK then ACK** (pipeline, ACK keeps request). Send frame 0 on
connection 1, and then start a 17-word frame on connection 2 so that the
ring port is busy. While its first ten words stream, send one beat with
NAK 0 and then ACK 0 for connection 1. Frame 0 must not be replayed, and
the frames that follow must be intact. With the ring port idle instead,
one replay of frame 0 is allowed, and it must be identical to the original.
With ACK 0 first and NAK 0 second, the NAK must be dropped and counted in
``NAK_DROPPED``.

**B8 Timer and ACK in one cycle** (pipeline, timer beats ACK). Send frame 0
on connection 1 only, and take ACK 0 at each offset from 16 cycles before to
16 cycles after the timer is due, one run per offset. In every run frame 0
must be freed, at most one copy of it may be replayed, the copy must be
identical to the original, and 40 further frames must then pass intact.

**B9 ACK during the replay of its frame** (pipeline, head passes mark). Send
frames 0 and 1 on connection 1 and take NAK 0 in cycle *t*. Take ACK 1 in
one of cycles *t* + 1 to *t* + 12, one run per offset. The replay of frame 0
must be complete and identical, frame 1 must not be replayed, and the ring
must then fill and drain 32 frames intact.

**B10 Back-to-back records on one connection** (pipeline, late
``unacked_seq``). Send frames 0 to 3 on connection 1. Send one beat with ACK
1 and NAK 1. The NAK must be dropped and counted in ``NAK_DROPPED``. Send one
beat with ACK 2 and NAK 3. Frame 3 must be replayed once, and
``CONN_STATE(1)`` must read ``unacked_seq`` 3.

**B11 Two replays back to back** (pipeline, cover "two frames marked"). After
frames 0 and 1 of connection 1 have left, and while a new frame streams on
connection 2, send one beat with NAK 0 and NAK 1 for connection 1. The new
frame, the replay of frame 0 and the replay of frame 1 must leave with no
idle cycle on ``mac_valid`` between them, and each replay must leave once.

The counterexample of the frame lifetime run (a copy of frame 0 delivered as
frame 8) concerns the network and the far end, so it has no bench case. F12
states the condition instead.

6 What the models leave out
===========================

The models do not cover the following, and other tests must:

- sizes beyond those of section 1.3, 17-word frames and ring word addresses
- flush and ``CONN_START`` in the pipeline, where a flush in the same cycle
  as a record or a header build for its connection is not checked
- back-pressure on ``mac_ready``, which holds the ring port
- the acknowledge fan-out at the top, the queues, the frame builder, reset
  and the test modes
- the counters ``ACK_STALE``, ``NAK_DROPPED`` and ``REPLAYS``
- a far end that NAKs a frame other than the first missing one, in the
  message model (the pipeline model takes records with any sequence number)
- any order of serving replay requests other than oldest first
- the restart of the timer count after each expiry

For the flush in the pipeline, the proposed rule is that a flush overrides
a record on its connection in the same cycle and that the frame builder
builds no header for that connection in that cycle. This rule is open.
The timer may fire in any cycle while the head frame is unacknowledged, so
every value of ``RETX_LIMIT`` is covered.
