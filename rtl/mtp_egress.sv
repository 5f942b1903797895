// ============================================================================
// mtp_egress.sv : frame word buffer and out_* registers
// ============================================================================

module mtp_egress
  import mtp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    clock_test_enable,

  // Ring stage
  input  logic                    issue,
  output logic                    credit_ok,
  input  logic                    stage_valid,
  input  logic                    stage_replay,
  input  logic                    stage_sof,
  input  logic                    stage_eof,
  input  logic                    stage_half,
  input  logic [TAG_BITS-1:0]     stage_tag,
  input  logic [WORD_BITS-1:0]    stage_word,
  input  logic [WORD_BITS-1:0]    ring_rd_data,

  // Frame output
  output logic                    out_valid,
  input  logic                    out_ready,
  output logic                    out_sof,
  output logic                    out_eof,
  output logic                    out_half,
  output logic [WORD_BITS-1:0]    out_data,

  // Frames taken by the MAC
  output logic                    frame_sent,
  output logic                    replay_sent,
  output logic [TAG_BITS-1:0]     replay_sent_tag
);

  // Five words cover the loop from the issue decision through the ring stage,
  // the read stage, this buffer, out_* and the registered ready. The buffer
  // holds four, out_* the fifth.
  localparam int CREDITS = 5;
  localparam int DEPTH   = 4;

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------
  logic [2:0]                 inflight_q;
  logic                       taken_q;
  logic [2:0]                 inflight_now;

  assign inflight_now = inflight_q - 3'(taken_q);
  assign credit_ok    = inflight_now < 3'(CREDITS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight_q <= '0;
    end else begin
      inflight_q <= inflight_now + 3'(issue);
    end
  end

  // --------------------------------------------------------------------------
  // Buffer
  // --------------------------------------------------------------------------
  logic [WORD_BITS-1:0]       entry_word  [DEPTH];
  logic [8:0]                 entry_flags [DEPTH];
  logic [WORD_BITS-1:0]       arriving_word;
  logic [DEPTH-1:0]           entry_clk;
  logic [1:0]                 wr_q;
  logic [1:0]                 rd_q;
  logic [2:0]                 count_q;
  logic                       out_free;
  logic                       move;

  // The only logic between the ring RAM output and these flops is this 2:1
  // select.
  assign arriving_word = stage_replay ? ring_rd_data : stage_word;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    mtp_icg u_gate (
      .clk         (clk),
      .enable      (stage_valid && wr_q == 2'(entry)),
      .test_enable (clock_test_enable),
      .gated_clk   (entry_clk[entry])
    );

    logic [WORD_BITS-1:0] word_q;
    logic [8:0]           flags_q;

    always_ff @(posedge entry_clk[entry]) begin
      word_q  <= arriving_word;
      flags_q <= {stage_replay, stage_tag, stage_sof, stage_eof, stage_half};
    end

    assign entry_word[entry]  = word_q;
    assign entry_flags[entry] = flags_q;
  end

  assign out_free = !out_valid || out_ready;
  assign move     = out_free && count_q != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_q    <= '0;
      rd_q    <= '0;
      count_q <= '0;
    end else begin
      if (stage_valid) begin
        wr_q <= wr_q + 2'd1;
      end
      if (move) begin
        rd_q <= rd_q + 2'd1;
      end
      count_q <= count_q + 3'(stage_valid) - 3'(move);
    end
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------
  logic                       out_valid_q;
  logic                       out_sof_q;
  logic                       out_eof_q;
  logic                       out_half_q;
  logic                       out_replay_q;
  logic [TAG_BITS-1:0]        out_tag_q;
  logic [WORD_BITS-1:0]       out_data_q;
  logic                       out_clk;

  // out_ready arrives late in the cycle. It reaches only this clock gate, the
  // valid flop and the buffer pointers, never the ring stage.
  mtp_icg u_out_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (clock_test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= entry_word[rd_q];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q  <= 1'b0;
      out_sof_q    <= 1'b0;
      out_eof_q    <= 1'b0;
      out_half_q   <= 1'b0;
      out_replay_q <= 1'b0;
      out_tag_q    <= '0;
    end else begin
      if (out_free) begin
        out_valid_q <= count_q != 3'd0;
      end
      if (move) begin
        {out_replay_q, out_tag_q, out_sof_q, out_eof_q, out_half_q} <= entry_flags[rd_q];
      end
    end
  end

  assign out_valid = out_valid_q;
  assign out_sof   = out_sof_q;
  assign out_eof   = out_eof_q;
  assign out_half  = out_half_q;
  assign out_data  = out_data_q;

  // --------------------------------------------------------------------------
  // Sent frames
  // --------------------------------------------------------------------------
  logic                       taken_eof_q;
  logic                       taken_replay_q;
  logic [TAG_BITS-1:0]        taken_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q        <= 1'b0;
      taken_eof_q    <= 1'b0;
      taken_replay_q <= 1'b0;
      taken_tag_q    <= '0;
    end else begin
      taken_q        <= out_valid_q && out_ready;
      taken_eof_q    <= out_eof_q;
      taken_replay_q <= out_replay_q;
      taken_tag_q    <= out_tag_q;
    end
  end

  assign frame_sent      = taken_q && taken_eof_q && !taken_replay_q;
  assign replay_sent     = taken_q && taken_eof_q && taken_replay_q;
  assign replay_sent_tag = taken_tag_q;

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
      assert (!(stage_valid && count_q == 3'(DEPTH) && !move));
      assert (!(issue && !credit_ok));
    end
  end

endmodule
