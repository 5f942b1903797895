// ============================================================================
// mtp_ackfree.sv : connection state, tags, ring head and replay requests
// ============================================================================

module mtp_ackfree
  import mtp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Acknowledge record, registered at the pins
  input  logic                    ack_valid,
  input  logic                    ack_nak,
  input  logic [CONN_BITS-1:0]    ack_conn,
  input  logic [SEQ_BITS-1:0]     ack_seq,

  // Connection control
  input  logic                    conn_start,
  input  logic [CONN_BITS-1:0]    conn_start_conn,
  input  logic [SEQ_BITS-1:0]     conn_start_seq,
  input  logic                    conn_flush,
  input  logic [CONN_BITS-1:0]    conn_flush_conn,
  input  logic [19:0]             retx_limit,
  output logic [DESTINATIONS-1:0] conn_enable,

  // Frame builder
  input  logic                    assign_valid,
  input  logic [CONN_BITS-1:0]    assign_conn,
  input  logic [4:0]              assign_words,
  output logic [SEQ_BITS-1:0]     assign_seq,
  output logic                    admit_ok,
  output logic [TAG_BITS-1:0]     tag_tail,
  output logic                    assign_hold,
  input  logic                    frame_done,
  input  logic [TAG_BITS-1:0]     frame_done_tag,

  // Replay reader and egress
  output logic [DESCRIPTORS-1:0]  eligible,
  output logic [DESCRIPTORS-1:0]  nak_hit,
  input  logic                    replay_start,
  input  logic [TAG_BITS-1:0]     replay_start_tag,
  input  logic                    replay_sent,
  input  logic [TAG_BITS-1:0]     replay_sent_tag,

  // Register reads and counters
  input  logic [CONN_BITS-1:0]    state_conn,
  output logic [SEQ_BITS-1:0]     state_unacked,
  output logic [5:0]              state_outstanding,
  output logic                    ack_stale,
  output logic                    nak_dropped
);

  localparam int RING_ADMIT = RING_WORDS - FRAME_WORDS_MAX;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  // next_seq is kept as unacked_seq plus the number of frames in the window.
  // The count is at most 32, so the window check is an equality on the upper
  // eleven bits and a 5-bit compare, which keeps the acknowledge loop within
  // one cycle.
  logic [SEQ_BITS-1:0]        unacked_q     [DESTINATIONS];
  logic [5:0]                 outstanding_q [DESTINATIONS];
  logic [DESTINATIONS-1:0]    enable_q;

  logic [DESCRIPTORS-1:0]     tag_valid_q;
  logic [DESCRIPTORS-1:0][CONN_BITS-1:0] tag_conn_q;
  logic [DESCRIPTORS-1:0][TAG_BITS-1:0]  tag_seq_q;
  logic [4:0]                 tag_words_q   [DESCRIPTORS];
  logic [DESCRIPTORS-1:0]     tag_done_q;
  logic [DESCRIPTORS-1:0]     request_q;
  logic [DESCRIPTORS-1:0]     marked_q;

  logic [TAG_BITS-1:0]        tag_head_q;
  logic [TAG_BITS-1:0]        tag_tail_q;
  logic [5:0]                 tag_count_q;
  logic [8:0]                 ring_used_q;
  logic [19:0]                timer_q;

  // --------------------------------------------------------------------------
  // Flush and start
  // --------------------------------------------------------------------------
  // The flush reads next_seq in the command cycle and applies it in the next
  // one. An acknowledge in between leaves next_seq as it was, and the framer
  // takes no new frame in either cycle, so the value read stays exact.
  logic                       flush_ok;
  logic                       flush_apply_q;
  logic [CONN_BITS-1:0]       flush_conn_q;
  logic [SEQ_BITS-1:0]        flush_unacked_q;
  logic [5:0]                 flush_outstanding_q;
  logic [SEQ_BITS-1:0]        flush_seq;
  logic [DESCRIPTORS-1:0]     flush_clear;
  logic                       start_ok;

  assign flush_ok = conn_flush && int'(conn_flush_conn) < DESTINATIONS;
  assign start_ok = conn_start && int'(conn_start_conn) < DESTINATIONS;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_apply_q <= 1'b0;
    end else begin
      flush_apply_q <= flush_ok;
    end
    flush_conn_q        <= conn_flush_conn;
    flush_unacked_q     <= unacked_q[conn_flush_conn];
    flush_outstanding_q <= outstanding_q[conn_flush_conn];
  end

  assign flush_seq   = flush_unacked_q + SEQ_BITS'(flush_outstanding_q);

  assign assign_hold = conn_flush || flush_apply_q;

  always_comb begin
    for (int tag = 0; tag < DESCRIPTORS; tag++) begin
      flush_clear[tag] = flush_apply_q && tag_valid_q[tag] && tag_conn_q[tag] == flush_conn_q;
    end
  end

  // --------------------------------------------------------------------------
  // Record read stage
  // --------------------------------------------------------------------------
  // The record registered at the pins reads its connection here and is
  // applied in the next cycle. A record ahead of it on the same connection,
  // and a flush, start or new frame in this cycle, are forwarded into the
  // read, so back-to-back records see each other with no bubble.
  logic                       rec_valid_q;
  logic                       rec_nak_q;
  logic [CONN_BITS-1:0]       rec_conn_q;
  logic [DESTINATIONS-1:0]    rec_conn_hot_q;
  logic [TAG_BITS-1:0]        rec_seq_q;
  logic [SEQ_BITS-1:0]        rec_next_q;
  logic [TAG_BITS-1:0]        rec_unacked_q;
  logic                       rec_window_q;
  logic [TAG_BITS-1:0]        rec_offset_q;
  logic [5:0]                 rec_outstanding_q;
  logic [SEQ_BITS-1:0]        stored_unacked;
  logic [5:0]                 stored_outstanding;
  logic [TAG_BITS-1:0]        base_low;
  logic [SEQ_BITS-TAG_BITS-1:0] seq_high_less;
  logic                       assign_here;
  logic                       forward;
  logic                       emptied;
  logic                       read_near;
  logic [TAG_BITS-1:0]        read_offset;
  logic [TAG_BITS-1:0]        forward_offset;
  logic [TAG_BITS-1:0]        stored_offset;
  logic [5:0]                 read_outstanding;
  logic                       forward_below;
  logic                       forward_upto;
  logic                       stored_below;
  logic                       stored_upto;
  logic                       read_window;
  logic                       ack_apply;
  logic [5:0]                 ack_remaining;

  assign stored_unacked     = unacked_q[ack_conn];
  assign stored_outstanding = outstanding_q[ack_conn];
  assign assign_here        = assign_valid && assign_conn == ack_conn;
  assign forward            = ack_apply && rec_conn_q == ack_conn;

  // A flushed or started connection has an empty window, so the distance
  // read with it does not matter.
  assign emptied            = (flush_apply_q && flush_conn_q == ack_conn)
                           || (start_ok && conn_start_conn == ack_conn && !enable_q[ack_conn]);

  // The sequence is within 32 of a base when its low five bits borrow at
  // most once from equal upper bits, so no 16-bit subtract is needed. Both
  // bases are compared before the late forward select.
  function automatic logic near(input logic [SEQ_BITS-1:0] value, input logic [SEQ_BITS-TAG_BITS-1:0] value_high_less, input logic [SEQ_BITS-1:0] base);
    if (value[TAG_BITS-1:0] < base[TAG_BITS-1:0]) begin
      return value_high_less == base[SEQ_BITS-1:TAG_BITS];
    end
    return value[SEQ_BITS-1:TAG_BITS] == base[SEQ_BITS-1:TAG_BITS];
  endfunction

  assign seq_high_less      = ack_seq[SEQ_BITS-1:TAG_BITS] - 1'b1;
  assign read_near          = forward ? near(ack_seq, seq_high_less, rec_next_q) : near(ack_seq, seq_high_less, stored_unacked);
  assign forward_offset     = ack_seq[TAG_BITS-1:0] - rec_next_q[TAG_BITS-1:0];
  assign stored_offset      = ack_seq[TAG_BITS-1:0] - stored_unacked[TAG_BITS-1:0];
  assign read_offset        = forward ? forward_offset : stored_offset;
  assign base_low           = forward ? rec_next_q[TAG_BITS-1:0] : stored_unacked[TAG_BITS-1:0];

  always_comb begin
    if (emptied) begin
      read_outstanding = '0;
    end else if (forward) begin
      read_outstanding = ack_remaining + 6'(assign_here);
    end else begin
      read_outstanding = stored_outstanding + 6'(assign_here);
    end
  end

  // The window check of the apply stage is formed here, so the acknowledge
  // loop starts from a flop. Each base is compared with and without a new
  // frame ahead of the late forward and new-frame selects. A count of at
  // most 32 plus one never wraps, so the second compare is a less-or-equal.
  assign forward_below      = {1'b0, forward_offset} < ack_remaining;
  assign forward_upto       = {1'b0, forward_offset} <= ack_remaining;
  assign stored_below       = {1'b0, stored_offset} < stored_outstanding;
  assign stored_upto        = {1'b0, stored_offset} <= stored_outstanding;
  assign read_window        = int'(ack_conn) < DESTINATIONS && read_near && !emptied
                           && (assign_here ? (forward ? forward_upto : stored_upto) : (forward ? forward_below : stored_below));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid_q <= 1'b0;
    end else begin
      rec_valid_q <= ack_valid;
    end
    rec_nak_q         <= ack_nak;
    rec_conn_q        <= ack_conn;
    rec_conn_hot_q    <= DESTINATIONS'(1) << ack_conn;
    rec_seq_q         <= ack_seq[TAG_BITS-1:0];
    rec_next_q        <= ack_seq + SEQ_BITS'(1);
    rec_unacked_q     <= base_low;
    rec_window_q      <= read_window;
    rec_offset_q      <= read_offset;
    rec_outstanding_q <= read_outstanding;
  end

  // The NAK match for the descriptor read is taken from the pin register
  // without the window check, so the read starts in this cycle. The request
  // itself is set one cycle later, still before the replay start decision.
  always_comb begin
    for (int tag = 0; tag < DESCRIPTORS; tag++) begin
      nak_hit[tag] = ack_valid
                  && ack_nak
                  && tag_valid_q[tag]
                  && tag_done_q[tag]
                  && !marked_q[tag]
                  && tag_conn_q[tag] == ack_conn
                  && tag_seq_q[tag] == ack_seq[TAG_BITS-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Record apply stage
  // --------------------------------------------------------------------------
  logic [TAG_BITS-1:0]        distance;
  logic                       in_window;
  logic                       nak_apply;

  assign distance      = rec_offset_q;
  assign in_window     = rec_window_q;

  assign ack_apply     = rec_valid_q && !rec_nak_q && in_window;
  assign nak_apply     = rec_valid_q && rec_nak_q && in_window;
  assign ack_remaining = rec_outstanding_q - {1'b0, distance} - 6'd1;

  // Every frame of a connection in the window has a valid tag, and at most 32
  // are in flight, so the low five sequence bits name one frame exactly.
  logic [DESCRIPTORS-1:0]     conn_match;
  logic [DESCRIPTORS-1:0]     covered;
  logic [DESCRIPTORS-1:0]     seq_match;
  logic [TAG_BITS-1:0]        offset        [DESCRIPTORS];
  logic [DESCRIPTORS-1:0]     ack_clear;
  logic [DESCRIPTORS-1:0]     nak_set;

  always_comb begin
    for (int tag = 0; tag < DESCRIPTORS; tag++) begin
      conn_match[tag] = tag_valid_q[tag] && tag_conn_q[tag] == rec_conn_q;
      offset[tag]     = tag_seq_q[tag] - rec_unacked_q;
      covered[tag]    = conn_match[tag] && offset[tag] <= distance;
      seq_match[tag]  = conn_match[tag] && tag_seq_q[tag] == rec_seq_q;
    end
  end

  assign ack_clear   = ack_apply ? covered : '0;
  assign nak_set     = nak_apply ? seq_match & ~marked_q : '0;

  assign ack_stale   = rec_valid_q && !rec_nak_q && !in_window;
  assign nak_dropped = rec_valid_q && rec_nak_q && (!in_window || seq_match == '0);

  // --------------------------------------------------------------------------
  // Sequence number of a new frame
  // --------------------------------------------------------------------------
  // The sequence number of a new frame is next_seq at its pop. The state is
  // sampled then and the sum is formed in the next cycle, where an
  // acknowledge in between no longer matters. The tag needs only the low
  // five bits, which a 5-bit add gives in the pop cycle.
  logic [SEQ_BITS-1:0]        assign_unacked_q;
  logic [5:0]                 assign_outstanding_q;
  logic [TAG_BITS-1:0]        assign_tag_seq;

  always_ff @(posedge clk) begin
    if (assign_valid) begin
      assign_unacked_q     <= unacked_q[assign_conn];
      assign_outstanding_q <= outstanding_q[assign_conn];
    end
  end

  assign assign_seq     = assign_unacked_q + SEQ_BITS'(assign_outstanding_q);
  assign assign_tag_seq = unacked_q[assign_conn][TAG_BITS-1:0] + outstanding_q[assign_conn][TAG_BITS-1:0];

  // --------------------------------------------------------------------------
  // Connection state update
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int conn = 0; conn < DESTINATIONS; conn++) begin
        unacked_q[conn]     <= '0;
        outstanding_q[conn] <= '0;
      end
      enable_q <= '0;
    end else begin
      for (int conn = 0; conn < DESTINATIONS; conn++) begin
        if (start_ok && int'(conn_start_conn) == conn && !enable_q[conn]) begin
          unacked_q[conn]     <= conn_start_seq;
          outstanding_q[conn] <= '0;
          enable_q[conn]      <= 1'b1;
        end else if (flush_apply_q && int'(flush_conn_q) == conn) begin
          unacked_q[conn]     <= flush_seq;
          outstanding_q[conn] <= '0;
          enable_q[conn]      <= 1'b0;
        end else if (ack_apply && rec_conn_hot_q[conn]) begin
          unacked_q[conn]     <= rec_next_q;
          outstanding_q[conn] <= ack_remaining + 6'(assign_valid && int'(assign_conn) == conn);
        end else if (assign_valid && int'(assign_conn) == conn) begin
          outstanding_q[conn] <= outstanding_q[conn] + 6'd1;
        end
      end
    end
  end

  assign conn_enable       = enable_q;
  assign state_unacked     = unacked_q[state_conn];
  assign state_outstanding = outstanding_q[state_conn];

  // --------------------------------------------------------------------------
  // Ring head
  // --------------------------------------------------------------------------
  logic                       reclaim;
  logic [4:0]                 head_words;

  assign head_words = tag_words_q[tag_head_q];

  // The head moves past one acknowledged frame a cycle, and never past a
  // frame that is still being written or replayed.
  assign reclaim    = tag_count_q != 6'd0
                   && !tag_valid_q[tag_head_q]
                   && tag_done_q[tag_head_q]
                   && !marked_q[tag_head_q];

  assign admit_ok   = tag_count_q != 6'(DESCRIPTORS) && int'(ring_used_q) <= RING_ADMIT;
  assign tag_tail   = tag_tail_q;

  // The ring count follows allocation and reclaim by one cycle, which keeps
  // the pop and the head mux off its adder. Pops are at least two cycles
  // apart, so the next admission already sees the allocation.
  logic [4:0]                 alloc_words_q;
  logic [4:0]                 reclaim_words_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_head_q      <= '0;
      tag_tail_q      <= '0;
      tag_count_q     <= '0;
      alloc_words_q   <= '0;
      reclaim_words_q <= '0;
      ring_used_q     <= '0;
    end else begin
      if (reclaim) begin
        tag_head_q <= tag_head_q + TAG_BITS'(1);
      end
      if (assign_valid) begin
        tag_tail_q <= tag_tail_q + TAG_BITS'(1);
      end
      tag_count_q     <= tag_count_q + 6'(assign_valid) - 6'(reclaim);
      alloc_words_q   <= assign_valid ? assign_words : 5'd0;
      reclaim_words_q <= reclaim ? head_words : 5'd0;
      ring_used_q     <= ring_used_q + 9'(alloc_words_q) - 9'(reclaim_words_q);
    end
  end

  // --------------------------------------------------------------------------
  // Retransmit timer
  // --------------------------------------------------------------------------
  // The timer counts down from RETX_LIMIT while the head frame stays, so the
  // expiry is a compare with a constant.
  logic                       timer_running;
  logic                       timer_fire;
  logic [DESCRIPTORS-1:0]     timer_set;

  assign timer_running = retx_limit != '0 && tag_count_q != 6'd0 && !reclaim;
  assign timer_fire    = timer_running && timer_q == 20'd1;
  assign timer_set     = timer_fire ? DESCRIPTORS'(1) << tag_head_q : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_q <= '0;
    end else if (!timer_running || timer_fire || timer_q == '0) begin
      timer_q <= retx_limit;
    end else begin
      timer_q <= timer_q - 20'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Tag array and replay requests
  // --------------------------------------------------------------------------
  logic [DESCRIPTORS-1:0]     create;
  logic [DESCRIPTORS-1:0]     done_set;
  logic [DESCRIPTORS-1:0]     start_set;
  logic [DESCRIPTORS-1:0]     sent_clear;
  logic [DESCRIPTORS-1:0]     freed;

  assign create     = assign_valid ? DESCRIPTORS'(1) << tag_tail_q : '0;
  assign done_set   = frame_done ? DESCRIPTORS'(1) << frame_done_tag : '0;
  assign start_set  = replay_start ? DESCRIPTORS'(1) << replay_start_tag : '0;
  assign sent_clear = replay_sent ? DESCRIPTORS'(1) << replay_sent_tag : '0;
  assign freed      = ack_clear | flush_clear;

  always_ff @(posedge clk) begin
    for (int tag = 0; tag < DESCRIPTORS; tag++) begin
      if (create[tag]) begin
        tag_conn_q[tag]  <= assign_conn;
        tag_seq_q[tag]   <= assign_tag_seq;
        tag_words_q[tag] <= assign_words;
      end
    end
  end

  // A replay start wins over a NAK or timer request in the same cycle, which
  // then counts as arriving during the replay.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid_q <= '0;
      tag_done_q  <= '0;
      request_q   <= '0;
      marked_q    <= '0;
    end else begin
      tag_valid_q <= (tag_valid_q & ~freed) | create;
      tag_done_q  <= (tag_done_q | done_set) & ~create;
      request_q   <= (request_q | nak_set | (timer_set & tag_valid_q & ~marked_q)) & ~freed & ~start_set & ~create;
      marked_q    <= (marked_q | start_set) & ~sent_clear;
    end
  end

  assign eligible = request_q & tag_valid_q & tag_done_q & ~marked_q;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // The reset registers ahead of this logic have no reset of their own, so
  // their start state can look like a short reset before the real one
  // arrives. Only a reset of CHECK_ARM_CYCLES cycles arms the checks.
  logic [CHECK_ARM_CYCLES-2:0] reset_history = '0;
  logic                        checks_armed  = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[CHECK_ARM_CYCLES-3:0], !rst_n};
    if (!rst_n && &reset_history) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(assign_valid && tag_count_q == 6'(DESCRIPTORS)));
      assert (!(assign_valid && assign_hold));
      assert (!(assign_valid && (tag_valid_q[tag_tail_q] || marked_q[tag_tail_q])));
      assert (!(reclaim && marked_q[tag_head_q]));
      assert (!(replay_start && !eligible[replay_start_tag]));
      assert (!(frame_done && tag_done_q[frame_done_tag]));
      assert (int'(ring_used_q) <= RING_WORDS);
      assert (!(assign_valid && outstanding_q[assign_conn] == 6'(DESCRIPTORS)));
      assert (!(rec_valid_q && rec_window_q && !(int'(rec_conn_q) < DESTINATIONS && {1'b0, distance} < rec_outstanding_q)));
    end
  end

endmodule
