-- ============================================================================
-- mtp_ack_pipeline.m : mtp_ackfree and mtp_replay cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  CONNECTIONS     : 2;
  SEQ_MOD         : 8;
  TAG_MOD         : 4;
  DESCRIPTORS     : 4;
  RING_WORDS      : 10;
  FRAME_WORDS_MIN : 2;
  FRAME_WORDS_MAX : 3;

  -- 0 checks the design. The other values each put in one wrong rule, to show
  -- that the checks can fail: 1 lets the head pass a marked frame, 2 keeps
  -- the request bits that an ACK should clear, 3 lets a NAK set a request
  -- bit that the pick clears, 4 matches a NAK on its tag bits without the
  -- window check, 5 lets the timer set a request bit that an ACK clears, and
  -- 6 reads unacked_seq one cycle late.
  FAULT           : 0;

type
  conn_t     : scalarset(CONNECTIONS);
  seq_t      : 0..SEQ_MOD - 1;
  low_t      : 0..TAG_MOD - 1;
  position_t : 0..DESCRIPTORS - 1;
  count_t    : 0..DESCRIPTORS;
  length_t   : FRAME_WORDS_MIN..FRAME_WORDS_MAX;
  words_t    : 0..RING_WORDS;
  left_t     : 0..FRAME_WORDS_MAX;
  record_t   : enum { NO_RECORD, ACK, NAK };
  frame_t    : enum { NEW_FRAME, REPLAY };

  -- Descriptors are freed only at the ring head, so the free list hands them
  -- out in ring order. A descriptor is held at its position from the head
  -- (0 is the oldest frame), positions desc_count and up are free.
  descriptor_t : record
    tag_valid  : boolean;
    tag_conn   : conn_t;
    tag_low    : low_t;
    tag_length : length_t;
    request    : boolean;
    marked     : boolean;
    ram_seq    : seq_t;

    -- a replay is owed for this frame, which the design does not hold
    asked      : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  next_seq       : array [conn_t] of seq_t;
  unacked_seq    : array [conn_t] of seq_t;
  unacked_before : array [conn_t] of seq_t;
  desc           : array [position_t] of descriptor_t;
  desc_count     : count_t;
  ring_used      : words_t;

  prep_valid     : boolean;
  prep_kind      : frame_t;
  prep_position  : position_t;

  port_valid     : boolean;
  port_kind      : frame_t;
  port_position  : position_t;
  port_left      : left_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
function seq_distance(first: seq_t; last: seq_t): seq_t;
begin
  return (last + SEQ_MOD - first) % SEQ_MOD;
end;

function in_window(c: conn_t; n: seq_t; base: seq_t): boolean;
begin
  return seq_distance(base, n) < seq_distance(base, next_seq[c]);
end;

-- The far end cannot name a frame whose last word has not passed the ring.
function unsent(c: conn_t; n: seq_t): boolean;
begin
  return (prep_valid & prep_kind = NEW_FRAME
          & desc[prep_position].tag_conn = c & desc[prep_position].ram_seq = n)
       | (port_valid & port_kind = NEW_FRAME
          & desc[port_position].tag_conn = c & desc[port_position].ram_seq = n);
end;

function oldest_request(): position_t;
var found: boolean;
    p: position_t;
begin
  found := false;
  p := 0;
  for q: position_t do
    if !found & desc[q].request then
      found := true;
      p := q;
    end;
  end;
  return p;
end;

function any_request(): boolean;
begin
  return exists q: position_t do desc[q].request end;
end;

function tags_held(c: conn_t): count_t;
var k: count_t;
begin
  k := 0;
  for p: position_t do
    if desc[p].tag_valid & desc[p].tag_conn = c then
      k := k + 1;
    end;
  end;
  return k;
end;

function frame_boundary(): boolean;
begin
  return !prep_valid & (!port_valid | port_left <= 2);
end;

function can_build(): boolean;
begin
  return frame_boundary() & !any_request()
       & desc_count < DESCRIPTORS & ring_used + FRAME_WORDS_MAX <= RING_WORDS;
