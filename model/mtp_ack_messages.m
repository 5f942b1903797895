-- ============================================================================
-- mtp_ack_messages.m : frame, acknowledge and replay messages
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  CONNECTIONS     : 2;
  SEQ_MOD         : 8;
  TAG_MOD         : 4;
  GHOST_MOD       : 16;
  RING_FRAMES     : 3;
  FRAME_SLOTS     : 2;
  RECORD_SLOTS    : 2;

  -- The network discards a frame or record once this many newer frames of
  -- its connection have been built. FRAME_LIFETIME + RING_FRAMES must not
  -- exceed SEQ_MOD, or the far end cannot tell an old frame from a new one.
  -- Records live longer because a stale NAK needs TAG_MOD + 1 newer frames
  -- to meet a frame with its low bits. An older frame would only give the
  -- far end one more duplicate to answer.
  FRAME_LIFETIME  : 3;
  RECORD_LIFETIME : 5;

  -- 0 checks the design. The other values each put in one wrong rule, to show
  -- that the checks can fail: 1 turns the retransmit timer off, 2 never
  -- flushes, 3 matches a NAK on its tag bits without the window check, and
  -- 4 lets CONN_START pick any sequence number.
  FAULT           : 0;

type
  conn_t        : scalarset(CONNECTIONS);
  frame_slot_t  : scalarset(FRAME_SLOTS);
  record_slot_t : scalarset(RECORD_SLOTS);
  seq_t         : 0..SEQ_MOD - 1;
  ghost_t       : 0..GHOST_MOD - 1;
  index_t       : 0..RING_FRAMES - 1;
  count_t       : 0..RING_FRAMES;

  ring_entry_t : record
    conn      : conn_t;
    seq       : seq_t;
    ghost     : ghost_t;
    tag_valid : boolean;
    request   : boolean;
    marked    : boolean;
    flushed   : boolean;
  end;

  frame_t : record
    full  : boolean;
    conn  : conn_t;
    seq   : seq_t;
    ghost : ghost_t;
  end;

  record_t : record
    full  : boolean;
    conn  : conn_t;
    nak   : boolean;
    seq   : seq_t;
    ghost : ghost_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  -- partition
  enabled        : array [conn_t] of boolean;
  next_seq       : array [conn_t] of seq_t;
  unacked_seq    : array [conn_t] of seq_t;
  ring           : array [index_t] of ring_entry_t;
  ring_count     : count_t;

  -- network
  frames         : array [frame_slot_t] of frame_t;
  records        : array [record_slot_t] of record_t;

  -- far end
  expected_seq   : array [conn_t] of seq_t;
  in_service     : array [conn_t] of boolean;
  may_fail       : array [conn_t] of boolean;

  -- frame identities, which the design does not hold
  next_ghost     : array [conn_t] of ghost_t;
  expected_ghost : array [conn_t] of ghost_t;
  freed_ghost    : array [conn_t] of ghost_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
function seq_distance(first: seq_t; last: seq_t): seq_t;
begin
  return (last + SEQ_MOD - first) % SEQ_MOD;
end;

function ghost_distance(first: ghost_t; last: ghost_t): ghost_t;
begin
  return (last + GHOST_MOD - first) % GHOST_MOD;
end;

function in_window(c: conn_t; n: seq_t): boolean;
begin
  return seq_distance(unacked_seq[c], n)
       < seq_distance(unacked_seq[c], next_seq[c]);
end;

function far_end_has(c: conn_t; g: ghost_t): boolean;
begin
  return ghost_distance(g, expected_ghost[c]) >= 1
       & ghost_distance(g, expected_ghost[c]) < GHOST_MOD / 2;
end;

function tags_held(c: conn_t): count_t;
var k: count_t;
begin
  k := 0;
  for i: index_t do
    if i < ring_count & ring[i].conn = c & ring[i].tag_valid then
      k := k + 1;
    end;
  end;
  return k;
end;

function replay_busy(): boolean;
begin
  return exists i: index_t do i < ring_count & ring[i].marked end;
end;

function replay_requested(): boolean;
begin
  return exists i: index_t do i < ring_count & ring[i].request end;
end;

procedure clear_frame(s: frame_slot_t);
begin
  frames[s].full := false;
  undefine frames[s].conn;
  undefine frames[s].seq;
  undefine frames[s].ghost;
end;

