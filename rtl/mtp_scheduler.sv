// ============================================================================
// mtp_scheduler.sv : age, pressure and flush frame closes
// ============================================================================

module mtp_scheduler
  import mtp_pkg::*;
#(
  localparam int STAMP_BITS = 17,
  localparam int COUNT_BITS = 6
)
(
  input  logic                                              clk,
  input  logic                                              func_rst_n,

  // Port registers and connection control
  input  logic [15:0]                                       age_limit,
  input  logic                                              flush_valid,
  input  logic [CONN_BITS-1:0]                              flush_conn,

  // Ingress
  output logic [STAMP_BITS-1:0]                             time_now,
  output logic [DESTINATIONS-1:0]                           flush_pending,
  input  logic                                              mask_message_valid,
  input  logic [CONN_BITS-1:0]                              mask_message_dest,
  input  logic                                              mask_header_valid,
  input  logic [CONN_BITS-1:0]                              mask_header_dest,

  // Queue manager
  input  logic [DESTINATIONS-1:0][COUNT_BITS-1:0]           open_granules,
  input  logic [DESTINATIONS-1:0][STAMP_BITS-1:0]           open_stamp,
  input  logic [BLOCK_BITS:0]                               outside_blocks,
  output logic                                              close_valid,
  output logic [CONN_BITS-1:0]                              close_dest,
  output logic                                              close_flush,
  input  logic                                              close_ready,
  input  logic                                              flush_ready,
  input  logic [1:0]                                        closed_valid,
  input  logic [1:0][CONN_BITS-1:0]                         closed_dest
);

  // Largest-frame tree, four leaves a node, padded to whole nodes
  localparam int GROUPS = (DESTINATIONS + 3) / 4;
  localparam int GROUPS2 = (GROUPS + 3) / 4;

  typedef struct packed {
    logic [COUNT_BITS-1:0] granules;
    logic [CONN_BITS-1:0]  dest;
  } candidate_t;

  function automatic candidate_t larger(input candidate_t a, input candidate_t b);
    return (b.granules > a.granules) ? b : a;
  endfunction

  function automatic logic [CONN_BITS-1:0] first_set(input logic [DESTINATIONS-1:0] bits);
    logic [CONN_BITS-1:0] index;
    index = '0;
    for (int d = DESTINATIONS - 1; d >= 0; d--) begin
      if (bits[d]) begin
        index = CONN_BITS'(d);
      end
    end
    return index;
  endfunction

  function automatic logic [DESTINATIONS-1:0] one_hot(input logic valid, input logic [CONN_BITS-1:0] dest);
    logic [DESTINATIONS-1:0] bits;
    for (int d = 0; d < DESTINATIONS; d++) begin
      bits[d] = valid && (dest == CONN_BITS'(d));
    end
    return bits;
  endfunction

  // --------------------------------------------------------------------------
  // Time base
  // --------------------------------------------------------------------------
  // One bit wider than AGE_LIMIT, so the scan sees every expiry before the
  // age can wrap.
  logic [STAMP_BITS-1:0] time_q;

  always_ff @(posedge clk) begin
    if (!func_rst_n) begin
      time_q <= '0;
    end else begin
      time_q <= time_q + STAMP_BITS'(1);
    end
  end

  assign time_now = time_q;

  // --------------------------------------------------------------------------
  // Masks and close history
  // --------------------------------------------------------------------------
  // Candidates are sampled from the open-frame state a few cycles before they
  // are issued. A destination closed in between is skipped, since its open
  // frame is a newer one by then.
  logic [DESTINATIONS-1:0]   mask_now;
  logic [1:0]                recent1_valid_q;
  logic [1:0][CONN_BITS-1:0] recent1_dest_q;
  logic [1:0]                recent2_valid_q;
  logic [1:0][CONN_BITS-1:0] recent2_dest_q;
  logic [1:0]                recent3_valid_q;
  logic [1:0][CONN_BITS-1:0] recent3_dest_q;
  logic [DESTINATIONS-1:0]   recent1_bits;
  logic [DESTINATIONS-1:0]   recent2_bits;
  logic [DESTINATIONS-1:0]   recent3_bits;

  assign mask_now     = one_hot(mask_message_valid, mask_message_dest) | one_hot(mask_header_valid, mask_header_dest);
  assign recent1_bits = one_hot(recent1_valid_q[0], recent1_dest_q[0]) | one_hot(recent1_valid_q[1], recent1_dest_q[1]);
  assign recent2_bits = one_hot(recent2_valid_q[0], recent2_dest_q[0]) | one_hot(recent2_valid_q[1], recent2_dest_q[1]);
  assign recent3_bits = one_hot(recent3_valid_q[0], recent3_dest_q[0]) | one_hot(recent3_valid_q[1], recent3_dest_q[1]);

  always_ff @(posedge clk) begin
    if (!func_rst_n) begin
      recent1_valid_q <= '0;
      recent2_valid_q <= '0;
      recent3_valid_q <= '0;
    end else begin
      recent1_valid_q <= closed_valid;
      recent2_valid_q <= recent1_valid_q;
      recent3_valid_q <= recent2_valid_q;
    end
    recent1_dest_q <= closed_dest;
    recent2_dest_q <= recent1_dest_q;
    recent3_dest_q <= recent2_dest_q;
  end

  // ==========================================================================
  // Age
  // ==========================================================================
  // A scan visits one destination a cycle and marks it expired. Expired
  // destinations are then picked in round-robin order, skipping the one being
  // written until its last word is in. The pointer moves only when an age
  // close is issued. Moving it with every pick let it run in step with
  // round-robin input, so the request always named the destination being
  // written, and while the closed-frame FIFO was full it handed each free
  // slot to whichever destination the pick had reached.
  logic [CONN_BITS-1:0]    scan_dest_q;
  logic                    scan_valid_q;
  logic [CONN_BITS-1:0]    scan_sample_q;
  logic [STAMP_BITS-1:0]   scan_stamp_q;
  logic [STAMP_BITS-1:0]   scan_age;
  logic                    scan_expired;
  logic [DESTINATIONS-1:0] expired_q;
  logic [DESTINATIONS-1:0] age_exclude;
  logic [DESTINATIONS-1:0] age_candidates;
  logic [DESTINATIONS-1:0] age_upper;
  logic [DESTINATIONS-1:0] age_above_pointer;
  logic [CONN_BITS-1:0]    age_pointer_q;
  logic [CONN_BITS-1:0]    age_next_pick;
  logic                    age_pick_valid_q;
  logic [CONN_BITS-1:0]    age_pick_dest_q;
  logic                    candidate_valid_q;
  logic [CONN_BITS-1:0]    candidate_dest_q;
  logic                    candidate_flush_q;
  logic                    candidate_age_q;
  logic                    candidate_pressure_q;
  logic                    candidate_hold;
  logic                    candidate_stale;
  logic                    close_issued;

  assign scan_age     = time_q - scan_stamp_q;
  assign scan_expired = scan_valid_q && (scan_age >= STAMP_BITS'(age_limit)) && !recent1_bits[scan_sample_q];

  // The picked destination and the one waiting to issue are left out of the
  // next pick, so expired destinations close one a cycle. While the request
  // is held, the pick settles on the next destination in order.
  assign age_exclude = one_hot(age_pick_valid_q && !candidate_hold, age_pick_dest_q) |
                       one_hot(candidate_valid_q && candidate_age_q, candidate_dest_q);

  always_comb begin
    for (int d = 0; d < DESTINATIONS; d++) begin
      age_above_pointer[d] = CONN_BITS'(d) >= age_pointer_q;
    end
  end

  assign age_candidates = expired_q & ~mask_now & ~recent1_bits & ~age_exclude;
  assign age_upper      = age_candidates & age_above_pointer;
  assign age_next_pick  = (|age_upper) ? first_set(age_upper) : first_set(age_candidates);

  always_ff @(posedge clk) begin
    if (!func_rst_n) begin
      scan_dest_q      <= '0;
      scan_valid_q     <= 1'b0;
      expired_q        <= '0;
      age_pointer_q    <= '0;
      age_pick_valid_q <= 1'b0;
    end else begin
      scan_dest_q      <= (scan_dest_q == CONN_BITS'(DESTINATIONS - 1)) ? '0 : scan_dest_q + CONN_BITS'(1);
      scan_valid_q     <= open_granules[scan_dest_q] != '0;
      expired_q        <= (expired_q & ~recent1_bits) | one_hot(scan_expired, scan_sample_q);
      age_pick_valid_q <= |age_candidates;
      if (close_issued && candidate_age_q) begin
        age_pointer_q  <= (candidate_dest_q == CONN_BITS'(DESTINATIONS - 1)) ? '0 : candidate_dest_q + CONN_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    scan_sample_q   <= scan_dest_q;
    scan_stamp_q    <= open_stamp[scan_dest_q];
    age_pick_dest_q <= age_next_pick;
  end

  // ==========================================================================
  // Storage pressure
  // ==========================================================================
  logic                            pressure_q;
  candidate_t [GROUPS-1:0]         level1_q;
  candidate_t [GROUPS2-1:0]        level2_q;
  candidate_t                      largest_q;
  candidate_t [4*GROUPS-1:0]       leaves;
  candidate_t [4*GROUPS2-1:0]      branches;
  candidate_t                      root;

  always_comb begin
    leaves = '0;
    for (int d = 0; d < DESTINATIONS; d++) begin
      leaves[d].granules = mask_now[d] ? '0 : open_granules[d];
      leaves[d].dest     = CONN_BITS'(d);
    end
  end

  always_comb begin
    branches = '0;
    for (int g = 0; g < GROUPS; g++) begin
      branches[g] = level1_q[g];
    end
  end

  always_comb begin
    root = level2_q[0];
    for (int g = 1; g < GROUPS2; g++) begin
      root = larger(root, level2_q[g]);
    end
  end

  always_ff @(posedge clk) begin
    if (!func_rst_n) begin
      pressure_q <= 1'b0;
      level1_q   <= '0;
      level2_q   <= '0;
      largest_q  <= '0;
    end else begin
      pressure_q <= outside_blocks < (BLOCK_BITS+1)'(PRESSURE_BLOCKS);
      for (int g = 0; g < GROUPS; g++) begin
        level1_q[g] <= larger(larger(leaves[4*g], leaves[4*g+1]), larger(leaves[4*g+2], leaves[4*g+3]));
      end
      for (int g = 0; g < GROUPS2; g++) begin
        level2_q[g] <= larger(larger(branches[4*g], branches[4*g+1]), larger(branches[4*g+2], branches[4*g+3]));
      end
      largest_q <= root;
    end
  end

  // ==========================================================================
  // Flush
  // ==========================================================================
  logic [DESTINATIONS-1:0] flush_pending_q;
  logic                    flush_pick_valid_q;
  logic [CONN_BITS-1:0]    flush_pick_dest_q;
  logic [DESTINATIONS-1:0] flush_taken;

  assign flush_taken = one_hot(close_issued && candidate_flush_q, candidate_dest_q);

  always_ff @(posedge clk) begin
    if (!func_rst_n) begin
      flush_pending_q    <= '0;
      flush_pick_valid_q <= 1'b0;
    end else begin
      flush_pending_q    <= (flush_pending_q & ~flush_taken) | one_hot(flush_valid, flush_conn);
      flush_pick_valid_q <= |(flush_pending_q & ~flush_taken);
    end
    flush_pick_dest_q <= first_set(flush_pending_q & ~flush_taken);
  end

  assign flush_pending = flush_pending_q;

  // ==========================================================================
  // Close request
  // ==========================================================================
  // The request is chosen a cycle ahead and held in flops, so the queue
  // manager reads the open frame by a registered destination. Only the
  // write mask and the close of the previous cycle are checked at issue.
  // A request waiting for FIFO space is kept, unless its destination has
  // just been closed by a commit, whose next frame is not yet due, or a
  // flush takes its place. A flush close needs no FIFO entry, and the
  // discard chain that takes its blocks waits only for the link buffer.
  logic flush_choice;
  logic age_choice;
  logic pressure_choice;
  logic candidate_open;
  logic candidate_ready;

  assign flush_choice    = flush_pick_valid_q;
  assign age_choice      = age_pick_valid_q && !recent1_bits[age_pick_dest_q];
  assign pressure_choice = pressure_q && (largest_q.granules != '0) && !mask_now[largest_q.dest] &&
                           !(recent1_bits[largest_q.dest] || recent2_bits[largest_q.dest] || recent3_bits[largest_q.dest]) &&
                           !(candidate_valid_q && candidate_pressure_q && candidate_dest_q == largest_q.dest);

  assign candidate_stale = (recent1_valid_q[0] && recent1_dest_q[0] == candidate_dest_q) ||
                           (recent1_valid_q[1] && recent1_dest_q[1] == candidate_dest_q);
  assign candidate_ready = candidate_flush_q ? flush_ready : close_ready;
  assign candidate_hold  = candidate_valid_q && !candidate_ready && !candidate_stale &&
                           !(flush_choice && !candidate_flush_q);

  always_ff @(posedge clk) begin
    if (!func_rst_n) begin
      candidate_valid_q    <= 1'b0;
      candidate_flush_q    <= 1'b0;
      candidate_age_q      <= 1'b0;
      candidate_pressure_q <= 1'b0;
    end else if (!candidate_hold) begin
      candidate_valid_q    <= flush_choice || age_choice || pressure_choice;
      candidate_flush_q    <= flush_choice;
      candidate_age_q      <= !flush_choice && age_choice;
      candidate_pressure_q <= !flush_choice && !age_choice && pressure_choice;
    end
    if (!candidate_hold) begin
      if (flush_choice) begin
        candidate_dest_q <= flush_pick_dest_q;
      end else if (age_choice) begin
        candidate_dest_q <= age_pick_dest_q;
      end else begin
        candidate_dest_q <= largest_q.dest;
      end
    end
  end

  assign candidate_open = !mask_now[candidate_dest_q] && !recent1_bits[candidate_dest_q] &&
                          !(candidate_pressure_q && !pressure_q);
  assign close_valid    = candidate_valid_q && (candidate_flush_q ? flush_pending_q[candidate_dest_q] : candidate_open);
  assign close_dest     = candidate_dest_q;
  assign close_flush    = candidate_flush_q;
  assign close_issued   = close_valid && candidate_ready;

endmodule