end;

procedure free_fields(p: position_t);
begin
  desc[p].tag_valid := false;
  undefine desc[p].tag_conn;
  undefine desc[p].tag_low;
  undefine desc[p].tag_length;
  undefine desc[p].ram_seq;
  undefine desc[p].asked;
end;

-- Freeing the head renumbers every descriptor by one. The freed one goes to
-- the end of the free list with whatever request and mark bits it still has.
procedure rotate_descriptors();
var first: descriptor_t;
begin
  first := desc[0];
  for p: position_t do
    if p + 1 < DESCRIPTORS then
      desc[p] := desc[p + 1];
    end;
  end;
  desc[DESCRIPTORS - 1] := first;
  free_fields(DESCRIPTORS - 1);
  if prep_valid then
    prep_position := (prep_position + DESCRIPTORS - 1) % DESCRIPTORS;
  end;
  if port_valid then
    port_position := (port_position + DESCRIPTORS - 1) % DESCRIPTORS;
  end;
end;

-- Every rule depends only on differences of sequence numbers and on the
-- low tag bits of those differences, so each connection is rotated to keep
-- next_seq at zero.
procedure rebase(c: conn_t);
begin
  next_seq[c]    := seq_distance(1, next_seq[c]);
  unacked_seq[c] := seq_distance(1, unacked_seq[c]);
  if FAULT = 6 then
    unacked_before[c] := seq_distance(1, unacked_before[c]);
  end;
  for p: position_t do
    if p < desc_count & desc[p].tag_conn = c then
      desc[p].ram_seq := seq_distance(1, desc[p].ram_seq);
      desc[p].tag_low := desc[p].ram_seq % TAG_MOD;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------
startstate "reset"
begin
  for c: conn_t do
    next_seq[c]    := 0;
    unacked_seq[c] := 0;
    if FAULT = 6 then
      unacked_before[c] := 0;
    else
      undefine unacked_before[c];
    end;
  end;
  for p: position_t do
    free_fields(p);
    desc[p].request := false;
    desc[p].marked  := false;
  end;
  desc_count := 0;
  ring_used  := 0;
  prep_valid := false;
  undefine prep_kind;
  undefine prep_position;
  port_valid := false;
  undefine port_kind;
  undefine port_position;
  port_left  := 0;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------