procedure clear_record(s: record_slot_t);
begin
  records[s].full := false;
  undefine records[s].conn;
  undefine records[s].nak;
  undefine records[s].seq;
  undefine records[s].ghost;
end;

-- A message sent into a full network is lost.
procedure send_frame(c: conn_t; n: seq_t; g: ghost_t);
var placed: boolean;
begin
  placed := false;
  for s: frame_slot_t do
    if !placed & !frames[s].full then
      frames[s].full  := true;
      frames[s].conn  := c;
      frames[s].seq   := n;
      frames[s].ghost := g;
      placed := true;
    end;
  end;
end;

procedure send_record(c: conn_t; nak: boolean; n: seq_t; g: ghost_t);
var placed: boolean;
begin
  placed := false;
  for s: record_slot_t do
    if !placed & !records[s].full then
      records[s].full  := true;
      records[s].conn  := c;
      records[s].nak   := nak;
      records[s].seq   := n;
      records[s].ghost := g;
      placed := true;
    end;
  end;
end;

procedure expire_messages(c: conn_t);
begin
  for s: frame_slot_t do
    if frames[s].full & frames[s].conn = c
       & ghost_distance(frames[s].ghost, next_ghost[c]) > FRAME_LIFETIME then
      clear_frame(s);
    end;
  end;
  for s: record_slot_t do
    if records[s].full & records[s].conn = c
       & ghost_distance(records[s].ghost, next_ghost[c]) > RECORD_LIFETIME then
      clear_record(s);
    end;
  end;
end;

procedure lose_messages(c: conn_t);
begin
  for s: frame_slot_t do
    if frames[s].full & frames[s].conn = c then
      clear_frame(s);
    end;
  end;
  for s: record_slot_t do
    if records[s].full & records[s].conn = c then
      clear_record(s);
    end;
  end;
end;

-- Every rule depends only on differences of sequence numbers and of frame
-- identities, so each connection is rotated to keep next_seq and next_ghost at
-- zero. This folds the SEQ_MOD rotated copies of a state into one.
procedure rebase(c: conn_t; seq_shift: seq_t; ghost_shift: ghost_t);
begin
  next_seq[c]       := seq_distance(seq_shift, next_seq[c]);
  unacked_seq[c]    := seq_distance(seq_shift, unacked_seq[c]);
  expected_seq[c]   := seq_distance(seq_shift, expected_seq[c]);
  next_ghost[c]     := ghost_distance(ghost_shift, next_ghost[c]);
  expected_ghost[c] := ghost_distance(ghost_shift, expected_ghost[c]);
  freed_ghost[c]    := ghost_distance(ghost_shift, freed_ghost[c]);
  for i: index_t do
    if i < ring_count & ring[i].conn = c then
      ring[i].seq   := seq_distance(seq_shift, ring[i].seq);
      ring[i].ghost := ghost_distance(ghost_shift, ring[i].ghost);
    end;
  end;
  for s: frame_slot_t do
    if frames[s].full & frames[s].conn = c then
      frames[s].seq   := seq_distance(seq_shift, frames[s].seq);
      frames[s].ghost := ghost_distance(ghost_shift, frames[s].ghost);
    end;
  end;
  for s: record_slot_t do
    if records[s].full & records[s].conn = c then
      records[s].seq   := seq_distance(seq_shift, records[s].seq);
      records[s].ghost := ghost_distance(ghost_shift, records[s].ghost);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------
ruleset failing_far_ends: 0..1 do
  startstate "reset"
  var k: 0..CONNECTIONS;
  begin
    k := 0;
    for c: conn_t do
      enabled[c]        := false;
      next_seq[c]       := 0;
      unacked_seq[c]    := 0;
      expected_seq[c]   := 0;
      in_service[c]     := true;
      may_fail[c]       := k < failing_far_ends;
      next_ghost[c]     := 0;
      expected_ghost[c] := 0;
      freed_ghost[c]    := 0;
      k := k + 1;
    end;
    undefine ring;
    ring_count := 0;
    for s: frame_slot_t do
      clear_frame(s);
    end;
    for s: record_slot_t do
      clear_record(s);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Connection control
-- ----------------------------------------------------------------------------
ruleset c: conn_t; s: seq_t do
  rule "connection start"
    !enabled[c] & (s = next_seq[c] | FAULT = 4)
  ==>
  begin
    enabled[c]        := true;
    next_seq[c]       := s;
    unacked_seq[c]    := s;
    in_service[c]     := true;
    expected_seq[c]   := s;
    expected_ghost[c] := next_ghost[c];
    rebase(c, s, 0);
  end;
