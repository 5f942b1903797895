// ============================================================================
// mtp_replay.sv : replay reader and ring port arbiter
// ============================================================================

module mtp_replay
  import mtp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    clock_test_enable,

  // Tag state
  input  logic [DESCRIPTORS-1:0]  eligible,
  input  logic [DESCRIPTORS-1:0]  nak_hit,
  output logic                    start_valid,
  output logic [TAG_BITS-1:0]     start_tag,

  // Descriptor writes from the framer
  input  logic                    desc_write,
  input  logic [TAG_BITS-1:0]     desc_write_tag,
  input  logic [RING_BITS-1:0]    desc_write_start,
  input  logic [4:0]              desc_write_words,
  input  logic                    desc_write_half,
  input  logic [CONN_BITS-1:0]    desc_write_conn,
  input  logic [SEQ_BITS-1:0]     desc_write_seq,     // valid the cycle after desc_write
  input  logic [5:0]              desc_write_messages,
  output logic                    desc_pending,
  output logic [TAG_BITS-1:0]     desc_pending_tag,

  // Descriptor RAM
  output logic                    desc_ce,
  output logic                    desc_we,
  output logic [TAG_BITS-1:0]     desc_addr,
  output logic [45:0]             desc_wr_data,
  input  logic [45:0]             desc_rd_data,

  // New words from the framer
  input  logic                    new_offer,
  input  logic                    new_mid,
  input  logic                    new_ending,
  input  logic [WORD_BITS-1:0]    new_word,
  input  logic                    new_sof,
  input  logic                    new_eof,
  input  logic                    new_half,
  input  logic [TAG_BITS-1:0]     new_tag,
  output logic                    new_take,

  // Ring RAM
  output logic                    ring_ce,
  output logic                    ring_we,
  output logic [RING_BITS-1:0]    ring_addr,
  output logic [WORD_BITS-1:0]    ring_wr_data,
  input  logic [31:0]             ring_check_data,

  // Egress
  input  logic                    credit_ok,
  output logic                    issue,
  output logic                    stage_valid,
  output logic                    stage_replay,
  output logic                    stage_sof,
  output logic                    stage_eof,
  output logic                    stage_half,
  output logic [TAG_BITS-1:0]     stage_tag,
  output logic [WORD_BITS-1:0]    stage_word
);

  typedef struct packed {
    logic [3:0]           spare;
    logic [5:0]           messages;
    logic [SEQ_BITS-1:0]  seq;
    logic [CONN_BITS-1:0] conn;
    logic                 half;
    logic [4:0]           words;
    logic [RING_BITS-1:0] start;
  } descriptor_t;

  // --------------------------------------------------------------------------
  // Slot arbitration
  // --------------------------------------------------------------------------
  descriptor_t                desc_read;
  logic                       desc_read_s1_q;
  logic                       desc_read_s2_q;
  logic [TAG_BITS-1:0]        desc_tag_s2_q;
  logic [4:0]                 replay_left_q;
  logic                       replay_half_q;
  logic [TAG_BITS-1:0]        replay_tag_q;
  logic                       replay_mid;
  logic                       boundary;
  logic                       replay_ready;
  logic                       replay_go;
  logic                       replay_more;
  logic                       new_go;

  assign desc_read    = descriptor_t'(desc_rd_data);
  assign replay_mid   = replay_left_q != 5'd0;
  assign boundary     = !new_mid && !replay_mid;
  assign replay_ready = desc_read_s2_q && eligible[desc_tag_s2_q];

  assign replay_go    = boundary && credit_ok && replay_ready;
  assign replay_more  = replay_mid && credit_ok;

  // A request whose descriptor is still being read holds new frames back, so
  // a replay keeps its priority at the frame boundary.
  assign new_go       = credit_ok && new_offer && (new_mid || (boundary && !replay_ready && eligible == '0));

  assign new_take     = new_go;
  assign issue        = replay_go || replay_more || new_go;
  assign start_valid  = replay_go;
  assign start_tag    = desc_tag_s2_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_left_q <= '0;
      replay_half_q <= 1'b0;
      replay_tag_q  <= '0;
    end else if (replay_go) begin
      replay_left_q <= desc_read.words;
      replay_half_q <= desc_read.half;
      replay_tag_q  <= desc_tag_s2_q;
    end else if (replay_more) begin
      replay_left_q <= replay_left_q - 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Descriptor port
  // --------------------------------------------------------------------------
  logic [DESCRIPTORS-1:0]     started;
  logic [DESCRIPTORS-1:0]     candidates;
  logic [TAG_BITS-1:0]        candidate_tag;
  logic [TAG_BITS-1:0]        hit_tag;
  logic [TAG_BITS-1:0]        read_tag;
  logic                       stream_ending;
  logic                       fast_hit;
  logic                       read_now;
  logic                       pending_q;
  logic [TAG_BITS-1:0]        pending_tag_q;
  descriptor_t                pending_data_q;
  logic                       desc_ce_q;
  logic                       desc_we_q;
  logic [TAG_BITS-1:0]        desc_addr_q;

  // The tag on the descriptor RAM output starts now whenever it is eligible
  // at a boundary, so it is left out of this read without waiting for the
  // start decision itself. Without a credit it starts a cycle later.
  assign started    = (boundary && desc_read_s2_q) ? DESCRIPTORS'(1) << desc_tag_s2_q : '0;
  assign candidates = eligible & ~started;

  // Lowest set candidate, found by a binary tree of five 2:1 selects. Node n
  // covers nodes 2n and 2n+1, and the leaves sit at DESCRIPTORS + tag.
  logic [2*DESCRIPTORS-1:0]   node_any;
  logic [TAG_BITS-1:0]        node_tag      [2*DESCRIPTORS];

  always_comb begin
    node_any[0] = 1'b0;
    node_tag[0] = '0;
    for (int leaf = 0; leaf < DESCRIPTORS; leaf++) begin
      node_any[DESCRIPTORS + leaf] = candidates[leaf];
      node_tag[DESCRIPTORS + leaf] = TAG_BITS'(leaf);
    end
    for (int node = DESCRIPTORS - 1; node >= 1; node--) begin
      node_any[node] = node_any[2*node] || node_any[2*node + 1];
      node_tag[node] = node_any[2*node] ? node_tag[2*node] : node_tag[2*node + 1];
    end
  end

  assign candidate_tag = node_tag[1];

  // At most one tag matches a NAK, so its number is an OR of the matches.
  always_comb begin
    hit_tag = '0;
    for (int index = 0; index < DESCRIPTORS; index++) begin
      hit_tag = hit_tag | (TAG_BITS'(index) & {TAG_BITS{nak_hit[index]}});
    end
  end

  // The descriptor is read when the next boundary can come within two cycles,
  // so its data is on the RAM output exactly when the boundary is decided. A
  // NAK that matches a tag is read at once, which holds the replay latency.
  assign stream_ending = replay_mid ? replay_left_q <= 5'd2 : new_ending;
  assign fast_hit      = nak_hit != '0 && !pending_q;
  assign read_now      = stream_ending && (candidates != '0 || fast_hit);
  assign read_tag      = candidates != '0 ? candidate_tag : hit_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q      <= 1'b0;
      pending_tag_q  <= '0;
      desc_ce_q      <= 1'b0;
      desc_we_q      <= 1'b0;
      desc_addr_q    <= '0;
      desc_read_s1_q <= 1'b0;
      desc_read_s2_q <= 1'b0;
      desc_tag_s2_q  <= '0;
    end else begin
      if (desc_write) begin
        pending_q     <= 1'b1;
        pending_tag_q <= desc_write_tag;
      end else if (!read_now) begin
        pending_q     <= 1'b0;
      end

      desc_ce_q      <= read_now || pending_q;
      desc_we_q      <= !read_now && pending_q;
      desc_addr_q    <= read_now ? read_tag : pending_tag_q;
      desc_read_s1_q <= read_now;
      desc_read_s2_q <= desc_read_s1_q;
      desc_tag_s2_q  <= desc_addr_q;
    end
  end

  // The sequence number follows the rest of the descriptor by one cycle, and
  // is still in place before the earliest write of the entry.
  logic                       desc_write_s1_q;

  always_ff @(posedge clk) begin
    desc_write_s1_q <= desc_write;
    if (desc_write_s1_q) begin
      pending_data_q.seq      <= desc_write_seq;
    end
    if (desc_write) begin
      pending_data_q.spare    <= '0;
      pending_data_q.messages <= desc_write_messages;
      pending_data_q.conn     <= desc_write_conn;
      pending_data_q.half     <= desc_write_half;
      pending_data_q.words    <= desc_write_words;
      pending_data_q.start    <= desc_write_start;
    end
  end

  assign desc_pending     = pending_q;
  assign desc_pending_tag = pending_tag_q;
  assign desc_ce          = desc_ce_q;
  assign desc_we          = desc_we_q;
  assign desc_addr        = desc_addr_q;
  assign desc_wr_data     = pending_data_q;

  // --------------------------------------------------------------------------
  // Ring port
  // --------------------------------------------------------------------------
  logic                       ring_ce_q;
  logic                       ring_we_q;
  logic [RING_BITS-1:0]       ring_addr_q;
  logic [RING_BITS-1:0]       write_addr_q;
  logic [RING_BITS-1:0]       next_addr;
  logic [WORD_BITS-1:0]       ring_wr_data_q;
  logic                       ring_data_clk;

  assign next_addr = replay_more ? ring_addr_q + RING_BITS'(1) : write_addr_q;

  // Only the replay start takes the descriptor RAM output, through the last
  // 2:1 mux in front of the address flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_ce_q    <= 1'b0;
      ring_we_q    <= 1'b0;
      ring_addr_q  <= '0;
      write_addr_q <= '0;
    end else begin
      ring_ce_q <= issue;
      ring_we_q <= new_go;
      if (replay_go) begin
        ring_addr_q <= desc_read.start;
      end else if (issue) begin
        ring_addr_q <= next_addr;
      end
      if (new_go) begin
        write_addr_q <= write_addr_q + RING_BITS'(1);
      end
    end
  end

  mtp_icg u_ring_data_gate (
    .clk         (clk),
    .enable      (new_go),
    .test_enable (clock_test_enable),
    .gated_clk   (ring_data_clk)
  );

  always_ff @(posedge ring_data_clk) begin
    ring_wr_data_q <= new_word;
  end

  assign ring_ce      = ring_ce_q;
  assign ring_we      = ring_we_q;
  assign ring_addr    = ring_addr_q;
  assign ring_wr_data = ring_wr_data_q;

  // --------------------------------------------------------------------------
  // Word flags, ring stage and read stage
  // --------------------------------------------------------------------------
  logic                       word_sof;
  logic                       word_eof;
  logic                       word_half;
  logic [TAG_BITS-1:0]        word_tag;
  logic                       s1_valid_q;
  logic                       s1_replay_q;
  logic                       s1_sof_q;
  logic                       s1_eof_q;
  logic                       s1_half_q;
  logic [TAG_BITS-1:0]        s1_tag_q;
  logic                       s2_valid_q;
  logic                       s2_replay_q;
  logic                       s2_sof_q;
  logic                       s2_eof_q;
  logic                       s2_half_q;
  logic [TAG_BITS-1:0]        s2_tag_q;
  logic [WORD_BITS-1:0]       s2_word_q;
  logic                       s2_word_clk;

  assign word_sof  = replay_go || (new_go && new_sof);
  assign word_eof  = replay_more ? replay_left_q == 5'd1 : new_eof;
  assign word_half = replay_more ? replay_left_q == 5'd1 && replay_half_q : new_half;

  always_comb begin
    if (replay_go) begin
      word_tag = desc_tag_s2_q;
    end else if (replay_more) begin
      word_tag = replay_tag_q;
    end else begin
      word_tag = new_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q  <= 1'b0;
      s1_replay_q <= 1'b0;
      s1_sof_q    <= 1'b0;
      s1_eof_q    <= 1'b0;
      s1_half_q   <= 1'b0;
      s1_tag_q    <= '0;
      s2_valid_q  <= 1'b0;
      s2_replay_q <= 1'b0;
      s2_sof_q    <= 1'b0;
      s2_eof_q    <= 1'b0;
      s2_half_q   <= 1'b0;
      s2_tag_q    <= '0;
    end else begin
      s1_valid_q  <= issue;
      s1_replay_q <= replay_go || replay_more;
      s1_sof_q    <= word_sof;
      s1_eof_q    <= issue && word_eof;
      s1_half_q   <= issue && word_half;
      s1_tag_q    <= word_tag;
      s2_valid_q  <= s1_valid_q;
      s2_replay_q <= s1_replay_q;
      s2_sof_q    <= s1_sof_q;
      s2_eof_q    <= s1_eof_q;
      s2_half_q   <= s1_half_q;
      s2_tag_q    <= s1_tag_q;
    end
  end

  // New words wait one cycle here so that they reach the egress in the same
  // cycle as a ring word read in the same ring stage.
  mtp_icg u_word_gate (
    .clk         (clk),
    .enable      (s1_valid_q && !s1_replay_q),
    .test_enable (clock_test_enable),
    .gated_clk   (s2_word_clk)
  );

  always_ff @(posedge s2_word_clk) begin
    s2_word_q <= ring_wr_data_q;
  end

  assign stage_valid  = s2_valid_q;
  assign stage_replay = s2_replay_q;
  assign stage_sof    = s2_sof_q;
  assign stage_eof    = s2_eof_q;
  assign stage_half   = s2_half_q;
  assign stage_tag    = s2_tag_q;
  assign stage_word   = s2_word_q;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Header bytes 20 to 23 of a replayed frame must still match its
  // descriptor, or the ring was overwritten while the frame was in flight.
  logic [31:0]                check_bytes_q;
  logic [31:0]                check_bytes_s2_q;

  always_ff @(posedge clk) begin
    if (replay_go) begin
      check_bytes_q <= {desc_read.seq[7:0], desc_read.seq[15:8], 8'(desc_read.messages), 8'(desc_read.conn)};
    end
    check_bytes_s2_q <= check_bytes_q;
  end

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
      assert (!(replay_go && new_go));
      assert (!(replay_go && (desc_read.words == 5'd0 || desc_read.spare != '0)));
      assert (!(desc_write && pending_q));
      assert (!(s2_valid_q && s2_replay_q && s2_sof_q && ring_check_data != check_bytes_s2_q));
    end
  end

endmodule