-- code 0 is no record, 1 to SEQ_MOD an ACK and the rest a NAK of
-- sequence (code - 1) % SEQ_MOD. frame 0 offers no new frame, otherwise one
-- of FRAME_WORDS_MIN + frame - 1 words.
ruleset rc: conn_t; code: 0..2 * SEQ_MOD; nc: conn_t;
        frame: 0..FRAME_WORDS_MAX - FRAME_WORDS_MIN + 1; timer: boolean do
  rule "cycle"
    (timer -> desc_count > 0 & desc[0].tag_valid & !desc[0].marked)
    & (frame > 0 -> can_build())
    & (code > 0 & code <= SEQ_MOD
       -> in_window(rc, (code - 1) % SEQ_MOD, unacked_seq[rc]))
    & (code > 0 -> !unsent(rc, (code - 1) % SEQ_MOD))
  ==>
  var
    next_desc      : array [position_t] of descriptor_t;
    next_unacked   : seq_t;
    window_base    : seq_t;
    nak_set        : array [position_t] of boolean;
    timer_set      : array [position_t] of boolean;
    ack_clear      : array [position_t] of boolean;
    pick_clear     : array [position_t] of boolean;
    cleared        : count_t;
    matches        : count_t;
    hit            : position_t;
    pick_allowed   : boolean;
    picked         : boolean;
    pick           : position_t;
    built          : boolean;
    built_position : position_t;
    reclaim        : boolean;
    new_ending     : boolean;
    kind           : record_t;
    rn             : seq_t;
    offer          : boolean;
    nl             : length_t;
  begin
    if code = 0 then
      kind := NO_RECORD;
    elsif code <= SEQ_MOD then
      kind := ACK;
    else
      kind := NAK;
    end;
    rn    := (code + SEQ_MOD - 1) % SEQ_MOD;
    offer := frame > 0;
    if offer then
      nl := FRAME_WORDS_MIN + frame - 1;
    end;

    next_desc := desc;
    for p: position_t do
      nak_set[p]    := false;
      timer_set[p]  := false;
      ack_clear[p]  := false;
      pick_clear[p] := false;
    end;
    picked := false;
    built  := false;

    -- frame boundary
    pick_allowed := frame_boundary();
    if pick_allowed & any_request() then
      picked := true;
      pick   := oldest_request();
    end;

    -- acknowledge stage
    if FAULT = 6 then
      window_base := unacked_before[rc];
    else
      window_base := unacked_seq[rc];
    end;
    next_unacked := unacked_seq[rc];

    if kind = ACK & in_window(rc, rn, window_base) then
      cleared := 0;
      for p: position_t do
        if desc[p].tag_valid & desc[p].tag_conn = rc
           & (desc[p].tag_low + TAG_MOD - window_base % TAG_MOD) % TAG_MOD
             <= (rn + SEQ_MOD - window_base) % TAG_MOD then
          next_desc[p].tag_valid := false;
          if FAULT != 2 then
            ack_clear[p] := true;
          end;
          cleared := cleared + 1;
        end;
      end;
      if cleared != seq_distance(window_base, rn) + 1 then
        error "ACK in the window does not match its tags";
      end;
      next_unacked := (rn + 1) % SEQ_MOD;
    end;

    if kind = NAK then
      matches := 0;
      for p: position_t do
        if desc[p].tag_valid & desc[p].tag_conn = rc
           & desc[p].tag_low = rn % TAG_MOD then
          matches := matches + 1;
          hit := p;
        end;
      end;

      if in_window(rc, rn, window_base) | FAULT = 4 then
        if matches > 1 then
          error "NAK matches two tags";
        end;
        if matches = 0 & FAULT != 4 then
          error "NAK in the window matches no tag";
        end;

        if matches = 1 then
          if desc[hit].ram_seq != rn then
            error "stale NAK replays a newer frame through the tag bits";
          end;
          if desc[hit].marked then
            cover "NAK absorbed during a replay" true;
          else
            nak_set[hit] := true;
          end;
          if picked & pick = hit then
            cover "NAK in the cycle its frame is picked" true;
          end;
          if !desc[hit].marked & !(picked & pick = hit) then
            next_desc[hit].asked := true;
          end;
        end;
      elsif matches = 1 then
        cover "stale NAK whose low bits match a tag" true;
      end;
    end;

    -- retransmit timer
    if timer then
      timer_set[0] := true;
      if !(picked & pick = 0) then
        next_desc[0].asked := true;
      end;
    end;

    -- replay pick
    if picked then
      if pick >= desc_count then
        error "freed descriptor picked for replay";
      end;
      if !desc[pick].asked then
        error "frame replayed twice for one request";
      end;
      next_desc[pick].marked := true;
      next_desc[pick].asked  := false;
      pick_clear[pick]       := true;
    end;

    -- new frame
    if offer then
      built          := true;
      built_position := desc_count;
      next_desc[built_position].tag_valid  := true;
      next_desc[built_position].tag_conn   := nc;
      next_desc[built_position].tag_low    := next_seq[nc] % TAG_MOD;
      next_desc[built_position].tag_length := nl;
      next_desc[built_position].ram_seq    := next_seq[nc];
      next_desc[built_position].asked      := false;
    end;

    -- request map, clears first
    for p: position_t do
      if FAULT = 3 & nak_set[p] & pick_clear[p] then
        next_desc[p].request := true;
      elsif FAULT = 5 & timer_set[p] & ack_clear[p] then
        next_desc[p].request := true;
      elsif ack_clear[p] | pick_clear[p] then
        next_desc[p].request := false;
      elsif nak_set[p] | timer_set[p] then
        next_desc[p].request := true;
      end;
    end;

    if timer & ack_clear[0] then
      cover "timer and ACK on the head in one cycle" true;
    end;
    if picked & ack_clear[pick] then
      cover "ACK in the cycle its frame is picked" true;
    end;

    -- ring port
    new_ending := port_valid & port_left = 1 & port_kind = NEW_FRAME;
    if port_valid then
      if port_position >= desc_count then
        error "ring port works on a freed descriptor";
      end;
      if port_left = 1 & port_kind = REPLAY then
        next_desc[port_position].marked := false;
      end;
    end;

    -- ring head
    reclaim := desc_count > 0 & !desc[0].tag_valid
             & (!desc[0].marked | FAULT = 1);

    -- commit registers
    if FAULT = 6 then
      for c: conn_t do
        unacked_before[c] := unacked_seq[c];
      end;
    end;
    if kind = ACK then
      unacked_seq[rc] := next_unacked;
    end;
    desc := next_desc;

    if port_valid then
      port_left := port_left - 1;
      if port_left = 0 then
        port_valid := false;
        undefine port_kind;
        undefine port_position;
      end;
    end;

    if prep_valid then
      if port_valid then
        error "picked frame waits for the ring port";
      end;
      if new_ending & prep_kind = REPLAY then
        cover "replay right behind a new frame" true;
      end;
      if prep_position >= desc_count then
        error "descriptor read of a freed descriptor";
      end;
      port_valid    := true;
      port_kind     := prep_kind;
      port_position := prep_position;
      port_left     := desc[prep_position].tag_length;
      prep_valid    := false;
      undefine prep_kind;
      undefine prep_position;
    end;

    if picked then
      prep_valid    := true;
      prep_kind     := REPLAY;
      prep_position := pick;
    end;
    if built then
      prep_valid    := true;
      prep_kind     := NEW_FRAME;
      prep_position := built_position;
      desc_count    := desc_count + 1;
      ring_used     := ring_used + nl;
      next_seq[nc]  := (next_seq[nc] + 1) % SEQ_MOD;
      rebase(nc);
    end;

    if reclaim then
      ring_used  := ring_used - desc[0].tag_length;
      desc_count := desc_count - 1;
      rotate_descriptors();
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "one tag for every frame in flight"
  forall c: conn_t do
    forall k: seq_t do
      k < seq_distance(unacked_seq[c], next_seq[c]) ->
        exists p: position_t do
          p < desc_count & desc[p].tag_valid & desc[p].tag_conn = c
          & desc[p].ram_seq = (unacked_seq[c] + k) % SEQ_MOD
        end
    end
    & seq_distance(unacked_seq[c], next_seq[c]) = tags_held(c)
  end;

invariant "tag only on a descriptor in use"
  forall p: position_t do
    desc[p].tag_valid -> p < desc_count
  end;

invariant "request only on an unacknowledged frame"
  forall p: position_t do
    desc[p].request -> p < desc_count & desc[p].tag_valid
  end;

invariant "every replay request is served"
  forall p: position_t do
    p < desc_count & desc[p].tag_valid & desc[p].asked
      -> desc[p].request | desc[p].marked
  end;

invariant "head never passes a marked frame"
  forall p: position_t do
    desc[p].marked -> p < desc_count
  end;

cover "all descriptors in use"
  desc_count = DESCRIPTORS;

cover "ring words run out before descriptors"
  desc_count < DESCRIPTORS & ring_used + FRAME_WORDS_MAX > RING_WORDS;

cover "one connection holds every tag"
  exists c: conn_t do seq_distance(unacked_seq[c], next_seq[c]) = TAG_MOD end;

cover "two frames marked"
  exists p: position_t do
    exists q: position_t do p != q & desc[p].marked & desc[q].marked end
  end;

liveness "pipeline drains"
  desc_count = 0 & !prep_valid & !port_valid;