end;

-- The operator flushes a destination in the step in which its far end goes
-- out of service, and the network loses what it holds for that far end. A
-- flush of a live destination would give every state a way out and hide a
-- stuck ring, so only a far end that may fail is ever flushed.
ruleset c: conn_t do
  rule "far end out of service"
    may_fail[c] & enabled[c]
  ==>
  begin
    if exists i: index_t do
         i < ring_count & ring[i].conn = c & ring[i].marked
       end then
      cover "flush during a replay of the destination" true;
    end;
    in_service[c] := false;
    lose_messages(c);

    if FAULT != 2 then
      enabled[c] := false;
      for i: index_t do
        if i < ring_count & ring[i].conn = c then
          ring[i].tag_valid := false;
          ring[i].request   := false;
          ring[i].flushed   := true;
        end;
      end;
      unacked_seq[c]    := next_seq[c];
      expected_seq[c]   := next_seq[c];
      expected_ghost[c] := next_ghost[c];
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Partition
-- ----------------------------------------------------------------------------
ruleset c: conn_t do
  rule "send new frame"
    enabled[c] & ring_count < RING_FRAMES
    & !replay_busy() & !replay_requested()
  ==>
  begin
    ring[ring_count].conn      := c;
    ring[ring_count].seq       := next_seq[c];
    ring[ring_count].ghost     := next_ghost[c];
    ring[ring_count].tag_valid := true;
    ring[ring_count].request   := false;
    ring[ring_count].marked    := false;
    ring[ring_count].flushed   := false;
    ring_count := ring_count + 1;
    send_frame(c, next_seq[c], next_ghost[c]);

    next_seq[c]   := (next_seq[c] + 1) % SEQ_MOD;
    next_ghost[c] := (next_ghost[c] + 1) % GHOST_MOD;
    expire_messages(c);
    rebase(c, 1, 1);
  end;
end;

ruleset i: index_t do
  rule "replay pick"
    i < ring_count & ring[i].request & !replay_busy()
  ==>
  begin
    ring[i].marked  := true;
    ring[i].request := false;
  end;

  rule "replay send"
    i < ring_count & ring[i].marked
  ==>
  begin
    send_frame(ring[i].conn, ring[i].seq, ring[i].ghost);
    ring[i].marked := false;
  end;
end;

rule "retransmit timer"
  FAULT != 1 & ring_count > 0
  & ring[0].tag_valid & !ring[0].marked & !ring[0].request
==>
begin
  ring[0].request := true;
end;

rule "reclaim head"
  ring_count > 0 & !ring[0].tag_valid & !ring[0].marked
==>
var c: conn_t;
begin
  c := ring[0].conn;
  if ring[0].ghost != freed_ghost[c] then
    error "frame freed twice or out of order";
  end;
  if !ring[0].flushed & !far_end_has(c, ring[0].ghost) then
    error "frame freed before the far end has it";
  end;
  freed_ghost[c] := (freed_ghost[c] + 1) % GHOST_MOD;

  for i: index_t do
    if i + 1 < ring_count then
      ring[i] := ring[i + 1];
    end;
  end;
  ring_count := ring_count - 1;
  undefine ring[ring_count];
end;

