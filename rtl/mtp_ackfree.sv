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
  output logic [SEQ_BITS-1:0]     state_next_seq,
  output logic [SEQ_BITS-1:0]     state_unacked,
  output logic                    ack_stale,
  output logic                    nak_dropped
);

  localparam int RING_ADMIT = RING_WORDS - FRAME_WORDS_MAX;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  // next_seq is kept as unacked_seq plus the number of frames in the window.
  // The count is at most 32, so the window check needs one 16-bit subtract
  // and a 5-bit compare, which keeps the acknowledge loop in one cycle.
  logic [SEQ_BITS-1:0]        unacked_q     [DESTINATIONS];
  logic [5:0]                 outstanding_q [DESTINATIONS];
  logic [DESTINATIONS-1:0]    enable_q;

  logic [DESCRIPTORS-1:0]     tag_valid_q;
  logic [CONN_BITS-1:0]       tag_conn_q    [DESCRIPTORS];
  logic [TAG_BITS-1:0]        tag_seq_q     [DESCRIPTORS];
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
  // Window check
  // --------------------------------------------------------------------------
  logic                       ack_conn_ok;
  logic [SEQ_BITS-1:0]        ack_unacked;
  logic [5:0]                 ack_outstanding;
  logic [SEQ_BITS-1:0]        distance;
  logic                       in_window;
  logic                       ack_apply;
  logic                       nak_apply;
  logic [5:0]                 ack_remaining;

  assign ack_conn_ok     = int'(ack_conn) < DESTINATIONS;
  assign ack_unacked     = unacked_q[ack_conn];
  assign ack_outstanding = outstanding_q[ack_conn];
  assign distance        = ack_seq - ack_unacked;
  assign in_window       = ack_conn_ok && distance[SEQ_BITS-1:TAG_BITS] == '0 && {1'b0, distance[TAG_BITS-1:0]} < ack_outstanding;

  assign ack_apply       = ack_valid && !ack_nak && in_window;
  assign nak_apply       = ack_valid && ack_nak && in_window;
  assign ack_remaining   = ack_outstanding - {1'b0, distance[TAG_BITS-1:0]} - 6'd1;

  // --------------------------------------------------------------------------
  // Tag match
  // --------------------------------------------------------------------------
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
      conn_match[tag] = tag_valid_q[tag] && tag_conn_q[tag] == ack_conn;
      offset[tag]     = tag_seq_q[tag] - ack_unacked[TAG_BITS-1:0];
      covered[tag]    = conn_match[tag] && offset[tag] <= distance[TAG_BITS-1:0];
      seq_match[tag]  = conn_match[tag] && tag_seq_q[tag] == ack_seq[TAG_BITS-1:0];
    end
  end

  assign ack_clear   = ack_apply ? covered : '0;
  assign nak_set     = nak_apply ? seq_match & ~marked_q : '0;
  assign nak_hit     = (ack_valid && ack_nak) ? seq_match & tag_done_q & ~marked_q : '0;

  assign ack_stale   = ack_valid && !ack_nak && !in_window;
  assign nak_dropped = ack_valid && ack_nak && (!in_window || seq_match == '0);

  // --------------------------------------------------------------------------
  // Flush and start
  // --------------------------------------------------------------------------
  logic                       flush_ok;
  logic                       flush_assign;
  logic [SEQ_BITS-1:0]        flush_seq;
  logic [DESCRIPTORS-1:0]     flush_clear;
  logic                       start_ok;

  assign flush_ok     = conn_flush && int'(conn_flush_conn) < DESTINATIONS;
  assign start_ok     = conn_start && int'(conn_start_conn) < DESTINATIONS;

  // A frame that takes its sequence number in the flush cycle is covered by
  // the flush, so its tag is created already acknowledged.
  assign flush_assign = flush_ok && assign_valid && assign_conn == conn_flush_conn;
  assign flush_seq    = unacked_q[conn_flush_conn] + SEQ_BITS'(outstanding_q[conn_flush_conn]) + SEQ_BITS'(flush_assign);

  always_comb begin
    for (int tag = 0; tag < DESCRIPTORS; tag++) begin
      flush_clear[tag] = flush_ok && tag_valid_q[tag] && tag_conn_q[tag] == conn_flush_conn;
    end
  end

  // --------------------------------------------------------------------------
  // Connection state update
  // --------------------------------------------------------------------------
  assign assign_seq = unacked_q[assign_conn] + SEQ_BITS'(outstanding_q[assign_conn]);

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
        end else if (flush_ok && int'(conn_flush_conn) == conn) begin
          unacked_q[conn]     <= flush_seq;
          outstanding_q[conn] <= '0;
          enable_q[conn]      <= 1'b0;
        end else if (ack_apply && int'(ack_conn) == conn) begin
          unacked_q[conn]     <= ack_seq + SEQ_BITS'(1);
          outstanding_q[conn] <= ack_remaining + 6'(assign_valid && int'(assign_conn) == conn);
        end else if (assign_valid && int'(assign_conn) == conn) begin
          outstanding_q[conn] <= outstanding_q[conn] + 6'd1;
        end
      end
    end
  end

  assign conn_enable    = enable_q;
  assign state_unacked  = unacked_q[state_conn];
  assign state_next_seq = unacked_q[state_conn] + SEQ_BITS'(outstanding_q[state_conn]);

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_head_q  <= '0;
      tag_tail_q  <= '0;
      tag_count_q <= '0;
      ring_used_q <= '0;
    end else begin
      if (reclaim) begin
        tag_head_q <= tag_head_q + TAG_BITS'(1);
      end
      if (assign_valid) begin
        tag_tail_q <= tag_tail_q + TAG_BITS'(1);
      end
      tag_count_q <= tag_count_q + 6'(assign_valid) - 6'(reclaim);
      ring_used_q <= ring_used_q + (assign_valid ? 9'(assign_words) : 9'd0) - (reclaim ? 9'(head_words) : 9'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Retransmit timer
  // --------------------------------------------------------------------------
  logic [19:0]                timer_next;
  logic                       timer_fire;
  logic [DESCRIPTORS-1:0]     timer_set;

  assign timer_next = timer_q + 20'd1;
  assign timer_fire = retx_limit != '0 && tag_count_q != 6'd0 && !reclaim && timer_next >= retx_limit;
  assign timer_set  = timer_fire ? DESCRIPTORS'(1) << tag_head_q : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_q <= '0;
    end else if (retx_limit == '0 || tag_count_q == 6'd0 || reclaim || timer_fire) begin
      timer_q <= '0;
    end else begin
      timer_q <= timer_next;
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
        tag_seq_q[tag]   <= assign_seq[TAG_BITS-1:0];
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
      tag_valid_q <= (tag_valid_q & ~freed) | (create & {DESCRIPTORS{!flush_assign}});
      tag_done_q  <= (tag_done_q | done_set) & ~create;
      request_q   <= (request_q | nak_set | (timer_set & tag_valid_q & ~marked_q)) & ~freed & ~start_set & ~create;
      marked_q    <= (marked_q | start_set) & ~sent_clear;
    end
  end

  assign eligible = request_q & tag_valid_q & tag_done_q & ~marked_q;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(assign_valid && tag_count_q == 6'(DESCRIPTORS)));
      assert (!(assign_valid && (tag_valid_q[tag_tail_q] || marked_q[tag_tail_q])));
      assert (!(reclaim && marked_q[tag_head_q]));
      assert (!(replay_start && !eligible[replay_start_tag]));
      assert (!(frame_done && tag_done_q[frame_done_tag]));
      assert (int'(ring_used_q) <= RING_WORDS);
      assert (!(assign_valid && outstanding_q[assign_conn] == 6'(DESCRIPTORS)));
    end
  end

endmodule
