// ============================================================================
// mtp_queue.sv : open frames, block store, links and frame reads
// ============================================================================

module mtp_queue
  import mtp_pkg::*;
#(
  localparam int STAMP_BITS = 17,
  localparam int COUNT_BITS = 6
)
(
  input  logic                                              clk,
  input  logic                                              func_rst_n,
  input  logic                                              rst_n_q,
  input  logic                                              clock_test_enable,

  // MBIST broadcast, registered at the partition pins
  input  logic                                              test_bist_q,
  input  logic [1:0]                                        bist_op_q,
  input  logic [BIST_ADDR_BITS-1:0]                         bist_addr_q,
  input  logic [1:0]                                        bist_bg_q,
  input  logic                                              bist_invert_q,
  input  logic                                              bist_clear_q,
  output logic [8:0]                                        bist_fail_queue,

  // Frame builder
  output logic                                              frame_valid,
  output logic [CONN_BITS-1:0]                              frame_dest,
  output logic                                              frame_discard,
  output logic [COUNT_BITS-1:0]                             frame_granules,
  output logic [COUNT_BITS-1:0]                             frame_messages,
  input  logic                                              frame_pop,
  input  logic                                              word_req,
  input  logic                                              flush_valid,
  input  logic [CONN_BITS-1:0]                              flush_conn,
  input  logic [DESTINATIONS-1:0]                           conn_enable,
  output logic [WORD_BITS-1:0]                              word_data,

  // Ingress: open-frame lookup
  input  logic [CONN_BITS-1:0]                              lookup_dest,
  output logic [COUNT_BITS-1:0]                             lookup_granules,
  output logic [BLOCK_BITS-1:0]                             lookup_tail,

  // Ingress: block allocation
  output logic                                              spare_valid,
  output logic [BLOCK_BITS-1:0]                             spare_block,
  input  logic                                              spare_take,
  input  logic                                              release_valid,
  input  logic [BLOCK_BITS-1:0]                             release_block,

  // Ingress: link writes
  output logic                                              link_push_space,
  input  logic                                              link_push_valid,
  input  logic [BLOCK_BITS-1:0]                             link_push_block,
  input  logic [BLOCK_BITS-1:0]                             link_push_next,

  // Ingress: message commit
  output logic                                              commit_close_space,
  input  logic                                              commit_valid,
  input  logic [CONN_BITS-1:0]                              commit_dest,
  input  logic                                              commit_fresh,
  input  logic [BLOCK_BITS-1:0]                             commit_head,
  input  logic [BLOCK_BITS-1:0]                             commit_tail,
  input  logic [2:0]                                        commit_granules,
  input  logic [STAMP_BITS-1:0]                             commit_stamp,

  // Ingress: queue RAM writes
  input  logic [GRANULES_PER_BLOCK-1:0]                     ram_write_enable,
  input  logic [GRANULES_PER_BLOCK-1:0][BLOCK_BITS-1:0]     ram_write_address,
  input  logic [GRANULES_PER_BLOCK-1:0][GRANULE_BITS-1:0]   ram_write_data,

  // Scheduler
  output logic [DESTINATIONS-1:0][COUNT_BITS-1:0]           open_granules,
  output logic [DESTINATIONS-1:0][STAMP_BITS-1:0]           open_stamp,
  output logic [BLOCK_BITS:0]                               outside_blocks,
  input  logic                                              close_valid,
  input  logic [CONN_BITS-1:0]                              close_dest,
  input  logic                                              close_flush,
  output logic                                              close_ready,
  output logic                                              flush_ready,
  output logic [1:0]                                        closed_valid,
  output logic [1:0][CONN_BITS-1:0]                         closed_dest
);

  localparam int CLOSED_DEPTH     = 16;
  localparam int CLOSED_BITS      = 4;
  localparam int LINK_SLOTS       = LINK_BUFFER_DEPTH;
  localparam int SLOT_BITS        = 5;
  localparam int POPPED_DEPTH     = 4;
  localparam int POPPED_BITS      = 2;
  localparam int WORD_COUNT_BITS  = 5;

  typedef struct packed {
    logic [CONN_BITS-1:0]  dest;
    logic [BLOCK_BITS-1:0] head;
    logic [COUNT_BITS-1:0] granules;
    logic [COUNT_BITS-1:0] messages;
    logic                  discard;
  } closed_frame_t;

  typedef struct packed {
    logic [BLOCK_BITS-1:0]      head;
    logic [BLOCK_BITS-1:0]      second;
    logic [WORD_COUNT_BITS-1:0] words;
  } popped_frame_t;

  function automatic logic [BLOCK_BITS:0] block_count(input logic [COUNT_BITS-1:0] granules);
    return ((BLOCK_BITS+1)'(granules) + (BLOCK_BITS+1)'(GRANULES_PER_BLOCK - 1)) >> 2;
  endfunction

  function automatic logic [WORD_COUNT_BITS-1:0] word_count(input logic [COUNT_BITS-1:0] granules);
    return WORD_COUNT_BITS'((granules + COUNT_BITS'(1)) >> 1);
  endfunction

  // ==========================================================================
  // Open frames
  // ==========================================================================
  logic [DESTINATIONS-1:0][COUNT_BITS-1:0] granules_q;
  logic [DESTINATIONS-1:0][COUNT_BITS-1:0] messages_q;
  logic [DESTINATIONS-1:0][BLOCK_BITS-1:0] head_q;
  logic [DESTINATIONS-1:0][BLOCK_BITS-1:0] tail_q;
  logic [DESTINATIONS-1:0][STAMP_BITS-1:0] stamp_q;

  assign open_granules = granules_q;
  assign open_stamp    = stamp_q;

  // --------------------------------------------------------------------------
  // Lookup for the ingress and the commit
  // --------------------------------------------------------------------------
  logic                  lookup_in_range;
  logic [COUNT_BITS-1:0] old_granules;
  logic [COUNT_BITS-1:0] old_messages;
  logic [BLOCK_BITS-1:0] old_head;

  assign lookup_in_range = lookup_dest < CONN_BITS'(DESTINATIONS);
  assign old_granules    = lookup_in_range ? granules_q[lookup_dest] : '0;
  assign old_messages    = lookup_in_range ? messages_q[lookup_dest] : '0;
  assign old_head        = lookup_in_range ? head_q[lookup_dest]     : '0;
  assign lookup_granules = old_granules;
  assign lookup_tail     = lookup_in_range ? tail_q[lookup_dest] : '0;

  // --------------------------------------------------------------------------
  // Commit
  // --------------------------------------------------------------------------
  // The fill decision is made again here to keep one adder off the commit
  // path. It matches the ingress decision, since a frame being written to
  // cannot change.
  logic [COUNT_BITS-1:0] commit_sum;
  logic [7:0]            commit_over_by;
  logic [7:0]            commit_fills_by;
  logic                  commit_starts_frame;
  logic [COUNT_BITS-1:0] commit_total;
  logic [COUNT_BITS-1:0] commit_messages;
  logic [BLOCK_BITS-1:0] commit_head_block;
  logic                  commit_fills;
  logic                  commit_close_old;
  logic                  commit_close_full;

  // The fit checks compare with one constant for each message size, so the
  // sum is needed only for the new count.
  always_comb begin
    for (int granules = 0; granules < 8; granules++) begin
      commit_over_by[granules]  = {1'b0, old_granules} + (COUNT_BITS+1)'(granules) > (COUNT_BITS+1)'(FRAME_GRANULES_MAX);
      commit_fills_by[granules] = {1'b0, old_granules} + (COUNT_BITS+1)'(granules) == (COUNT_BITS+1)'(FRAME_GRANULES_MAX);
    end
  end

  assign commit_sum          = old_granules + COUNT_BITS'(commit_granules);
  assign commit_starts_frame = (old_granules == '0) || commit_over_by[commit_granules];
  assign commit_total        = commit_starts_frame ? COUNT_BITS'(commit_granules) : commit_sum;
  assign commit_messages     = commit_starts_frame ? COUNT_BITS'(1) : old_messages + COUNT_BITS'(1);
  assign commit_head_block   = commit_starts_frame ? commit_head : old_head;
  assign commit_fills        = !commit_starts_frame && commit_fills_by[commit_granules];
  assign commit_close_old    = commit_valid && commit_starts_frame && (old_granules != '0);
  assign commit_close_full   = commit_valid && commit_fills;

  // --------------------------------------------------------------------------
  // Scheduler close
  // --------------------------------------------------------------------------
  logic                  close_granted;
  logic                  close_in_range;
  logic [COUNT_BITS-1:0] close_granules;
  logic [COUNT_BITS-1:0] close_messages;
  logic [BLOCK_BITS-1:0] close_head;
  logic [BLOCK_BITS-1:0] close_tail;

  assign close_granted  = close_valid && (close_flush ? flush_ready : close_ready);
  assign close_in_range = close_dest < CONN_BITS'(DESTINATIONS);
  assign close_granules = close_in_range ? granules_q[close_dest] : '0;
  assign close_messages = close_in_range ? messages_q[close_dest] : '0;
  assign close_head     = close_in_range ? head_q[close_dest]     : '0;
  assign close_tail     = close_in_range ? tail_q[close_dest]     : '0;

  // --------------------------------------------------------------------------
  // State update
  // --------------------------------------------------------------------------
  for (genvar dest = 0; dest < DESTINATIONS; dest++) begin : g_open
    logic commit_here;
    logic close_here;

    assign commit_here = commit_valid && (commit_dest == CONN_BITS'(dest));
    assign close_here  = close_granted && (close_dest == CONN_BITS'(dest));

    always_ff @(posedge clk) begin
      if (!func_rst_n) begin
        granules_q[dest] <= '0;
        messages_q[dest] <= '0;
      end else if (commit_here) begin
        granules_q[dest] <= commit_fills ? '0 : commit_total;
        messages_q[dest] <= commit_messages;
      end else if (close_here) begin
        granules_q[dest] <= '0;
      end
    end

    always_ff @(posedge clk) begin
      if (commit_here) begin
        head_q[dest] <= commit_head_block;
        tail_q[dest] <= commit_tail;
      end
      if (commit_here && commit_starts_frame) begin
        stamp_q[dest] <= commit_stamp;
      end
    end
  end

  // ==========================================================================
  // Closed-frame FIFO
  // ==========================================================================
  logic                                   push_commit;
  logic                                   push_close;
  closed_frame_t                          commit_entry;
  closed_frame_t                          close_entry;
  closed_frame_t [CLOSED_DEPTH-1:0]       closed_q;
  logic [CLOSED_BITS-1:0]                 closed_write_q;
  logic [CLOSED_BITS-1:0]                 closed_read_q;
  logic [CLOSED_BITS:0]                   closed_count_q;
  logic [CLOSED_BITS-1:0]                 closed_second_slot;
  logic                                   closed_pop;

  assign push_commit = commit_close_old || commit_close_full;
  assign push_close  = close_granted && !close_flush && (close_granules != '0);

  // Flushed frames
  // A frame closed before a flush, or while its connection is disabled,
  // carries a discard mark, so a later CONN_START can never release it.
  // Enable falls two cycles after the flush pulse, which the registered copy
  // of the pulse covers. The open frame taken by the flush close itself
  // never enters this FIFO. Its blocks go to the discard chain below.
  logic                 flush_valid_q;
  logic [CONN_BITS-1:0] flush_conn_q;

  function automatic logic flushed(input logic [CONN_BITS-1:0] dest);
    return !conn_enable[dest]
           || (flush_valid && flush_conn == dest)
           || (flush_valid_q && flush_conn_q == dest);
  endfunction

  always_ff @(posedge clk) begin
    if (!func_rst_n) begin
      flush_valid_q <= 1'b0;
    end else begin
      flush_valid_q <= flush_valid;
    end
  end

  always_ff @(posedge clk) begin
    flush_conn_q <= flush_conn;
  end

  always_comb begin
    commit_entry.dest    = commit_dest;
    commit_entry.discard = flushed(commit_dest);
    if (commit_starts_frame) begin
      commit_entry.head     = old_head;
      commit_entry.granules = old_granules;
      commit_entry.messages = old_messages;
    end else begin
      commit_entry.head     = commit_head_block;
      commit_entry.granules = commit_total;
      commit_entry.messages = commit_messages;
    end
    close_entry.dest     = close_dest;
    close_entry.discard  = flushed(close_dest);
    close_entry.head     = close_head;
    close_entry.granules = close_granules;
    close_entry.messages = close_messages;
  end

  // The commit and the scheduler can each close a frame in one cycle, so the
  // scheduler is held off one entry earlier than the commit. Its entry goes
  // first because its push is known early, while the commit push waits for
  // the open-frame lookup.
  // The commit entry is written into its slot in every cycle that has a
  // free one, and only the write pointer waits for the commit push. This
  // keeps the ingress stall off the entry registers. A slot beyond the count
  // holds no frame, so the extra writes are never read.
  assign commit_close_space = closed_count_q <= (CLOSED_BITS+1)'(CLOSED_DEPTH - 1);
  assign close_ready        = closed_count_q <= (CLOSED_BITS+1)'(CLOSED_DEPTH - 2);
  assign closed_second_slot = closed_write_q + CLOSED_BITS'(push_close);

  always_ff @(posedge clk) begin
    if (flush_valid) begin
      for (int entry = 0; entry < CLOSED_DEPTH; entry++) begin
        if (closed_q[entry].dest == flush_conn) begin
          closed_q[entry].discard <= 1'b1;
        end
      end
    end
    if (push_close) begin
      closed_q[closed_write_q] <= close_entry;
    end
    if (commit_close_space) begin
      closed_q[closed_second_slot] <= commit_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!func_rst_n) begin
      closed_write_q <= '0;
      closed_read_q  <= '0;
      closed_count_q <= '0;
    end else begin
      closed_write_q <= closed_write_q + CLOSED_BITS'(push_commit) + CLOSED_BITS'(push_close);
      closed_read_q  <= closed_read_q + CLOSED_BITS'(closed_pop);
      closed_count_q <= closed_count_q + (CLOSED_BITS+1)'(push_commit) + (CLOSED_BITS+1)'(push_close)
                        - (CLOSED_BITS+1)'(closed_pop);
    end
  end

  assign closed_valid[0] = push_commit;
  assign closed_dest[0]  = commit_dest;
  assign closed_valid[1] = close_granted;
  assign closed_dest[1]  = close_dest;

  // ==========================================================================
  // Block accounting and free map
  // ==========================================================================
  logic                  free_valid;
  logic [BLOCK_BITS-1:0] free_block;
  logic                  discard_free;
  logic [BLOCK_BITS-1:0] discard_free_block;
  logic [BLOCKS-1:0]     free_map_q;
  logic [1:0][BLOCK_BITS-1:0] spare_q;
  logic [1:0]            spare_count_q;
  logic [1:0]            spare_remaining;
  logic                  spare_refill;
  logic                  map_found;
  logic [BLOCK_BITS-1:0] map_first;
  logic [BLOCKS-1:0]     map_set;
  logic [BLOCKS-1:0]     map_clear;
  logic [BLOCK_BITS:0]   free_blocks_q;
  logic                  spare_taken_q;
  logic [BLOCK_BITS:0]   closed_blocks_q;
  logic [BLOCK_BITS:0]   closed_added_q;

  // Two-level search, eight groups of sixteen, to keep the priority chain
  // short.
  function automatic logic [BLOCK_BITS-1:0] first_free(input logic [BLOCKS-1:0] map);
    logic [7:0]  group_any;
    logic [2:0]  group;
    logic [15:0] group_bits;
    logic [3:0]  offset;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |map[16*g +: 16];
    end
    group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 3'(g);
      end
    end
    group_bits = map[16*group +: 16];
    offset = 4'd0;
    for (int b = 15; b >= 0; b--) begin
      if (group_bits[b]) begin
        offset = 4'(b);
      end
    end
    return {group, offset};
  endfunction

  // Two blocks are kept ready. The refill depends only on flops, so the
  // ingress take reaches no more than the two spare registers. The free count
  // sees the take a cycle late, which the pressure rule tolerates.
  assign map_found       = |free_map_q;
  assign map_first       = first_free(free_map_q);
  assign spare_refill    = (spare_count_q != 2'd2) && map_found;
  assign spare_remaining = spare_count_q - 2'(spare_take);

  always_comb begin
    map_set   = '0;
    map_clear = '0;
    if (free_valid) begin
      map_set[free_block] = 1'b1;
    end
    if (release_valid) begin
      map_set[release_block] = 1'b1;
    end
    if (discard_free) begin
      map_set[discard_free_block] = 1'b1;
    end
    if (spare_refill) begin
      map_clear[map_first] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!func_rst_n) begin
      free_map_q      <= '1;
      spare_count_q   <= 2'd0;
      free_blocks_q   <= (BLOCK_BITS+1)'(BLOCKS);
      spare_taken_q   <= 1'b0;
      closed_blocks_q <= '0;
      closed_added_q  <= '0;
    end else begin
      free_map_q      <= (free_map_q & ~map_clear) | map_set;
      spare_count_q   <= spare_remaining + 2'(spare_refill);
      spare_taken_q   <= spare_take;
      free_blocks_q   <= free_blocks_q - (BLOCK_BITS+1)'(spare_taken_q)
                         + (BLOCK_BITS+1)'(free_valid) + (BLOCK_BITS+1)'(release_valid)
                         + (BLOCK_BITS+1)'(discard_free);
      closed_added_q  <= (push_commit ? block_count(commit_entry.granules) : '0)
                         + (close_granted ? block_count(close_entry.granules) : '0);
      closed_blocks_q <= closed_blocks_q + closed_added_q - (BLOCK_BITS+1)'(free_valid)
                         - (BLOCK_BITS+1)'(discard_free);
    end
  end

  always_ff @(posedge clk) begin
    if (spare_refill && spare_remaining == 2'd0) begin
      spare_q[0] <= map_first;
    end else if (spare_take) begin
      spare_q[0] <= spare_q[1];
    end
    if (spare_refill && spare_remaining == 2'd1) begin
      spare_q[1] <= map_first;
    end
  end

  assign spare_valid    = spare_count_q != 2'd0;
  assign spare_block    = spare_q[0];
  assign outside_blocks = free_blocks_q + closed_blocks_q;

  // ==========================================================================
  // Link buffer
  // ==========================================================================
  logic                                   push_valid_q;
  logic [BLOCK_BITS-1:0]                  push_block_q;
  logic [BLOCK_BITS-1:0]                  push_next_q;
  logic [LINK_SLOTS-1:0]                  slot_valid_q;
  logic [LINK_SLOTS-1:0][BLOCK_BITS-1:0]  slot_block_q;
  logic [LINK_SLOTS-1:0][BLOCK_BITS-1:0]  slot_next_q;
  logic [LINK_SLOTS-1:0]                  slot_match;
  logic [LINK_SLOTS-1:0]                  slot_insert;
  logic [LINK_SLOTS-1:0]                  slot_remove;
  logic [SLOT_BITS:0]                     slot_count;
  logic                                   link_push_space_q;
  logic                                   drain_found;
  logic [SLOT_BITS-1:0]                   drain_slot;
  logic [SLOT_BITS-1:0]                   empty_slot;
  logic [SLOT_BITS-1:0]                   last_empty_slot;
  logic                                   push_insert;
  logic                                   junction_valid_q;
  logic [BLOCK_BITS-1:0]                  junction_block_q;
  logic [BLOCK_BITS-1:0]                  junction_next_q;
  logic                                   junction_insert;
  logic                                   junction_taken;
  logic [LINK_SLOTS-1:0]                  junction_match;
  logic [LINK_SLOTS-1:0]                  junction_slot;

  always_comb begin
    slot_count = '0;
    for (int i = 0; i < LINK_SLOTS; i++) begin
      slot_count = slot_count + (SLOT_BITS+1)'(slot_valid_q[i]);
    end
  end

  always_comb begin
    drain_slot = '0;
    empty_slot = '0;
    for (int i = LINK_SLOTS - 1; i >= 0; i--) begin
      if (slot_valid_q[i]) begin
        drain_slot = SLOT_BITS'(i);
      end
      if (!slot_valid_q[i]) begin
        empty_slot = SLOT_BITS'(i);
      end
    end
  end

  always_comb begin
    last_empty_slot = '0;
    for (int i = 0; i < LINK_SLOTS; i++) begin
      if (!slot_valid_q[i]) begin
        last_empty_slot = SLOT_BITS'(i);
      end
    end
  end

  assign drain_found = |slot_valid_q;

  // A push that names a block already in the buffer replaces that entry.
  // Links of dropped messages stay behind and are overwritten this way.
  // The junction of the discard chain is newer than any push of its block,
  // which can only be such a leftover, so it wins.
  // The junction enters from the top end of the buffer and only while three
  // slots are free, which leaves the ingress the two that its push space
  // promises.
  assign junction_insert = junction_valid_q && !junction_taken &&
                           (slot_count + (SLOT_BITS+1)'(push_valid_q) <= (SLOT_BITS+1)'(LINK_SLOTS - 3));
  assign push_insert     = push_valid_q && !(junction_insert && push_block_q == junction_block_q);

  always_comb begin
    for (int i = 0; i < LINK_SLOTS; i++) begin
      slot_match[i]     = slot_valid_q[i] && (slot_block_q[i] == push_block_q);
      junction_match[i] = slot_valid_q[i] && (slot_block_q[i] == junction_block_q);
    end
    slot_insert = '0;
    if (push_insert) begin
      if (|slot_match) begin
        slot_insert = slot_match;
      end else begin
        slot_insert[empty_slot] = 1'b1;
      end
    end
    junction_slot = '0;
    if (junction_insert) begin
      if (|junction_match) begin
        junction_slot = junction_match;
      end else begin
        junction_slot[last_empty_slot] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!func_rst_n) begin
      push_valid_q      <= 1'b0;
      slot_valid_q      <= '0;
      link_push_space_q <= 1'b0;
    end else begin
      push_valid_q      <= link_push_valid;
      slot_valid_q      <= (slot_valid_q & ~slot_remove) | slot_insert | junction_slot;
      link_push_space_q <= slot_count + (SLOT_BITS+1)'(push_valid_q) <= (SLOT_BITS+1)'(LINK_SLOTS - 2);
    end
  end

  always_ff @(posedge clk) begin
    if (link_push_valid) begin
      push_block_q <= link_push_block;
      push_next_q  <= link_push_next;
    end
    for (int i = 0; i < LINK_SLOTS; i++) begin
      if (junction_slot[i]) begin
        slot_block_q[i] <= junction_block_q;
        slot_next_q[i]  <= junction_next_q;
      end else if (slot_insert[i]) begin
        slot_block_q[i] <= push_block_q;
        slot_next_q[i]  <= push_next_q;
      end
    end
  end

  assign link_push_space = link_push_space_q;

  // ==========================================================================
  // Link RAM access
  // ==========================================================================
  // The operation is chosen one cycle ahead and held in flops at the macro
  // pins. Reader link reads come first, then the prefetch of a waiting
  // frame's second block, then the discard walk, then a buffer drain.
  logic                  reader_fetch;
  logic [BLOCK_BITS-1:0] reader_fetch_block;
  logic                  offer_fetch;
  logic [BLOCK_BITS-1:0] offer_fetch_block;
  logic                  link_read_reader;
  logic                  link_read_offer;
  logic                  link_read_discard;
  logic                  link_drain;
  logic                  link_ce_q;
  logic                  link_we_q;
  logic [BLOCK_BITS-1:0] link_address_q;
  logic [BLOCK_BITS-1:0] link_write_next_q;
  logic                  link_owner_reader_q;
  logic                  link_owner_offer_q;
  logic                  link_hit_q;
  logic [BLOCK_BITS-1:0] link_hit_next_q;
  logic                  link_return_reader_q;
  logic                  link_return_offer_q;
  logic                  link_owner_discard_q;
  logic                  link_return_discard_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]           link_rd_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [BLOCK_BITS-1:0] link_next;
  logic [LINK_SLOTS-1:0] search_match;
  logic                  search_hit;
  logic [BLOCK_BITS-1:0] search_next;
  logic                  searching;

  assign link_read_reader  = reader_fetch;
  assign link_read_offer   = offer_fetch && !reader_fetch;
  assign link_read_discard = discard_fetch && !reader_fetch && !offer_fetch;
  assign link_drain        = drain_found && !reader_fetch && !offer_fetch && !discard_fetch;

  always_ff @(posedge clk) begin
    if (!func_rst_n) begin
      link_ce_q             <= 1'b0;
      link_we_q             <= 1'b0;
      link_owner_reader_q   <= 1'b0;
      link_owner_offer_q    <= 1'b0;
      link_owner_discard_q  <= 1'b0;
      link_return_reader_q  <= 1'b0;
      link_return_offer_q   <= 1'b0;
      link_return_discard_q <= 1'b0;
    end else begin
      link_ce_q             <= link_read_reader || link_read_offer || link_read_discard || link_drain;
      link_we_q             <= link_drain;
      link_owner_reader_q   <= link_read_reader;
      link_owner_offer_q    <= link_read_offer;
      link_owner_discard_q  <= link_read_discard;
      link_return_reader_q  <= link_owner_reader_q;
      link_return_offer_q   <= link_owner_offer_q;
      link_return_discard_q <= link_owner_discard_q;
    end
  end

  always_ff @(posedge clk) begin
    if (link_read_reader) begin
      link_address_q <= reader_fetch_block;
    end else if (link_read_offer) begin
      link_address_q <= offer_fetch_block;
    end else if (link_read_discard) begin
      link_address_q <= discard_free_block;
    end else if (link_drain) begin
      link_address_q    <= slot_block_q[drain_slot];
      link_write_next_q <= slot_next_q[drain_slot];
    end
  end

  // --------------------------------------------------------------------------
  // Buffer search
  // --------------------------------------------------------------------------
  // A read of a link that is still waiting in the buffer takes the buffered
  // value. The entry is then dropped, because each link is read only once
  // before its block is freed.
  assign searching = link_owner_reader_q || link_owner_offer_q || link_owner_discard_q;

  always_comb begin
    search_next = '0;
    for (int i = 0; i < LINK_SLOTS; i++) begin
      search_match[i] = slot_valid_q[i] && (slot_block_q[i] == link_address_q);
      if (search_match[i]) begin
        search_next = slot_next_q[i];
      end
    end
    search_hit = |search_match;
    if (push_valid_q && push_block_q == link_address_q) begin
      search_hit  = 1'b1;
      search_next = push_next_q;
    end
    if (junction_valid_q && junction_block_q == link_address_q) begin
      search_hit  = 1'b1;
      search_next = junction_next_q;
    end
  end

  assign junction_taken = searching && junction_valid_q && (junction_block_q == link_address_q);

  always_comb begin
    slot_remove = '0;
    if (searching) begin
      slot_remove = search_match;
    end
    if (link_drain) begin
      slot_remove[drain_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (searching) begin
      link_hit_q      <= search_hit;
      link_hit_next_q <= search_next;
    end
  end

  assign link_next = link_hit_q ? link_hit_next_q : link_rd_data[BLOCK_BITS-1:0];

  mtp_ram_link u_link (
    .clk         (clk),
    .ce          (link_ce_q),
    .we          (link_we_q),
    .addr        ({1'b0, link_address_q}),
    .wr_data     ({{(32-BLOCK_BITS){1'b0}}, link_write_next_q}),
    .rd_data     (link_rd_data),
    .rst_n       (rst_n_q),
    .test_bist   (test_bist_q),
    .bist_op     (bist_op_q),
    .bist_addr   (bist_addr_q),
    .bist_bg     (bist_bg_q),
    .bist_invert (bist_invert_q),
    .bist_clear  (bist_clear_q),
    .bist_fail   (bist_fail_queue[8])
  );

  // ==========================================================================
  // Discard chain
  // ==========================================================================
  // A flush close hands the open frame's blocks to one chain of blocks
  // waiting to be freed, instead of the closed-frame FIFO, so the flush never
  // waits for frames ahead of it to leave. The frame joins the chain by a
  // link from the chain's tail block to its head, written through the link
  // buffer, so the chain has room for any number of frames. The walk frees
  // the head block each time its link has been read, and the last block
  // without a read. A flush close waits only while the previous junction
  // has not yet entered the buffer.
  logic                  push_discard;
  logic [BLOCK_BITS:0]   close_blocks;
  logic [BLOCK_BITS-1:0] chain_head_q;
  logic [BLOCK_BITS-1:0] chain_tail_q;
  logic [BLOCK_BITS:0]   chain_count_q;
  logic                  chain_restart;
  logic                  junction_push;
  logic                  discard_fetching_q;
  logic                  discard_fetch;
  logic                  discard_pop;

  // A chain whose last block is freed in this cycle starts again at the new
  // frame's head, with no junction.
  assign push_discard       = close_granted && close_flush && (close_granules != '0);
  assign close_blocks       = block_count(close_granules);
  assign chain_restart      = chain_count_q <= (BLOCK_BITS+1)'(1);
  assign junction_push      = push_discard && !chain_restart;
  assign flush_ready        = !junction_valid_q;
  assign discard_pop        = chain_count_q == (BLOCK_BITS+1)'(1);
  assign discard_fetch      = chain_count_q > (BLOCK_BITS+1)'(1) && !discard_fetching_q;
  assign discard_free       = discard_pop || link_return_discard_q;
  assign discard_free_block = chain_head_q;

  always_ff @(posedge clk) begin
    if (push_discard && chain_restart) begin
      chain_head_q <= close_head;
    end else if (link_return_discard_q) begin
      chain_head_q <= link_next;
    end
    if (push_discard) begin
      chain_tail_q <= close_tail;
    end
    if (junction_push) begin
      junction_block_q <= chain_tail_q;
      junction_next_q  <= close_head;
    end
  end

  always_ff @(posedge clk) begin
    if (!func_rst_n) begin
      chain_count_q      <= '0;
      junction_valid_q   <= 1'b0;
      discard_fetching_q <= 1'b0;
    end else begin
      chain_count_q      <= chain_count_q - (BLOCK_BITS+1)'(discard_free) + (push_discard ? close_blocks : '0);
      if (junction_push) begin
        junction_valid_q <= 1'b1;
      end else if (junction_insert || junction_taken) begin
        junction_valid_q <= 1'b0;
      end
      if (link_read_discard) begin
        discard_fetching_q <= 1'b1;
      end else if (link_return_discard_q) begin
        discard_fetching_q <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Frame offer
  // ==========================================================================
  // A frame of more than one block is offered only once its second block is
  // known, so the reader never waits for a link at the first block boundary.
  logic                  offer_valid_q;
  closed_frame_t         offer_q;
  logic [BLOCK_BITS-1:0] offer_second_q;
  logic                  offer_second_ready_q;
  logic                  offer_fetching_q;
  logic                  offer_multi;
  logic                  offer_load;
  closed_frame_t         closed_head;
  logic                  closed_head_multi;

  assign closed_head       = closed_q[closed_read_q];
  assign closed_head_multi = closed_head.granules > COUNT_BITS'(GRANULES_PER_BLOCK);
  assign offer_multi       = offer_q.granules > COUNT_BITS'(GRANULES_PER_BLOCK);
  assign offer_load        = (closed_count_q != '0) && (!offer_valid_q || frame_pop);
  assign closed_pop        = offer_load;

  always_comb begin
    if (offer_load) begin
      offer_fetch       = closed_head_multi;
      offer_fetch_block = closed_head.head;
    end else begin
      offer_fetch       = offer_valid_q && offer_multi && !offer_second_ready_q && !offer_fetching_q;
      offer_fetch_block = offer_q.head;
    end
  end

  always_ff @(posedge clk) begin
    if (!func_rst_n) begin
      offer_valid_q        <= 1'b0;
      offer_second_ready_q <= 1'b0;
      offer_fetching_q     <= 1'b0;
    end else begin
      if (offer_load) begin
        offer_valid_q        <= 1'b1;
        offer_second_ready_q <= 1'b0;
        offer_fetching_q     <= link_read_offer;
      end else begin
        if (frame_pop) begin
          offer_valid_q <= 1'b0;
        end
        if (link_read_offer) begin
          offer_fetching_q <= 1'b1;
        end
        if (link_return_offer_q) begin
          offer_second_ready_q <= 1'b1;
          offer_fetching_q     <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (offer_load) begin
      offer_q         <= closed_head;
      offer_q.discard <= closed_head.discard || flushed(closed_head.dest);
    end else if (flush_valid && offer_q.dest == flush_conn) begin
      offer_q.discard <= 1'b1;
    end
    if (link_return_offer_q) begin
      offer_second_q <= link_next;
    end
  end

  assign frame_valid    = offer_valid_q && (!offer_multi || offer_second_ready_q);
  assign frame_dest     = offer_q.dest;
  assign frame_discard  = offer_q.discard;
  assign frame_granules = offer_q.granules;
  assign frame_messages = offer_q.messages;

  // ==========================================================================
  // Frame reader
  // ==========================================================================
  popped_frame_t [POPPED_DEPTH-1:0] popped_q;
  popped_frame_t                    popped_head;
  popped_frame_t                    offer_popped;
  logic [POPPED_BITS-1:0]           popped_write_q;
  logic [POPPED_BITS-1:0]           popped_read_q;
  logic [POPPED_BITS:0]             popped_count_q;
  logic                             popped_push;
  logic                             popped_pop;

  logic                             reader_active_q;
  logic [BLOCK_BITS-1:0]            reader_block_q;
  logic                             reader_half_q;
  logic [WORD_COUNT_BITS-1:0]       reader_left_q;
  logic [BLOCK_BITS-1:0]            reader_next_q;
  logic                             reader_next_valid_q;
  logic                             reader_fetching_q;

  logic                             start_from_queue;
  logic                             start_from_offer;
  logic [BLOCK_BITS-1:0]            source_block;
  logic                             source_half;
  logic [WORD_COUNT_BITS-1:0]       source_left;
  logic [BLOCK_BITS-1:0]            source_next;
  logic                             source_next_valid;
  logic [WORD_COUNT_BITS-1:0]       left_after;
  logic                             frame_done;
  logic                             block_done;
  logic                             reader_transition;
  logic [BLOCK_BITS-1:0]            transition_block;

  assign offer_popped.head   = offer_q.head;
  assign offer_popped.second = offer_second_q;
  assign offer_popped.words  = word_count(offer_q.granules);
  assign popped_head         = popped_q[popped_read_q];

  // --------------------------------------------------------------------------
  // Word source
  // --------------------------------------------------------------------------
  // An idle reader with nothing popped takes a frame popped in the same
  // cycle as its first word request straight from the offer.
  assign start_from_queue = !reader_active_q && (popped_count_q != '0);
  assign start_from_offer = !reader_active_q && (popped_count_q == '0);

  always_comb begin
    if (reader_active_q) begin
      source_block      = reader_block_q;
      source_half       = reader_half_q;
      source_left       = reader_left_q;
      source_next       = reader_next_q;
      source_next_valid = reader_next_valid_q;
    end else if (start_from_queue) begin
      source_block      = popped_head.head;
      source_half       = 1'b0;
      source_left       = popped_head.words;
      source_next       = popped_head.second;
      source_next_valid = popped_head.words > WORD_COUNT_BITS'(2);
    end else begin
      source_block      = offer_popped.head;
      source_half       = 1'b0;
      source_left       = offer_popped.words;
      source_next       = offer_popped.second;
      source_next_valid = offer_popped.words > WORD_COUNT_BITS'(2);
    end
  end

  assign left_after         = source_left - WORD_COUNT_BITS'(1);
  assign frame_done         = left_after == '0;
  assign block_done         = frame_done || source_half;
  assign reader_transition  = word_req && !frame_done && source_half;
  assign transition_block   = source_next_valid ? source_next : link_next;
  assign reader_fetch       = reader_transition && (left_after > WORD_COUNT_BITS'(2));
  assign reader_fetch_block = transition_block;

  assign free_valid = word_req && block_done;
  assign free_block = source_block;

  // --------------------------------------------------------------------------
  // Popped frames
  // --------------------------------------------------------------------------
  assign popped_pop  = word_req && start_from_queue;
  assign popped_push = frame_pop && !(word_req && start_from_offer);

  always_ff @(posedge clk) begin
    if (popped_push) begin
      popped_q[popped_write_q] <= offer_popped;
    end
  end

  always_ff @(posedge clk) begin
    if (!func_rst_n) begin
      popped_write_q <= '0;
      popped_read_q  <= '0;
      popped_count_q <= '0;
    end else begin
      popped_write_q <= popped_write_q + POPPED_BITS'(popped_push);
      popped_read_q  <= popped_read_q + POPPED_BITS'(popped_pop);
      popped_count_q <= popped_count_q + (POPPED_BITS+1)'(popped_push) - (POPPED_BITS+1)'(popped_pop);
    end
  end

  // --------------------------------------------------------------------------
  // Cursor
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!func_rst_n) begin
      reader_active_q     <= 1'b0;
      reader_next_valid_q <= 1'b0;
      reader_fetching_q   <= 1'b0;
    end else begin
      if (word_req) begin
        reader_active_q <= !frame_done;
      end

      if (reader_transition) begin
        reader_next_valid_q <= 1'b0;
        reader_fetching_q   <= reader_fetch;
      end else if (word_req && !reader_active_q) begin
        reader_next_valid_q <= source_next_valid;
        reader_fetching_q   <= 1'b0;
      end else if (link_return_reader_q) begin
        reader_next_valid_q <= 1'b1;
        reader_fetching_q   <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_req) begin
      reader_block_q <= reader_transition ? transition_block : source_block;
      reader_half_q  <= !source_half;
      reader_left_q  <= left_after;
    end

    if (word_req && !reader_active_q) begin
      reader_next_q <= source_next;
    end else if (link_return_reader_q && !reader_transition) begin
      reader_next_q <= link_next;
    end
  end

  // ==========================================================================
  // Queue RAMs
  // ==========================================================================
  // Granule position p of a block is the RAM pair 2p and 2p+1, so a read of
  // word half h uses RAMs 4h to 4h+3 at the block address.
  logic [1:0]            read_enable_q;
  logic [BLOCK_BITS-1:0] read_address_q;
  logic                  read_half_q;
  logic                  data_valid_q;
  logic                  data_half_q;
  logic [7:0][63:0]      ram_rd_data;
  logic [WORD_BITS-1:0]  word_data_q;
  logic                  word_clk;

  always_ff @(posedge clk) begin
    if (!func_rst_n) begin
      read_enable_q <= 2'b00;
      data_valid_q  <= 1'b0;
    end else begin
      read_enable_q <= word_req ? (source_half ? 2'b10 : 2'b01) : 2'b00;
      data_valid_q  <= |read_enable_q;
    end
  end

  always_ff @(posedge clk) begin
    if (word_req) begin
      read_address_q <= source_block;
      read_half_q    <= source_half;
    end
    data_half_q <= read_half_q;
  end

  mtp_ram_queue u_qram0 (
    .clk         (clk),
    .rd_en       (read_enable_q[0]),
    .rd_addr     (read_address_q),
    .rd_data     (ram_rd_data[0]),
    .wr_en       (ram_write_enable[0]),
    .wr_addr     (ram_write_address[0]),
    .wr_data     (ram_write_data[0][63:0]),
    .rst_n       (rst_n_q),
    .test_bist   (test_bist_q),
    .bist_op     (bist_op_q),
    .bist_addr   (bist_addr_q),
    .bist_bg     (bist_bg_q),
    .bist_invert (bist_invert_q),
    .bist_clear  (bist_clear_q),
    .bist_fail   (bist_fail_queue[0])
  );

  mtp_ram_queue u_qram1 (
    .clk         (clk),
    .rd_en       (read_enable_q[0]),
    .rd_addr     (read_address_q),
    .rd_data     (ram_rd_data[1]),
    .wr_en       (ram_write_enable[0]),
    .wr_addr     (ram_write_address[0]),
    .wr_data     (ram_write_data[0][127:64]),
    .rst_n       (rst_n_q),
    .test_bist   (test_bist_q),
    .bist_op     (bist_op_q),
    .bist_addr   (bist_addr_q),
    .bist_bg     (bist_bg_q),
    .bist_invert (bist_invert_q),
    .bist_clear  (bist_clear_q),
    .bist_fail   (bist_fail_queue[1])
  );

  mtp_ram_queue u_qram2 (
    .clk         (clk),
    .rd_en       (read_enable_q[0]),
    .rd_addr     (read_address_q),
    .rd_data     (ram_rd_data[2]),
    .wr_en       (ram_write_enable[1]),
    .wr_addr     (ram_write_address[1]),
    .wr_data     (ram_write_data[1][63:0]),
    .rst_n       (rst_n_q),
    .test_bist   (test_bist_q),
    .bist_op     (bist_op_q),
    .bist_addr   (bist_addr_q),
    .bist_bg     (bist_bg_q),
    .bist_invert (bist_invert_q),
    .bist_clear  (bist_clear_q),
    .bist_fail   (bist_fail_queue[2])
  );

  mtp_ram_queue u_qram3 (
    .clk         (clk),
    .rd_en       (read_enable_q[0]),
    .rd_addr     (read_address_q),
    .rd_data     (ram_rd_data[3]),
    .wr_en       (ram_write_enable[1]),
    .wr_addr     (ram_write_address[1]),
    .wr_data     (ram_write_data[1][127:64]),
    .rst_n       (rst_n_q),
    .test_bist   (test_bist_q),
    .bist_op     (bist_op_q),
    .bist_addr   (bist_addr_q),
    .bist_bg     (bist_bg_q),
    .bist_invert (bist_invert_q),
    .bist_clear  (bist_clear_q),
    .bist_fail   (bist_fail_queue[3])
  );

  mtp_ram_queue u_qram4 (
    .clk         (clk),
    .rd_en       (read_enable_q[1]),
    .rd_addr     (read_address_q),
    .rd_data     (ram_rd_data[4]),
    .wr_en       (ram_write_enable[2]),
    .wr_addr     (ram_write_address[2]),
    .wr_data     (ram_write_data[2][63:0]),
    .rst_n       (rst_n_q),
    .test_bist   (test_bist_q),
    .bist_op     (bist_op_q),
    .bist_addr   (bist_addr_q),
    .bist_bg     (bist_bg_q),
    .bist_invert (bist_invert_q),
    .bist_clear  (bist_clear_q),
    .bist_fail   (bist_fail_queue[4])
  );

  mtp_ram_queue u_qram5 (
    .clk         (clk),
    .rd_en       (read_enable_q[1]),
    .rd_addr     (read_address_q),
    .rd_data     (ram_rd_data[5]),
    .wr_en       (ram_write_enable[2]),
    .wr_addr     (ram_write_address[2]),
    .wr_data     (ram_write_data[2][127:64]),
    .rst_n       (rst_n_q),
    .test_bist   (test_bist_q),
    .bist_op     (bist_op_q),
    .bist_addr   (bist_addr_q),
    .bist_bg     (bist_bg_q),
    .bist_invert (bist_invert_q),
    .bist_clear  (bist_clear_q),
    .bist_fail   (bist_fail_queue[5])
  );

  mtp_ram_queue u_qram6 (
    .clk         (clk),
    .rd_en       (read_enable_q[1]),
    .rd_addr     (read_address_q),
    .rd_data     (ram_rd_data[6]),
    .wr_en       (ram_write_enable[3]),
    .wr_addr     (ram_write_address[3]),
    .wr_data     (ram_write_data[3][63:0]),
    .rst_n       (rst_n_q),
    .test_bist   (test_bist_q),
    .bist_op     (bist_op_q),
    .bist_addr   (bist_addr_q),
    .bist_bg     (bist_bg_q),
    .bist_invert (bist_invert_q),
    .bist_clear  (bist_clear_q),
    .bist_fail   (bist_fail_queue[6])
  );

  mtp_ram_queue u_qram7 (
    .clk         (clk),
    .rd_en       (read_enable_q[1]),
    .rd_addr     (read_address_q),
    .rd_data     (ram_rd_data[7]),
    .wr_en       (ram_write_enable[3]),
    .wr_addr     (ram_write_address[3]),
    .wr_data     (ram_write_data[3][127:64]),
    .rst_n       (rst_n_q),
    .test_bist   (test_bist_q),
    .bist_op     (bist_op_q),
    .bist_addr   (bist_addr_q),
    .bist_bg     (bist_bg_q),
    .bist_invert (bist_invert_q),
    .bist_clear  (bist_clear_q),
    .bist_fail   (bist_fail_queue[7])
  );

  mtp_icg u_word_gate (
    .clk         (clk),
    .enable      (data_valid_q),
    .test_enable (clock_test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data_q <= data_half_q ? ram_rd_data[7:4] : ram_rd_data[3:0];
  end

  assign word_data = word_data_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // The reset registers ahead of this logic have no reset of their own, so
  // their start state can look like a short reset before the real one
  // arrives. Only a reset of CHECK_ARM_CYCLES cycles arms the checks.
  logic [CHECK_ARM_CYCLES-2:0] reset_history = '0;
  logic                        checks_armed  = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[CHECK_ARM_CYCLES-3:0], !func_rst_n};
    if (!func_rst_n && &reset_history) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (func_rst_n && checks_armed) begin
      assert (!(frame_pop && !frame_valid));
      assert (!(word_req && start_from_offer && !frame_pop));
      assert (!(popped_push && popped_count_q == (POPPED_BITS+1)'(POPPED_DEPTH)));
      assert (!((push_commit || push_close) && closed_count_q == (CLOSED_BITS+1)'(CLOSED_DEPTH)));
      assert (!(push_commit && push_close && closed_count_q > (CLOSED_BITS+1)'(CLOSED_DEPTH - 2)));
      assert (!(push_valid_q && !(|slot_match) && (&slot_valid_q)));
      assert (!(push_valid_q && ((slot_match & (slot_match - LINK_SLOTS'(1))) != '0)));
      assert (!(reader_transition && !source_next_valid && !link_return_reader_q));
      assert (!(free_valid && (free_map_q[free_block] || (spare_count_q != 2'd0 && spare_q[0] == free_block) ||
                               (spare_count_q == 2'd2 && spare_q[1] == free_block))));
      assert (!(release_valid && (free_map_q[release_block] || (spare_count_q != 2'd0 && spare_q[0] == release_block) ||
                                  (spare_count_q == 2'd2 && spare_q[1] == release_block))));
      assert (!(free_valid && release_valid && free_block == release_block));
      assert (!(discard_free && (free_map_q[discard_free_block] || (spare_count_q != 2'd0 && spare_q[0] == discard_free_block) ||
                                 (spare_count_q == 2'd2 && spare_q[1] == discard_free_block))));
      assert (!(discard_free && free_valid && discard_free_block == free_block));
      assert (!(discard_free && release_valid && discard_free_block == release_block));
      assert (!(junction_push && junction_valid_q));
      assert (!(junction_insert && !(|junction_match) && (&slot_valid_q)));
      assert (!(push_insert && junction_insert && !(|slot_match) && !(|junction_match) && empty_slot == last_empty_slot));
      assert (!(discard_pop && link_return_discard_q));
      assert (!(commit_valid && close_granted && commit_dest == close_dest));
      assert (!(commit_valid && commit_dest != lookup_dest));
      assert (!(commit_valid && commit_fresh != commit_starts_frame));
      assert (!(spare_take && spare_count_q == 2'd0));
      assert (!(word_req && !reader_active_q && reader_fetching_q));
    end
  end

endmodule