-- ----------------------------------------------------------------------------
-- Partition takes an acknowledge record
-- ----------------------------------------------------------------------------
ruleset s: record_slot_t do
  rule "take ACK"
    records[s].full & !records[s].nak
  ==>
  var c: conn_t;
      n: seq_t;
      cleared: count_t;
  begin
    c := records[s].conn;
    n := records[s].seq;
    clear_record(s);

    if in_window(c, n) then
      cleared := 0;
      for i: index_t do
        if i < ring_count & ring[i].conn = c & ring[i].tag_valid
           & (ring[i].seq + SEQ_MOD - unacked_seq[c]) % TAG_MOD
             <= (n + SEQ_MOD - unacked_seq[c]) % TAG_MOD then
          if !far_end_has(c, ring[i].ghost) then
            error "ACK frees a frame that the far end does not have";
          end;
          if ring[i].marked then
            cover "ACK during the replay of its frame" true;
          end;
          ring[i].tag_valid := false;
          ring[i].request   := false;
          cleared := cleared + 1;
        end;
      end;
      if cleared != seq_distance(unacked_seq[c], n) + 1 then
        error "ACK in the window does not match its frames";
      end;
      unacked_seq[c] := (n + 1) % SEQ_MOD;
    end;
  end;

  rule "take NAK"
    records[s].full & records[s].nak
  ==>
  var c: conn_t;
      n: seq_t;
      g: ghost_t;
      matches: count_t;
      hit: index_t;
  begin
    c := records[s].conn;
    n := records[s].seq;
    g := records[s].ghost;
    clear_record(s);

    matches := 0;
    for i: index_t do
      if i < ring_count & ring[i].conn = c & ring[i].tag_valid
         & ring[i].seq % TAG_MOD = n % TAG_MOD then
        matches := matches + 1;
        hit := i;
      end;
    end;

    if in_window(c, n) | FAULT = 3 then
      if matches > 1 then
        error "NAK matches two tags";
      end;
      if matches = 0 & FAULT != 3 then
        error "NAK in the window matches no tag";
      end;

      if matches = 1 then
        if ring[hit].ghost != g then
          error "NAK replays a frame that it does not name";
        end;
        if !ring[hit].marked then
          ring[hit].request := true;
        else
          cover "NAK absorbed during a replay" true;
        end;
      end;
    elsif matches = 1 then
      cover "stale NAK whose low bits match a tag" true;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Far end
-- ----------------------------------------------------------------------------
-- The far end answers every frame at once. An answer that is delayed or
-- merged with a later one is the same as one held or lost by the network.
ruleset s: frame_slot_t do
  rule "far end takes frame"
    frames[s].full & in_service[frames[s].conn]
  ==>
  var c: conn_t;
      ahead: seq_t;
  begin
    c := frames[s].conn;
    ahead := seq_distance(expected_seq[c], frames[s].seq);

    if ahead = 0 then
      if frames[s].ghost != expected_ghost[c] then
        error "far end delivers a frame out of order or twice";
      end;
      expected_seq[c]   := (expected_seq[c] + 1) % SEQ_MOD;
      expected_ghost[c] := (expected_ghost[c] + 1) % GHOST_MOD;
    end;
    clear_frame(s);

    if ahead >= SEQ_MOD - FRAME_LIFETIME then
      cover "far end takes an old frame" true;
    end;
    if ahead = 0 | ahead >= SEQ_MOD - FRAME_LIFETIME then
      send_record(c, false, (expected_seq[c] + SEQ_MOD - 1) % SEQ_MOD,
                  (expected_ghost[c] + GHOST_MOD - 1) % GHOST_MOD);
    elsif ahead < RING_FRAMES then
      send_record(c, true, expected_seq[c], expected_ghost[c]);
    else
      error "far end takes a frame outside every window";
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Network faults
-- ----------------------------------------------------------------------------
ruleset s: frame_slot_t do
  rule "lose frame"
    frames[s].full
  ==>
  begin
    clear_frame(s);
  end;
end;

ruleset s: record_slot_t do
  rule "lose record"
    records[s].full
  ==>
  begin
    clear_record(s);
  end;
end;

ruleset s: frame_slot_t; t: frame_slot_t do
  rule "duplicate frame"
    frames[s].full & !frames[t].full
  ==>
  begin
    frames[t] := frames[s];
  end;
end;

ruleset s: record_slot_t; t: record_slot_t do
  rule "duplicate record"
    records[s].full & !records[t].full
  ==>
  begin
    records[t] := records[s];
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "request only on an unacknowledged frame"
  forall i: index_t do
    i < ring_count & ring[i].request -> ring[i].tag_valid
  end;

invariant "one tag for every frame in the window"
  forall c: conn_t do
    seq_distance(unacked_seq[c], next_seq[c]) = tags_held(c)
  end;

invariant "a tag only for a frame in the window"
  forall i: index_t do
    i < ring_count & ring[i].tag_valid -> in_window(ring[i].conn, ring[i].seq)
  end;

invariant "far end never passes the partition"
  forall c: conn_t do
    enabled[c] ->
      seq_distance(unacked_seq[c], expected_seq[c])
        <= seq_distance(unacked_seq[c], next_seq[c])
  end;

cover "ring full"
  ring_count = RING_FRAMES;

cover "both connections in the ring"
  exists i: index_t do
    exists j: index_t do
      i < ring_count & j < ring_count & ring[i].conn != ring[j].conn
    end
  end;

liveness "every frame is freed"
  ring_count = 0;
