// ============================================================================
// mtp_framer.sv : frame builder, header and payload words
// ============================================================================

module mtp_framer
  import mtp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    clock_test_enable,

  // Closed frames and payload from the queue group
  input  logic                    frame_valid,
  input  logic [CONN_BITS-1:0]    frame_dest,
  input  logic                    frame_discard,
  input  logic [5:0]              frame_granules,
  input  logic [5:0]              frame_messages,
  output logic                    frame_pop,
  output logic                    word_req,
  input  logic [WORD_BITS-1:0]    word_data,

  // Connection state and admission
  input  logic [DESTINATIONS-1:0] conn_enable,
  input  logic                    admit_ok,
  input  logic [TAG_BITS-1:0]     tag_tail,
  input  logic                    assign_hold,
  input  logic [SEQ_BITS-1:0]     assign_seq,     // valid the cycle after the pop
  output logic                    assign_valid,
  output logic [CONN_BITS-1:0]    assign_conn,
  output logic [4:0]              assign_words,
  output logic                    frame_done,
  output logic [TAG_BITS-1:0]     frame_done_tag,

  // MAC table
  output logic                    table_read,
  output logic [CONN_BITS-1:0]    table_read_conn,
  input  logic                    table_busy,
  input  logic [55:0]             table_rdata,

  // Header fields from the port registers
  input  logic [47:0]             src_mac,
  input  logic [6:0]              vlan_cfg,
  input  logic [15:0]             ethertype,

  // Descriptor write
  output logic                    desc_write,
  output logic [TAG_BITS-1:0]     desc_write_tag,
  output logic [RING_BITS-1:0]    desc_write_start,
  output logic [4:0]              desc_write_words,
  output logic                    desc_write_half,
  output logic [CONN_BITS-1:0]    desc_write_conn,
  output logic [SEQ_BITS-1:0]     desc_write_seq,
  output logic [5:0]              desc_write_messages,
  input  logic                    desc_pending,
  input  logic [TAG_BITS-1:0]     desc_pending_tag,

  // New words towards the ring stage
  output logic                    new_offer,
  output logic                    new_mid,
  output logic                    new_ending,
  output logic [WORD_BITS-1:0]    new_word,
  output logic                    new_sof,
  output logic                    new_eof,
  output logic                    new_half,
  output logic [TAG_BITS-1:0]     new_tag,
  input  logic                    new_take
);

  localparam int RECORDS       = 3;
  localparam int PAYLOAD_DEPTH = 5;

  // --------------------------------------------------------------------------
  // Frame size of the head frame
  // --------------------------------------------------------------------------
  logic [4:0]                 pop_payload_words;
  logic [4:0]                 pop_words;
  logic                       pop_half;

  assign pop_payload_words = 5'((frame_granules + 6'd1) >> 1);
  assign pop_words         = pop_payload_words + 5'd1;
  assign pop_half          = frame_granules[0] && frame_granules != 6'd1;

  // --------------------------------------------------------------------------
  // Pop
  // --------------------------------------------------------------------------
  logic [4:0]                 req_left_q;
  logic [1:0]                 record_count_q;
  logic                       req_idle;
  logic                       dest_enabled;
  logic                       pop_send;
  logic                       pop_discard;

  assign req_idle     = req_left_q == 5'd0;
  assign dest_enabled = conn_enable[frame_dest] && !frame_discard;

  // A frame of a disabled connection needs no ring space, tag or table read,
  // so it is popped and drained even while the ring is full.
  assign pop_discard  = frame_valid && req_idle && !dest_enabled;

  assign pop_send     = frame_valid
                     && req_idle
                     && dest_enabled
                     && admit_ok
                     && record_count_q != 2'(RECORDS)
                     && !desc_pending
                     && !table_busy
                     && !assign_hold;

  assign frame_pop    = pop_send || pop_discard;

  assign assign_valid    = pop_send;
  assign assign_conn     = frame_dest;
  assign assign_words    = pop_words;
  assign table_read      = pop_send;
  assign table_read_conn = frame_dest;

  // --------------------------------------------------------------------------
  // Ring allocation and descriptor
  // --------------------------------------------------------------------------
  logic [RING_BITS-1:0]       alloc_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_q <= '0;
    end else if (pop_send) begin
      alloc_q <= alloc_q + RING_BITS'(pop_words);
    end
  end

  assign desc_write          = pop_send;
  assign desc_write_tag      = tag_tail;
  assign desc_write_start    = alloc_q;
  assign desc_write_words    = pop_payload_words;
  assign desc_write_half     = pop_half;
  assign desc_write_conn     = frame_dest;
  assign desc_write_seq      = assign_seq;
  assign desc_write_messages = frame_messages;

  // --------------------------------------------------------------------------
  // Payload requests
  // --------------------------------------------------------------------------
  logic                       req_discard_q;
  logic                       req_odd_q;
  logic [2:0]                 reserved_q;
  logic [2:0]                 flight_keep_q;
  logic [2:0]                 flight_zero_q;
  logic                       payload_take;
  logic                       buffer_room;
  logic                       pop_request;
  logic                       discard_now;
  logic                       last_now;
  logic                       odd_now;

  // The first word of a frame is requested in its pop cycle, which the queue
  // serves straight from its offer register.
  assign buffer_room = reserved_q != 3'(PAYLOAD_DEPTH);
  assign pop_request = frame_pop && (pop_discard || buffer_room);
  assign word_req    = (req_left_q != 5'd0 && (req_discard_q || buffer_room)) || pop_request;

  assign discard_now = frame_pop ? pop_discard : req_discard_q;
  assign last_now    = frame_pop ? pop_payload_words == 5'd1 : req_left_q == 5'd1;
  assign odd_now     = frame_pop ? frame_granules[0] : req_odd_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_left_q    <= '0;
      req_discard_q <= 1'b0;
      req_odd_q     <= 1'b0;
      flight_keep_q <= '0;
      flight_zero_q <= '0;
      reserved_q    <= '0;
    end else begin
      if (frame_pop) begin
        req_left_q    <= pop_payload_words - 5'(pop_request);
        req_discard_q <= pop_discard;
        req_odd_q     <= frame_granules[0];
      end else if (word_req) begin
        req_left_q    <= req_left_q - 5'd1;
      end

      flight_keep_q <= {flight_keep_q[1:0], word_req && !discard_now};
      flight_zero_q <= {flight_zero_q[1:0], odd_now && last_now};

      reserved_q    <= reserved_q + 3'(word_req && !discard_now) - 3'(payload_take);
    end
  end

  // --------------------------------------------------------------------------
  // Payload buffer
  // --------------------------------------------------------------------------
  logic [WORD_BITS-1:0]       payload_word [PAYLOAD_DEPTH];
  logic [WORD_BITS-1:0]       payload_in;
  logic [PAYLOAD_DEPTH-1:0]   payload_clk;
  logic [2:0]                 payload_wr_q;
  logic [2:0]                 payload_rd_q;
  logic [2:0]                 payload_count_q;
  logic                       payload_write;

  assign payload_write = flight_keep_q[2];

  // The upper half after an odd last granule, and the pad granule of a
  // one-granule frame, are zero on the wire.
  assign payload_in    = flight_zero_q[2] ? {{GRANULE_BITS{1'b0}}, word_data[GRANULE_BITS-1:0]} : word_data;

  for (genvar entry = 0; entry < PAYLOAD_DEPTH; entry++) begin : g_payload
    logic [WORD_BITS-1:0] word_q;

    mtp_icg u_gate (
      .clk         (clk),
      .enable      (payload_write && payload_wr_q == 3'(entry)),
      .test_enable (clock_test_enable),
      .gated_clk   (payload_clk[entry])
    );

    always_ff @(posedge payload_clk[entry]) begin
      word_q <= payload_in;
    end

    assign payload_word[entry] = word_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload_wr_q    <= '0;
      payload_rd_q    <= '0;
      payload_count_q <= '0;
    end else begin
      if (payload_write) begin
        payload_wr_q <= (payload_wr_q == 3'(PAYLOAD_DEPTH - 1)) ? 3'd0 : payload_wr_q + 3'd1;
      end
      if (payload_take) begin
        payload_rd_q <= (payload_rd_q == 3'(PAYLOAD_DEPTH - 1)) ? 3'd0 : payload_rd_q + 3'd1;
      end
      payload_count_q <= payload_count_q + 3'(payload_write) - 3'(payload_take);
    end
  end

  // --------------------------------------------------------------------------
  // Frame records
  // --------------------------------------------------------------------------
  logic [CONN_BITS-1:0]       record_dest     [RECORDS];
  logic [5:0]                 record_granules [RECORDS];
  logic [5:0]                 record_messages [RECORDS];
  logic [SEQ_BITS-1:0]        record_seq      [RECORDS];
  logic [TAG_BITS-1:0]        record_tag      [RECORDS];
  logic [55:0]                record_entry    [RECORDS];
  logic [RECORDS-1:0]         record_loaded_q;
  logic [1:0]                 record_wr_q;
  logic [1:0]                 record_rd_q;
  logic [2:0]                 lookup_valid_q;
  logic [2:0][1:0]            lookup_slot_q;
  logic                       header_take;

  // The sequence number arrives one cycle after the pop and the table entry
  // three cycles after it, from the table read register of the port
  // registers, so both follow the slot down the lookup pipeline.
  always_ff @(posedge clk) begin
    if (pop_send) begin
      record_dest[record_wr_q]     <= frame_dest;
      record_granules[record_wr_q] <= frame_granules;
      record_messages[record_wr_q] <= frame_messages;
      record_tag[record_wr_q]      <= tag_tail;
    end
    if (lookup_valid_q[0]) begin
      record_seq[lookup_slot_q[0]] <= assign_seq;
    end
    if (lookup_valid_q[2]) begin
      record_entry[lookup_slot_q[2]] <= table_rdata;
    end
    lookup_slot_q[0] <= record_wr_q;
    lookup_slot_q[1] <= lookup_slot_q[0];
    lookup_slot_q[2] <= lookup_slot_q[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_wr_q     <= '0;
      record_rd_q     <= '0;
      record_count_q  <= '0;
      record_loaded_q <= '0;
      lookup_valid_q  <= '0;
    end else begin
      if (pop_send) begin
        record_wr_q <= (record_wr_q == 2'(RECORDS - 1)) ? 2'd0 : record_wr_q + 2'd1;
      end
      if (header_take) begin
        record_rd_q <= (record_rd_q == 2'(RECORDS - 1)) ? 2'd0 : record_rd_q + 2'd1;
      end
      record_count_q <= record_count_q + 2'(pop_send) - 2'(header_take);

      lookup_valid_q <= {lookup_valid_q[1:0], pop_send};

      for (int slot = 0; slot < RECORDS; slot++) begin
        if (pop_send && record_wr_q == 2'(slot)) begin
          record_loaded_q[slot] <= 1'b0;
        end else if (lookup_valid_q[2] && lookup_slot_q[2] == 2'(slot)) begin
          record_loaded_q[slot] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Header word
  // --------------------------------------------------------------------------
  logic [1:0]                 head;
  logic                       head_arriving;
  logic [55:0]                head_entry;
  logic [5:0]                 head_granules;
  logic [9:0]                 head_length;
  logic [SEQ_BITS-1:0]        head_seq;
  logic [7:0]                 header_byte [32];
  logic [WORD_BITS-1:0]       header;

  assign head          = record_rd_q;
  assign head_arriving = lookup_valid_q[2] && lookup_slot_q[2] == head;
  assign head_entry    = head_arriving ? table_rdata : record_entry[head];
  assign head_granules = record_granules[head];
  assign head_length   = {head_granules, 4'd0};
  assign head_seq      = record_seq[head];

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      header_byte[index] = 8'h00;
    end

    // Destination and source MAC
    header_byte[0]  = head_entry[47:40];
    header_byte[1]  = head_entry[39:32];
    header_byte[2]  = head_entry[31:24];
    header_byte[3]  = head_entry[23:16];
    header_byte[4]  = head_entry[15:8];
    header_byte[5]  = head_entry[7:0];
    header_byte[6]  = src_mac[47:40];
    header_byte[7]  = src_mac[39:32];
    header_byte[8]  = src_mac[31:24];
    header_byte[9]  = src_mac[23:16];
    header_byte[10] = src_mac[15:8];
    header_byte[11] = src_mac[7:0];

    // VLAN tag
    header_byte[12] = 8'h81;
    header_byte[13] = 8'h00;
    header_byte[14] = {vlan_cfg[6:4], 1'b0, vlan_cfg[3:0]};
    header_byte[15] = head_entry[55:48];

    // Transport header
    header_byte[16] = ethertype[15:8];
    header_byte[17] = ethertype[7:0];
    header_byte[18] = 8'h01;
    header_byte[20] = 8'(record_dest[head]);
    header_byte[21] = 8'(record_messages[head]);
    header_byte[22] = head_seq[15:8];
    header_byte[23] = head_seq[7:0];
    header_byte[24] = 8'(head_length[9:8]);
    header_byte[25] = head_length[7:0];

    for (int index = 0; index < 32; index++) begin
      header[8*index +: 8] = header_byte[index];
    end
  end

  // --------------------------------------------------------------------------
  // Word offer
  // --------------------------------------------------------------------------
  logic                       sending_q;
  logic [4:0]                 send_left_q;
  logic [TAG_BITS-1:0]        send_tag_q;
  logic                       send_half_q;
  logic                       head_ready;

  // The header goes out only when its first payload word is in the buffer by
  // the next cycle, so a frame never has an idle cycle inside it. The table
  // entry may still be on its way into the record, and is then taken from
  // the table read register.
  assign head_ready = record_count_q != 2'd0
                   && (record_loaded_q[head] || head_arriving)
                   && !(desc_pending && desc_pending_tag == record_tag[head])
                   && (payload_count_q != 3'd0 || flight_keep_q[2]);

  assign new_offer    = sending_q ? payload_count_q != 3'd0 : head_ready;
  assign new_mid      = sending_q;
  assign new_ending   = !sending_q || send_left_q <= 5'd2;
  assign new_word     = sending_q ? payload_word[payload_rd_q] : header;
  assign new_sof      = !sending_q;
  assign new_eof      = sending_q && send_left_q == 5'd1;
  assign new_half     = new_eof && send_half_q;
  assign new_tag      = sending_q ? send_tag_q : record_tag[head];

  assign header_take  = new_take && !sending_q;
  assign payload_take = new_take && sending_q;

  assign frame_done     = payload_take && send_left_q == 5'd1;
  assign frame_done_tag = send_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending_q   <= 1'b0;
      send_left_q <= '0;
      send_tag_q  <= '0;
      send_half_q <= 1'b0;
    end else if (header_take) begin
      sending_q   <= 1'b1;
      send_left_q <= 5'((head_granules + 6'd1) >> 1);
      send_tag_q  <= record_tag[head];
      send_half_q <= head_granules[0] && head_granules != 6'd1;
    end else if (payload_take) begin
      sending_q   <= send_left_q != 5'd1;
      send_left_q <= send_left_q - 5'd1;
    end
  end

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
      assert (!(payload_write && payload_count_q == 3'(PAYLOAD_DEPTH) && !payload_take));
      assert (!(new_take && !new_offer));
      assert (!(pop_send && record_count_q == 2'(RECORDS)));
    end
  end

endmodule
