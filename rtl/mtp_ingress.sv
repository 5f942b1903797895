// ============================================================================
// mtp_ingress.sv : message input, header parse and queue writer
// ============================================================================

module mtp_ingress
  import mtp_pkg::*;
#(
  localparam int STAMP_BITS = 17,
  localparam int COUNT_BITS = 6
)
(
  input  logic                                              clk,
  input  logic                                              func_rst_n,

  // Message stream
  input  logic                                              in_valid,
  output logic                                              in_ready,
  input  logic                                              in_sop,
  input  logic [WORD_BITS-1:0]                              in_data,

  // Connection control and counters
  input  logic [DESTINATIONS-1:0]                           conn_enable,
  input  logic                                              flush_valid,
  input  logic [CONN_BITS-1:0]                              flush_conn,
  output logic                                              drop_message,
  output logic                                              drop_word,

  // Scheduler
  input  logic [STAMP_BITS-1:0]                             time_now,
  input  logic [DESTINATIONS-1:0]                           flush_pending,
  output logic                                              mask_message_valid,
  output logic [CONN_BITS-1:0]                              mask_message_dest,
  output logic                                              mask_header_valid,
  output logic [CONN_BITS-1:0]                              mask_header_dest,

  // Open-frame lookup
  output logic [CONN_BITS-1:0]                              lookup_dest,
  input  logic [COUNT_BITS-1:0]                             lookup_granules,
  input  logic [BLOCK_BITS-1:0]                             lookup_tail,

  // Block allocation
  input  logic                                              spare_valid,
  input  logic [BLOCK_BITS-1:0]                             spare_block,
  output logic                                              spare_take,
  output logic                                              release_valid,
  output logic [BLOCK_BITS-1:0]                             release_block,

  // Link writes
  input  logic                                              link_push_space,
  output logic                                              link_push_valid,
  output logic [BLOCK_BITS-1:0]                             link_push_block,
  output logic [BLOCK_BITS-1:0]                             link_push_next,

  // Message commit
  input  logic                                              commit_close_space,
  output logic                                              commit_valid,
  output logic [CONN_BITS-1:0]                              commit_dest,
  output logic                                              commit_fresh,
  output logic [BLOCK_BITS-1:0]                             commit_head,
  output logic [BLOCK_BITS-1:0]                             commit_tail,
  output logic [2:0]                                        commit_granules,
  output logic [STAMP_BITS-1:0]                             commit_stamp,

  // Queue RAM writes, one granule position per RAM pair
  output logic [GRANULES_PER_BLOCK-1:0]                     ram_write_enable,
  output logic [GRANULES_PER_BLOCK-1:0][BLOCK_BITS-1:0]     ram_write_address,
  output logic [GRANULES_PER_BLOCK-1:0][GRANULE_BITS-1:0]   ram_write_data
);

  // --------------------------------------------------------------------------
  // Capture register
  // --------------------------------------------------------------------------
  // The pins go straight into flops without enable or reset, so each pin
  // sees one load and no logic. The ready that went with a word is kept
  // beside it, and the word counts as taken one cycle after the pins.
  logic                  in_ready_q;
  logic                  capture_valid_q;
  logic                  capture_ready_q;
  logic                  capture_sop_q;
  logic [WORD_BITS-1:0]  capture_data_q;
  logic [STAMP_BITS-1:0] capture_stamp_q;
  logic                  take;

  always_ff @(posedge clk) begin
    capture_valid_q <= in_valid;
    capture_sop_q   <= in_sop;
    capture_data_q  <= in_data;
    capture_stamp_q <= time_now;
  end

  always_ff @(posedge clk) begin
    if (!func_rst_n) begin
      capture_ready_q <= 1'b0;
    end else begin
      capture_ready_q <= in_ready_q;
    end
  end

  assign in_ready = in_ready_q;
  assign take     = capture_valid_q && capture_ready_q;

  // --------------------------------------------------------------------------
  // Stage register and skid buffer
  // --------------------------------------------------------------------------
  // Two skid entries cover the two words that can follow a stall, the one
  // in the capture register and the one taken at the pins while the ready
  // falls. in_ready assumes a word in flight whenever it was high, so it
  // does not depend on in_valid.
  logic                       word_valid_q;
  logic                       word_sop_q;
  logic [WORD_BITS-1:0]       word_data_q;
  logic [STAMP_BITS-1:0]      word_stamp_q;
  logic [1:0]                 skid_valid_q;
  logic [1:0]                 skid_sop_q;
  logic [1:0][WORD_BITS-1:0]  skid_data_q;
  logic [1:0][STAMP_BITS-1:0] skid_stamp_q;
  logic                       word_advance;
  logic                       word_load;
  logic                       word_from_skid;
  logic                       word_from_input;
  logic                       skid_push;
  logic                       skid_pop;
  logic [1:0]                 skid_count;
  logic [1:0]                 skid_count_next;
  logic [1:0]                 skid_load;
  logic                       skid_shift;

  assign word_load       = !word_valid_q || word_advance;
  assign word_from_skid  = word_load && skid_valid_q[0];
  assign word_from_input = word_load && !skid_valid_q[0] && take;
  assign skid_push       = take && !word_from_input;
  assign skid_pop        = word_from_skid;
  assign skid_count      = 2'(skid_valid_q[0]) + 2'(skid_valid_q[1]);
  assign skid_count_next = skid_count - 2'(skid_pop) + 2'(skid_push);
  assign skid_shift      = skid_pop && skid_valid_q[1];
  assign skid_load[0]    = skid_pop || (skid_push && !skid_valid_q[0]);
  assign skid_load[1]    = skid_push && (skid_pop ? skid_valid_q[1] : skid_valid_q[0]);

  always_ff @(posedge clk) begin
    if (!func_rst_n) begin
      in_ready_q   <= 1'b0;
      word_valid_q <= 1'b0;
      skid_valid_q <= '0;
    end else begin
      in_ready_q   <= (skid_count_next + 2'(in_ready_q)) <= 2'd1;
      word_valid_q <= word_load ? (skid_valid_q[0] || take) : 1'b1;
      skid_valid_q <= {skid_count_next >= 2'd2, skid_count_next >= 2'd1};
    end
  end

  always_ff @(posedge clk) begin
    if (word_from_skid) begin
      word_sop_q   <= skid_sop_q[0];
      word_stamp_q <= skid_stamp_q[0];
    end else if (word_from_input) begin
      word_sop_q   <= capture_sop_q;
      word_stamp_q <= capture_stamp_q;
    end
    if (skid_load[0]) begin
      skid_sop_q[0]   <= skid_shift ? skid_sop_q[1]   : capture_sop_q;
      skid_stamp_q[0] <= skid_shift ? skid_stamp_q[1] : capture_stamp_q;
    end
    if (skid_load[1]) begin
      skid_sop_q[1]   <= capture_sop_q;
      skid_stamp_q[1] <= capture_stamp_q;
    end
  end

  // Load enables, not clock gates: word_load comes late from the queue
  // commit, and a gate's clock pin sits about 200 ps ahead of the flops.
  always_ff @(posedge clk) begin
    if (word_from_skid || word_from_input) begin
      word_data_q <= skid_valid_q[0] ? skid_data_q[0] : capture_data_q;
    end
    if (skid_load[0]) begin
      skid_data_q[0] <= skid_shift ? skid_data_q[1] : capture_data_q;
    end
    if (skid_load[1]) begin
      skid_data_q[1] <= capture_data_q;
    end
  end

  // --------------------------------------------------------------------------
  // Header fields
  // --------------------------------------------------------------------------
  logic [7:0]              header_dest_field;
  logic [1:0]              header_size;
  logic [CONN_BITS-1:0]    header_dest;
  logic                    header_valid;
  logic                    header_well_formed;
  logic                    header_accept;
  logic [2:0]              header_granules;
  logic [1:0]              header_words;
  logic [DESTINATIONS-1:0] flush_now;
  logic [DESTINATIONS-1:0] dest_open;
  logic [DESTINATIONS-1:0] lookup_hot_q;
  logic [DESTINATIONS-1:0] message_hot_q;
  logic                    lookup_open;

  assign header_dest_field  = word_data_q[HDR_DEST_LSB +: 8];
  assign header_size        = word_data_q[HDR_SIZE_LSB +: 2];
  assign header_dest        = header_dest_field[CONN_BITS-1:0];
  assign header_valid       = word_valid_q && word_sop_q;
  assign header_well_formed = (header_dest_field < 8'(DESTINATIONS)) && (header_size != 2'd3);
  assign header_granules    = {header_size, 1'b1};
  assign header_words       = header_size + 2'd1;

  // A pending flush counts as a closed connection, so that no message joins
  // a frame that the scheduler has still to close.
  always_comb begin
    for (int dest = 0; dest < DESTINATIONS; dest++) begin
      flush_now[dest] = flush_valid && (flush_conn == CONN_BITS'(dest));
    end
  end

  assign dest_open = conn_enable & ~flush_pending & ~flush_now;

  // The stage word's destination is kept decoded next to lookup_dest_q, so
  // its open check is an AND-OR instead of a mux on the header field.
  assign lookup_open   = |(lookup_hot_q & dest_open);
  assign header_accept = header_valid && header_well_formed && lookup_open;

  // --------------------------------------------------------------------------
  // Message state
  // --------------------------------------------------------------------------
  logic                  message_active_q;
  logic                  message_dropping_q;
  logic [1:0]            message_words_q;
  logic [CONN_BITS-1:0]  message_dest_q;
  logic                  message_fresh_q;
  logic                  message_close_q;
  logic [2:0]            message_granules_q;
  logic [2:0]            message_left_q;
  logic [BLOCK_BITS-1:0] message_head_q;
  logic [BLOCK_BITS-1:0] message_block_q;
  logic [2:0]            message_position_q;
  logic                  message_owned_valid_q;
  logic [BLOCK_BITS-1:0] message_owned_q;
  logic [STAMP_BITS-1:0] message_stamp_q;
  logic                  message_open;
  logic                  message_kill;
  logic                  message_live;

  assign message_open = |(message_hot_q & dest_open);
  assign message_kill = message_active_q && !message_open;
  assign message_live = message_active_q && message_open;

  // --------------------------------------------------------------------------
  // Word classes
  // --------------------------------------------------------------------------
  logic continue_word;
  logic dropping_word;
  logic stray_word;
  logic write_word;
  logic last_word;

  assign continue_word = word_valid_q && !word_sop_q && message_active_q && lookup_open;
  assign dropping_word = word_valid_q && !word_sop_q && (message_dropping_q || message_kill);
  assign stray_word    = word_valid_q && !word_sop_q && !message_active_q && !message_dropping_q;
  assign write_word    = header_accept || continue_word;
  assign last_word     = header_valid ? (header_words == 2'd1) : (message_words_q == 2'd1);

  // --------------------------------------------------------------------------
  // Lookup destination
  // --------------------------------------------------------------------------
  // The destination of the next word in the stage register is known one cycle
  // ahead, so the open-frame lookup starts from a flop.
  logic [CONN_BITS-1:0]    message_dest_next;
  logic [DESTINATIONS-1:0] message_hot_next;
  logic                    next_sop;
  logic [CONN_BITS-1:0]    next_header_dest;
  logic [DESTINATIONS-1:0] next_header_hot;
  logic [CONN_BITS-1:0]    lookup_dest_q;

  assign message_dest_next = (word_advance && header_valid) ? header_dest : message_dest_q;
  assign message_hot_next  = (word_advance && header_valid) ? lookup_hot_q : message_hot_q;
  assign next_sop          = skid_valid_q[0] ? skid_sop_q[0] : capture_sop_q;
  assign next_header_dest  = skid_valid_q[0] ? skid_data_q[0][HDR_DEST_LSB +: CONN_BITS] : capture_data_q[HDR_DEST_LSB +: CONN_BITS];

  always_comb begin
    for (int dest = 0; dest < DESTINATIONS; dest++) begin
      next_header_hot[dest] = next_header_dest == CONN_BITS'(dest);
    end
  end

  always_ff @(posedge clk) begin
    if (!func_rst_n) begin
      lookup_dest_q <= '0;
      lookup_hot_q  <= DESTINATIONS'(1);
    end else if (word_load) begin
      lookup_dest_q <= ((skid_valid_q[0] || take) && next_sop) ? next_header_dest : message_dest_next;
      lookup_hot_q  <= ((skid_valid_q[0] || take) && next_sop) ? next_header_hot  : message_hot_next;
    end
  end

  assign lookup_dest = lookup_dest_q;

  // --------------------------------------------------------------------------
  // Open-frame lookup
  // --------------------------------------------------------------------------
  logic [3:0]            over_by_size;
  logic [3:0]            fills_by_size;
  logic                  header_fresh;
  logic                  header_close;

  // Each size is compared with its own constant and the size field picks
  // the result, so no adder sits behind the lookup mux.
  always_comb begin
    for (int size = 0; size < 4; size++) begin
      over_by_size[size]  = {1'b0, lookup_granules} + (COUNT_BITS+1)'(2 * size + 1) > (COUNT_BITS+1)'(FRAME_GRANULES_MAX);
      fills_by_size[size] = {1'b0, lookup_granules} + (COUNT_BITS+1)'(2 * size + 1) == (COUNT_BITS+1)'(FRAME_GRANULES_MAX);
    end
  end

  assign header_fresh = (lookup_granules == '0) || over_by_size[header_size];

  // The frame closes at this message's commit, either because the message
  // does not fit (fresh with an open frame) or because it fills the frame.
  assign header_close = header_fresh ? (lookup_granules != '0) : fills_by_size[header_size];

  // --------------------------------------------------------------------------
  // Granule placement
  // --------------------------------------------------------------------------
  // Position 4 marks a full block, so the next granule needs a new block.
  logic [BLOCK_BITS-1:0] base_block;
  logic [2:0]            base_position;
  logic                  base_linked;
  logic                  second_used;
  logic                  first_new;
  logic [BLOCK_BITS-1:0] first_block;
  logic [1:0]            first_position;
  logic                  second_new;
  logic [BLOCK_BITS-1:0] second_block;
  logic [1:0]            second_position;
  logic                  need_block;
  logic                  need_link;
  logic [BLOCK_BITS-1:0] link_from;
  logic [BLOCK_BITS-1:0] end_block;
  logic [2:0]            end_position;
  logic [2:0]            word_granules;

  always_comb begin
    if (header_valid) begin
      base_block    = lookup_tail;
      base_linked   = !header_fresh;
      word_granules = (header_granules == 3'd1) ? 3'd1 : 3'd2;
      if (header_fresh || lookup_granules[1:0] == 2'd0) begin
        base_position = 3'd4;
      end else begin
        base_position = {1'b0, lookup_granules[1:0]};
      end
    end else begin
      base_block    = message_block_q;
      base_linked   = 1'b1;
      base_position = message_position_q;
      word_granules = (message_left_q >= 3'd2) ? 3'd2 : 3'd1;
    end
  end

  assign second_used     = word_granules == 3'd2;
  assign first_new       = base_position == 3'd4;
  assign first_block     = first_new ? spare_block : base_block;
  assign first_position  = first_new ? 2'd0 : base_position[1:0];
  assign second_new      = second_used && (first_position == 2'd3);
  assign second_block    = second_new ? spare_block : first_block;
  assign second_position = first_position + 2'd1;
  assign need_block      = write_word && (first_new || second_new);
  assign need_link       = need_block && (second_new || base_linked);
  assign link_from       = first_new ? base_block : first_block;
  assign end_block       = second_used ? second_block : first_block;
  assign end_position    = {1'b0, second_used ? second_position : first_position} + 3'd1;

  // --------------------------------------------------------------------------
  // Stall
  // --------------------------------------------------------------------------
  logic commit_now;
  logic close_now;
  logic word_stall;

  // The stall does not wait for the open-frame lookup. A word waits for any
  // missing resource it might need, and a one-word message waits for closed
  // FIFO space whether or not it closes its frame.
  assign commit_now = write_word && last_word;
  assign close_now  = commit_now && (header_valid || message_close_q);
  assign word_stall = write_word && (!spare_valid || !link_push_space || (close_now && !commit_close_space));

  assign word_advance = word_valid_q && !word_stall;

  // --------------------------------------------------------------------------
  // Queue manager requests
  // --------------------------------------------------------------------------
  logic partial_end;

  assign partial_end = word_advance && header_valid && message_live;

  assign spare_take      = word_advance && need_block;
  assign release_valid   = (message_kill || partial_end) && message_owned_valid_q;
  assign release_block   = message_owned_q;

  assign link_push_valid = word_advance && need_link;
  assign link_push_block = link_from;
  assign link_push_next  = spare_block;

  assign commit_valid    = word_advance && commit_now;
  assign commit_dest     = lookup_dest_q;
  assign commit_fresh    = header_valid ? header_fresh    : message_fresh_q;
  assign commit_head     = header_valid ? spare_block     : message_head_q;
  assign commit_tail     = end_block;
  assign commit_granules = header_valid ? header_granules : message_granules_q;
  assign commit_stamp    = header_valid ? word_stamp_q    : message_stamp_q;

  assign mask_message_valid = message_active_q;
  assign mask_message_dest  = message_dest_q;
  assign mask_header_valid  = header_valid;
  assign mask_header_dest   = header_dest;

  // --------------------------------------------------------------------------
  // Message state update
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!func_rst_n) begin
      message_active_q      <= 1'b0;
      message_dropping_q    <= 1'b0;
      message_owned_valid_q <= 1'b0;
    end else begin
      if (message_kill) begin
        message_active_q      <= 1'b0;
        message_dropping_q    <= 1'b1;
        message_owned_valid_q <= 1'b0;
      end

      if (word_advance && header_valid) begin
        message_active_q      <= header_accept && !last_word;
        message_dropping_q    <= !header_accept && !last_word && (header_size != 2'd3);
        message_owned_valid_q <= header_accept && need_block;
      end else if (word_advance && continue_word) begin
        message_active_q      <= !last_word;
        message_owned_valid_q <= message_owned_valid_q || need_block;
      end else if (word_advance && dropping_word) begin
        message_dropping_q    <= !last_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_advance && header_valid) begin
      message_words_q    <= header_words - 2'd1;
      message_dest_q     <= header_dest;
      message_hot_q      <= lookup_hot_q;
      message_fresh_q    <= header_fresh;
      message_close_q    <= header_close;
      message_granules_q <= header_granules;
      message_left_q     <= header_granules - word_granules;
      message_head_q     <= spare_block;
      message_block_q    <= end_block;
      message_position_q <= end_position;
      message_owned_q    <= spare_block;
      message_stamp_q    <= word_stamp_q;
    end else if (word_advance && (continue_word || dropping_word)) begin
      message_words_q    <= message_words_q - 2'd1;
      message_left_q     <= message_left_q - word_granules;
      message_block_q    <= end_block;
      message_position_q <= end_position;
      if (need_block) begin
        message_owned_q  <= spare_block;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Queue RAM write registers
  // --------------------------------------------------------------------------
  logic [GRANULES_PER_BLOCK-1:0] pair_write;
  logic [GRANULES_PER_BLOCK-1:0] write_enable_q;

  for (genvar pair = 0; pair < GRANULES_PER_BLOCK; pair++) begin : g_pair
    logic                    first_here;
    logic                    second_here;
    logic [BLOCK_BITS-1:0]   address_q;
    logic [GRANULE_BITS-1:0] data_q;

    assign first_here       = first_position == 2'(pair);
    assign second_here      = second_used && (second_position == 2'(pair));
    assign pair_write[pair] = word_advance && write_word && (first_here || second_here);

    always_ff @(posedge clk) begin
      if (!func_rst_n) begin
        write_enable_q[pair] <= 1'b0;
      end else begin
        write_enable_q[pair] <= pair_write[pair];
      end
    end

    // A load enable, not a clock gate: a gate's clock pin sits about 200 ps
    // ahead of the flops, and this enable comes late from the header decode.
    always_ff @(posedge clk) begin
      if (pair_write[pair]) begin
        address_q <= first_here ? first_block : second_block;
        data_q    <= first_here ? word_data_q[GRANULE_BITS-1:0] : word_data_q[WORD_BITS-1:GRANULE_BITS];
      end
    end

    assign ram_write_address[pair] = address_q;
    assign ram_write_data[pair]    = data_q;
  end

  assign ram_write_enable = write_enable_q;

  // --------------------------------------------------------------------------
  // Drop counters
  // --------------------------------------------------------------------------
  // A partial message and a bad header can end in the same word, so one
  // event waits a cycle in the pending count.
  logic [1:0] drop_events;
  logic [1:0] drop_total;
  logic [1:0] drop_pending_q;
  logic       drop_message_q;
  logic       drop_word_q;

  assign drop_events = 2'(message_kill || partial_end) + 2'(word_advance && header_valid && !header_accept);
  assign drop_total  = drop_pending_q + drop_events;

  always_ff @(posedge clk) begin
    if (!func_rst_n) begin
      drop_pending_q <= 2'd0;
      drop_message_q <= 1'b0;
      drop_word_q    <= 1'b0;
    end else begin
      drop_pending_q <= (drop_total == 2'd0) ? 2'd0 : drop_total - 2'd1;
      drop_message_q <= drop_total != 2'd0;
      drop_word_q    <= word_advance && stray_word;
    end
  end

  assign drop_message = drop_message_q;
  assign drop_word    = drop_word_q;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // The reset registers ahead of this logic have no reset of their own, so
  // their start state can look like a short reset before the real one
  // arrives. Only a reset of CHECK_ARM_CYCLES cycles arms the checks.
  // The lookup of a stray word after reset, neither a header nor part of a
  // message, is never used and is not judged.
  logic [CHECK_ARM_CYCLES-2:0] reset_history = '0;
  logic                        checks_armed  = 1'b0;
  logic lookup_used;

  assign lookup_used = word_valid_q && (header_valid || message_active_q);

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[CHECK_ARM_CYCLES-3:0], !func_rst_n};
    if (!func_rst_n && &reset_history) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (func_rst_n && checks_armed) begin
      assert (!(skid_push && !skid_pop && skid_valid_q[1]));
      assert (!(continue_word && need_block && !last_word && message_owned_valid_q));
      assert (!(drop_pending_q == 2'd3));
      assert (!(message_active_q && message_dropping_q));
      assert (!(lookup_used && lookup_dest_q != (header_valid ? header_dest : message_dest_q)));
      assert (!(lookup_used && int'(lookup_dest_q) < DESTINATIONS && !lookup_hot_q[lookup_dest_q]));
      assert (!(message_active_q && !message_hot_q[message_dest_q]));
    end
  end

endmodule
