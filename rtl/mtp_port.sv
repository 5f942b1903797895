// ============================================================================
// mtp_port.sv : one port partition of Pisolite-MTP
// ============================================================================

module mtp_port
  import mtp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic                     in_sop,
  input  logic [WORD_BITS-1:0]     in_data,

  output logic                     out_valid,
  input  logic                     out_ready,
  output logic                     out_sof,
  output logic                     out_eof,
  output logic                     out_half,
  output logic [WORD_BITS-1:0]     out_data,

  input  logic                     ack_valid,
  input  logic                     ack_nak,
  input  logic [CONN_BITS-1:0]     ack_conn,
  input  logic [SEQ_BITS-1:0]      ack_seq,

  input  logic                     cfg_req,
  input  logic                     cfg_write,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [CFG_DATA_BITS-1:0] cfg_wdata,
  output logic [CFG_DATA_BITS-1:0] cfg_rdata,
  output logic                     cfg_resp,

  input  logic [1:0]               bist_op,
  input  logic [BIST_ADDR_BITS-1:0] bist_addr,
  input  logic [1:0]               bist_bg,
  input  logic                     bist_invert,
  input  logic                     bist_clear,
  output logic                     bist_fail,

  input  logic                     test_mode,
  input  logic                     test_bist,
  input  logic                     scan_en,
  // The flow stitches the scan chains, so scan_in has no load in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  localparam int STAMP_BITS = 17;
  localparam int COUNT_BITS = 6;

  // --------------------------------------------------------------------------
  // Reset and test controls
  // --------------------------------------------------------------------------
  logic                            rst_n_q;
  logic                            test_bist_q;
  logic                            func_rst_n;
  logic                            clock_test_enable;

  always_ff @(posedge clk) begin
    rst_n_q     <= rst_n;
    test_bist_q <= test_bist;
    func_rst_n  <= rst_n_q && !test_bist_q;
  end

  assign clock_test_enable = scan_en || test_mode;
  assign scan_out          = '0;

  // --------------------------------------------------------------------------
  // Side-edge input registers
  // --------------------------------------------------------------------------
  logic [1:0]                      bist_op_q;
  logic [BIST_ADDR_BITS-1:0]       bist_addr_q;
  logic [1:0]                      bist_bg_q;
  logic                            bist_invert_q;
  logic                            bist_clear_q;
  logic                            ack_valid_q;
  logic                            ack_nak_q;
  logic [CONN_BITS-1:0]            ack_conn_q;
  logic [SEQ_BITS-1:0]             ack_seq_q;
  logic                            cfg_req_q;
  logic                            cfg_write_q;
  logic [CFG_ADDR_BITS-1:0]        cfg_addr_q;
  logic [CFG_DATA_BITS-1:0]        cfg_wdata_q;

  always_ff @(posedge clk) begin
    bist_op_q     <= bist_op;
    bist_addr_q   <= bist_addr;
    bist_bg_q     <= bist_bg;
    bist_invert_q <= bist_invert;
    bist_clear_q  <= bist_clear;
    ack_nak_q     <= ack_nak;
    ack_conn_q    <= ack_conn;
    ack_seq_q     <= ack_seq;
    cfg_req_q     <= cfg_req;
    cfg_write_q   <= cfg_write;
    cfg_addr_q    <= cfg_addr;
    cfg_wdata_q   <= cfg_wdata;
  end

  always_ff @(posedge clk) begin
    if (!func_rst_n) begin
      ack_valid_q <= 1'b0;
    end else begin
      ack_valid_q <= ack_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Queue group
  // --------------------------------------------------------------------------
  logic [DESTINATIONS-1:0]         conn_enable;
  logic                            conn_flush;
  logic [CONN_BITS-1:0]            conn_flush_conn;
  logic [15:0]                     age_limit;
  logic                            drop_message;
  logic                            drop_word;
  logic [8:0]                      bist_fail_queue;

  logic                            frame_valid;
  logic [CONN_BITS-1:0]            frame_dest;
  logic                            frame_discard;
  logic [COUNT_BITS-1:0]           frame_granules;
  logic [COUNT_BITS-1:0]           frame_messages;
  logic                            frame_pop;
  logic                            word_req;
  logic [WORD_BITS-1:0]            word_data;

  logic [STAMP_BITS-1:0]           time_now;
  logic [DESTINATIONS-1:0]         flush_pending;
  logic                            mask_message_valid;
  logic [CONN_BITS-1:0]            mask_message_dest;
  logic                            mask_header_valid;
  logic [CONN_BITS-1:0]            mask_header_dest;
  logic [CONN_BITS-1:0]            lookup_dest;
  logic [COUNT_BITS-1:0]           lookup_granules;
  logic [BLOCK_BITS-1:0]           lookup_tail;
  logic                            spare_valid;
  logic [BLOCK_BITS-1:0]           spare_block;
  logic                            spare_take;
  logic                            release_valid;
  logic [BLOCK_BITS-1:0]           release_block;
  logic                            link_push_space;
  logic                            link_push_valid;
  logic [BLOCK_BITS-1:0]           link_push_block;
  logic [BLOCK_BITS-1:0]           link_push_next;
  logic                            commit_close_space;
  logic                            commit_valid;
  logic [CONN_BITS-1:0]            commit_dest;
  logic                            commit_fresh;
  logic [BLOCK_BITS-1:0]           commit_head;
  logic [BLOCK_BITS-1:0]           commit_tail;
  logic [2:0]                      commit_granules;
  logic [STAMP_BITS-1:0]           commit_stamp;
  logic [GRANULES_PER_BLOCK-1:0]                   ram_write_enable;
  logic [GRANULES_PER_BLOCK-1:0][BLOCK_BITS-1:0]   ram_write_address;
  logic [GRANULES_PER_BLOCK-1:0][GRANULE_BITS-1:0] ram_write_data;
  logic [DESTINATIONS-1:0][COUNT_BITS-1:0]         open_granules;
  logic [DESTINATIONS-1:0][STAMP_BITS-1:0]         open_stamp;
  logic [BLOCK_BITS:0]             outside_blocks;
  logic                            close_valid;
  logic [CONN_BITS-1:0]            close_dest;
  logic                            close_flush;
  logic                            close_ready;
  logic                            flush_ready;
  logic [1:0]                      closed_valid;
  logic [1:0][CONN_BITS-1:0]       closed_dest;

  mtp_ingress u_ingress (
    .clk                (clk),
    .func_rst_n         (func_rst_n),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_sop             (in_sop),
    .in_data            (in_data),
    .conn_enable        (conn_enable),
    .flush_valid        (conn_flush),
    .flush_conn         (conn_flush_conn),
    .drop_message       (drop_message),
    .drop_word          (drop_word),
    .time_now           (time_now),
    .flush_pending      (flush_pending),
    .mask_message_valid (mask_message_valid),
    .mask_message_dest  (mask_message_dest),
    .mask_header_valid  (mask_header_valid),
    .mask_header_dest   (mask_header_dest),
    .lookup_dest        (lookup_dest),
    .lookup_granules    (lookup_granules),
    .lookup_tail        (lookup_tail),
    .spare_valid        (spare_valid),
    .spare_block        (spare_block),
    .spare_take         (spare_take),
    .release_valid      (release_valid),
    .release_block      (release_block),
    .link_push_space    (link_push_space),
    .link_push_valid    (link_push_valid),
    .link_push_block    (link_push_block),
    .link_push_next     (link_push_next),
    .commit_close_space (commit_close_space),
    .commit_valid       (commit_valid),
    .commit_dest        (commit_dest),
    .commit_fresh       (commit_fresh),
    .commit_head        (commit_head),
    .commit_tail        (commit_tail),
    .commit_granules    (commit_granules),
    .commit_stamp       (commit_stamp),
    .ram_write_enable   (ram_write_enable),
    .ram_write_address  (ram_write_address),
    .ram_write_data     (ram_write_data)
  );

  mtp_queue u_queue (
    .clk                (clk),
    .func_rst_n         (func_rst_n),
    .rst_n_q            (rst_n_q),
    .clock_test_enable  (clock_test_enable),
    .test_bist_q        (test_bist_q),
    .bist_op_q          (bist_op_q),
    .bist_addr_q        (bist_addr_q),
    .bist_bg_q          (bist_bg_q),
    .bist_invert_q      (bist_invert_q),
    .bist_clear_q       (bist_clear_q),
    .bist_fail_queue    (bist_fail_queue),
    .frame_valid        (frame_valid),
    .frame_dest         (frame_dest),
    .frame_discard      (frame_discard),
    .frame_granules     (frame_granules),
    .frame_messages     (frame_messages),
    .frame_pop          (frame_pop),
    .word_req           (word_req),
    .flush_valid        (conn_flush),
    .flush_conn         (conn_flush_conn),
    .conn_enable        (conn_enable),
    .word_data          (word_data),
    .lookup_dest        (lookup_dest),
    .lookup_granules    (lookup_granules),
    .lookup_tail        (lookup_tail),
    .spare_valid        (spare_valid),
    .spare_block        (spare_block),
    .spare_take         (spare_take),
    .release_valid      (release_valid),
    .release_block      (release_block),
    .link_push_space    (link_push_space),
    .link_push_valid    (link_push_valid),
    .link_push_block    (link_push_block),
    .link_push_next     (link_push_next),
    .commit_close_space (commit_close_space),
    .commit_valid       (commit_valid),
    .commit_dest        (commit_dest),
    .commit_fresh       (commit_fresh),
    .commit_head        (commit_head),
    .commit_tail        (commit_tail),
    .commit_granules    (commit_granules),
    .commit_stamp       (commit_stamp),
    .ram_write_enable   (ram_write_enable),
    .ram_write_address  (ram_write_address),
    .ram_write_data     (ram_write_data),
    .open_granules      (open_granules),
    .open_stamp         (open_stamp),
    .outside_blocks     (outside_blocks),
    .close_valid        (close_valid),
    .close_dest         (close_dest),
    .close_flush        (close_flush),
    .close_ready        (close_ready),
    .flush_ready        (flush_ready),
    .closed_valid       (closed_valid),
    .closed_dest        (closed_dest)
  );

  mtp_scheduler u_scheduler (
    .clk                (clk),
    .func_rst_n         (func_rst_n),
    .age_limit          (age_limit),
    .flush_valid        (conn_flush),
    .flush_conn         (conn_flush_conn),
    .time_now           (time_now),
    .flush_pending      (flush_pending),
    .mask_message_valid (mask_message_valid),
    .mask_message_dest  (mask_message_dest),
    .mask_header_valid  (mask_header_valid),
    .mask_header_dest   (mask_header_dest),
    .open_granules      (open_granules),
    .open_stamp         (open_stamp),
    .outside_blocks     (outside_blocks),
    .close_valid        (close_valid),
    .close_dest         (close_dest),
    .close_flush        (close_flush),
    .close_ready        (close_ready),
    .flush_ready        (flush_ready),
    .closed_valid       (closed_valid),
    .closed_dest        (closed_dest)
  );

  // --------------------------------------------------------------------------
  // Transmit group
  // --------------------------------------------------------------------------
  logic                            admit_ok;
  logic [TAG_BITS-1:0]             tag_tail;
  logic                            assign_hold;
  logic [SEQ_BITS-1:0]             assign_seq;
  logic                            assign_valid;
  logic [CONN_BITS-1:0]            assign_conn;
  logic [4:0]                      assign_words;
  logic                            frame_done;
  logic [TAG_BITS-1:0]             frame_done_tag;

  logic                            table_read;
  logic [CONN_BITS-1:0]            table_read_conn;
  logic                            table_busy;
  logic [55:0]                     table_rdata;
  logic                            table_ce;
  logic                            table_we;
  logic [5:0]                      table_addr;
  logic [27:0]                     table_low_wr_data;
  logic [27:0]                     table_high_wr_data;
  logic [27:0]                     table_low_rd_data;
  logic [27:0]                     table_high_rd_data;

  logic [47:0]                     src_mac;
  logic [6:0]                      vlan_cfg;
  logic [15:0]                     ethertype;
  logic [19:0]                     retx_limit;

  logic                            desc_write;
  logic [TAG_BITS-1:0]             desc_write_tag;
  logic [RING_BITS-1:0]            desc_write_start;
  logic [4:0]                      desc_write_words;
  logic                            desc_write_half;
  logic [CONN_BITS-1:0]            desc_write_conn;
  logic [SEQ_BITS-1:0]             desc_write_seq;
  logic [5:0]                      desc_write_messages;
  logic                            desc_pending;
  logic [TAG_BITS-1:0]             desc_pending_tag;
  logic                            desc_ce;
  logic                            desc_we;
  logic [TAG_BITS-1:0]             desc_addr;
  logic [45:0]                     desc_wr_data;
  logic [45:0]                     desc_rd_data;

  logic                            new_offer;
  logic                            new_mid;
  logic                            new_ending;
  logic [WORD_BITS-1:0]            new_word;
  logic                            new_sof;
  logic                            new_eof;
  logic                            new_half;
  logic [TAG_BITS-1:0]             new_tag;
  logic                            new_take;

  logic [DESCRIPTORS-1:0]          eligible;
  logic [DESCRIPTORS-1:0]          nak_hit;
  logic                            replay_start;
  logic [TAG_BITS-1:0]             replay_start_tag;

  logic                            ring_ce;
  logic                            ring_we;
  logic [RING_BITS-1:0]            ring_addr;
  logic [WORD_BITS-1:0]            ring_wr_data;
  logic [WORD_BITS-1:0]            ring_rd_data;

  logic                            credit_ok;
  logic                            issue;
  logic                            stage_valid;
  logic                            stage_replay;
  logic                            stage_sof;
  logic                            stage_eof;
  logic                            stage_half;
  logic [TAG_BITS-1:0]             stage_tag;
  logic [WORD_BITS-1:0]            stage_word;
  logic                            frame_sent;
  logic                            replay_sent;
  logic [TAG_BITS-1:0]             replay_sent_tag;

  logic                            conn_start;
  logic [CONN_BITS-1:0]            conn_start_conn;
  logic [SEQ_BITS-1:0]             conn_start_seq;
  logic [CONN_BITS-1:0]            state_conn;
  logic [SEQ_BITS-1:0]             state_unacked;
  logic [5:0]                      state_outstanding;
  logic                            ack_stale;
  logic                            nak_dropped;
  logic [MACROS-1:0]               bist_flags;

  mtp_framer u_framer (
    .clk                 (clk),
    .rst_n               (func_rst_n),
    .clock_test_enable   (clock_test_enable),
    .frame_valid         (frame_valid),
    .frame_dest          (frame_dest),
    .frame_discard       (frame_discard),
    .frame_granules      (frame_granules),
    .frame_messages      (frame_messages),
    .frame_pop           (frame_pop),
    .word_req            (word_req),
    .word_data           (word_data),
    .conn_enable         (conn_enable),
    .admit_ok            (admit_ok),
    .tag_tail            (tag_tail),
    .assign_hold         (assign_hold),
    .assign_seq          (assign_seq),
    .assign_valid        (assign_valid),
    .assign_conn         (assign_conn),
    .assign_words        (assign_words),
    .frame_done          (frame_done),
    .frame_done_tag      (frame_done_tag),
    .table_read          (table_read),
    .table_read_conn     (table_read_conn),
    .table_busy          (table_busy),
    .table_rdata         (table_rdata),
    .src_mac             (src_mac),
    .vlan_cfg            (vlan_cfg),
    .ethertype           (ethertype),
    .desc_write          (desc_write),
    .desc_write_tag      (desc_write_tag),
    .desc_write_start    (desc_write_start),
    .desc_write_words    (desc_write_words),
    .desc_write_half     (desc_write_half),
    .desc_write_conn     (desc_write_conn),
    .desc_write_seq      (desc_write_seq),
    .desc_write_messages (desc_write_messages),
    .desc_pending        (desc_pending),
    .desc_pending_tag    (desc_pending_tag),
    .new_offer           (new_offer),
    .new_mid             (new_mid),
    .new_ending          (new_ending),
    .new_word            (new_word),
    .new_sof             (new_sof),
    .new_eof             (new_eof),
    .new_half            (new_half),
    .new_tag             (new_tag),
    .new_take            (new_take)
  );

  mtp_ackfree u_ackfree (
    .clk                 (clk),
    .rst_n               (func_rst_n),
    .ack_valid           (ack_valid_q),
    .ack_nak             (ack_nak_q),
    .ack_conn            (ack_conn_q),
    .ack_seq             (ack_seq_q),
    .conn_start          (conn_start),
    .conn_start_conn     (conn_start_conn),
    .conn_start_seq      (conn_start_seq),
    .conn_flush          (conn_flush),
    .conn_flush_conn     (conn_flush_conn),
    .retx_limit          (retx_limit),
    .conn_enable         (conn_enable),
    .assign_valid        (assign_valid),
    .assign_conn         (assign_conn),
    .assign_words        (assign_words),
    .assign_seq          (assign_seq),
    .admit_ok            (admit_ok),
    .tag_tail            (tag_tail),
    .assign_hold         (assign_hold),
    .frame_done          (frame_done),
    .frame_done_tag      (frame_done_tag),
    .eligible            (eligible),
    .nak_hit             (nak_hit),
    .replay_start        (replay_start),
    .replay_start_tag    (replay_start_tag),
    .replay_sent         (replay_sent),
    .replay_sent_tag     (replay_sent_tag),
    .state_conn          (state_conn),
    .state_unacked       (state_unacked),
    .state_outstanding   (state_outstanding),
    .ack_stale           (ack_stale),
    .nak_dropped         (nak_dropped)
  );

  mtp_replay u_replay (
    .clk                 (clk),
    .rst_n               (func_rst_n),
    .clock_test_enable   (clock_test_enable),
    .eligible            (eligible),
    .nak_hit             (nak_hit),
    .start_valid         (replay_start),
    .start_tag           (replay_start_tag),
    .desc_write          (desc_write),
    .desc_write_tag      (desc_write_tag),
    .desc_write_start    (desc_write_start),
    .desc_write_words    (desc_write_words),
    .desc_write_half     (desc_write_half),
    .desc_write_conn     (desc_write_conn),
    .desc_write_seq      (desc_write_seq),
    .desc_write_messages (desc_write_messages),
    .desc_pending        (desc_pending),
    .desc_pending_tag    (desc_pending_tag),
    .desc_ce             (desc_ce),
    .desc_we             (desc_we),
    .desc_addr           (desc_addr),
    .desc_wr_data        (desc_wr_data),
    .desc_rd_data        (desc_rd_data),
    .new_offer           (new_offer),
    .new_mid             (new_mid),
    .new_ending          (new_ending),
    .new_word            (new_word),
    .new_sof             (new_sof),
    .new_eof             (new_eof),
    .new_half            (new_half),
    .new_tag             (new_tag),
    .new_take            (new_take),
    .ring_ce             (ring_ce),
    .ring_we             (ring_we),
    .ring_addr           (ring_addr),
    .ring_wr_data        (ring_wr_data),
    .ring_check_data     (ring_rd_data[191:160]),
    .credit_ok           (credit_ok),
    .issue               (issue),
    .stage_valid         (stage_valid),
    .stage_replay        (stage_replay),
    .stage_sof           (stage_sof),
    .stage_eof           (stage_eof),
    .stage_half          (stage_half),
    .stage_tag           (stage_tag),
    .stage_word          (stage_word)
  );

  mtp_egress u_egress (
    .clk                 (clk),
    .rst_n               (func_rst_n),
    .clock_test_enable   (clock_test_enable),
    .issue               (issue),
    .credit_ok           (credit_ok),
    .stage_valid         (stage_valid),
    .stage_replay        (stage_replay),
    .stage_sof           (stage_sof),
    .stage_eof           (stage_eof),
    .stage_half          (stage_half),
    .stage_tag           (stage_tag),
    .stage_word          (stage_word),
    .ring_rd_data        (ring_rd_data),
    .out_valid           (out_valid),
    .out_ready           (out_ready),
    .out_sof             (out_sof),
    .out_eof             (out_eof),
    .out_half            (out_half),
    .out_data            (out_data),
    .frame_sent          (frame_sent),
    .replay_sent         (replay_sent),
    .replay_sent_tag     (replay_sent_tag)
  );

  mtp_port_regs u_regs (
    .clk                 (clk),
    .rst_n               (rst_n_q),
    .func_rst_n          (func_rst_n),
    .cfg_req             (cfg_req_q),
    .cfg_write           (cfg_write_q),
    .cfg_addr            (cfg_addr_q),
    .cfg_wdata           (cfg_wdata_q),
    .cfg_rdata           (cfg_rdata),
    .cfg_resp            (cfg_resp),
    .age_limit           (age_limit),
    .retx_limit          (retx_limit),
    .vlan_cfg            (vlan_cfg),
    .ethertype           (ethertype),
    .src_mac             (src_mac),
    .conn_start          (conn_start),
    .conn_start_conn     (conn_start_conn),
    .conn_start_seq      (conn_start_seq),
    .conn_flush          (conn_flush),
    .conn_flush_conn     (conn_flush_conn),
    .conn_enable         (conn_enable),
    .flush_pending       (flush_pending),
    .state_conn          (state_conn),
    .state_unacked       (state_unacked),
    .state_outstanding   (state_outstanding),
    .bist_flags          (bist_flags),
    .frame_sent          (frame_sent),
    .replay_sent         (replay_sent),
    .drop_message        (drop_message),
    .drop_word           (drop_word),
    .ack_stale           (ack_stale),
    .nak_dropped         (nak_dropped),
    .table_read          (table_read),
    .table_read_conn     (table_read_conn),
    .table_busy          (table_busy),
    .table_rdata         (table_rdata),
    .table_ce            (table_ce),
    .table_we            (table_we),
    .table_addr          (table_addr),
    .table_low_wr_data   (table_low_wr_data),
    .table_high_wr_data  (table_high_wr_data),
    .table_low_rd_data   (table_low_rd_data),
    .table_high_rd_data  (table_high_rd_data)
  );

  // --------------------------------------------------------------------------
  // Retransmit ring, descriptors and MAC table
  // --------------------------------------------------------------------------
  logic [3:0]                      bist_fail_ring;
  logic                            bist_fail_desc;
  logic                            bist_fail_dtab0;
  logic                            bist_fail_dtab1;

  mtp_ram_ring u_ring0 (
    .clk         (clk),
    .ce          (ring_ce),
    .we          (ring_we),
    .addr        (ring_addr),
    .wr_data     (ring_wr_data[63:0]),
    .rd_data     (ring_rd_data[63:0]),
    .rst_n       (rst_n_q),
    .test_bist   (test_bist_q),
    .bist_op     (bist_op_q),
    .bist_addr   (bist_addr_q),
    .bist_bg     (bist_bg_q),
    .bist_invert (bist_invert_q),
    .bist_clear  (bist_clear_q),
    .bist_fail   (bist_fail_ring[0])
  );

  mtp_ram_ring u_ring1 (
    .clk         (clk),
    .ce          (ring_ce),
    .we          (ring_we),
    .addr        (ring_addr),
    .wr_data     (ring_wr_data[127:64]),
    .rd_data     (ring_rd_data[127:64]),
    .rst_n       (rst_n_q),
    .test_bist   (test_bist_q),
    .bist_op     (bist_op_q),
    .bist_addr   (bist_addr_q),
    .bist_bg     (bist_bg_q),
    .bist_invert (bist_invert_q),
    .bist_clear  (bist_clear_q),
    .bist_fail   (bist_fail_ring[1])
  );

  mtp_ram_ring u_ring2 (
    .clk         (clk),
    .ce          (ring_ce),
    .we          (ring_we),
    .addr        (ring_addr),
    .wr_data     (ring_wr_data[191:128]),
    .rd_data     (ring_rd_data[191:128]),
    .rst_n       (rst_n_q),
    .test_bist   (test_bist_q),
    .bist_op     (bist_op_q),
    .bist_addr   (bist_addr_q),
    .bist_bg     (bist_bg_q),
    .bist_invert (bist_invert_q),
    .bist_clear  (bist_clear_q),
    .bist_fail   (bist_fail_ring[2])
  );

  mtp_ram_ring u_ring3 (
    .clk         (clk),
    .ce          (ring_ce),
    .we          (ring_we),
    .addr        (ring_addr),
    .wr_data     (ring_wr_data[255:192]),
    .rd_data     (ring_rd_data[255:192]),
    .rst_n       (rst_n_q),
    .test_bist   (test_bist_q),
    .bist_op     (bist_op_q),
    .bist_addr   (bist_addr_q),
    .bist_bg     (bist_bg_q),
    .bist_invert (bist_invert_q),
    .bist_clear  (bist_clear_q),
    .bist_fail   (bist_fail_ring[3])
  );

  mtp_ram_desc u_desc (
    .clk         (clk),
    .ce          (desc_ce),
    .we          (desc_we),
    .addr        (desc_addr),
    .wr_data     (desc_wr_data),
    .rd_data     (desc_rd_data),
    .rst_n       (rst_n_q),
    .test_bist   (test_bist_q),
    .bist_op     (bist_op_q),
    .bist_addr   (bist_addr_q),
    .bist_bg     (bist_bg_q),
    .bist_invert (bist_invert_q),
    .bist_clear  (bist_clear_q),
    .bist_fail   (bist_fail_desc)
  );

  mtp_ram_table u_dtab0 (
    .clk         (clk),
    .ce          (table_ce),
    .we          (table_we),
    .addr        (table_addr),
    .wr_data     (table_low_wr_data),
    .rd_data     (table_low_rd_data),
    .rst_n       (rst_n_q),
    .test_bist   (test_bist_q),
    .bist_op     (bist_op_q),
    .bist_addr   (bist_addr_q),
    .bist_bg     (bist_bg_q),
    .bist_invert (bist_invert_q),
    .bist_clear  (bist_clear_q),
    .bist_fail   (bist_fail_dtab0)
  );

  mtp_ram_table u_dtab1 (
    .clk         (clk),
    .ce          (table_ce),
    .we          (table_we),
    .addr        (table_addr),
    .wr_data     (table_high_wr_data),
    .rd_data     (table_high_rd_data),
    .rst_n       (rst_n_q),
    .test_bist   (test_bist_q),
    .bist_op     (bist_op_q),
    .bist_addr   (bist_addr_q),
    .bist_bg     (bist_bg_q),
    .bist_invert (bist_invert_q),
    .bist_clear  (bist_clear_q),
    .bist_fail   (bist_fail_dtab1)
  );

  // --------------------------------------------------------------------------
  // MBIST fail flags
  // --------------------------------------------------------------------------
  logic                            bist_fail_q;

  assign bist_flags = {bist_fail_dtab1, bist_fail_dtab0, bist_fail_desc, bist_fail_queue[8], bist_fail_ring, bist_fail_queue[7:0]};

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      bist_fail_q <= 1'b0;
    end else begin
      bist_fail_q <= |bist_flags;
    end
  end

  assign bist_fail = bist_fail_q;

endmodule
