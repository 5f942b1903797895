// ============================================================================
// mtp_port_regs.sv : partition registers, counters and MAC table port
// ============================================================================

module mtp_port_regs
  import mtp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     func_rst_n,

  // Configuration bus, registered at the pins
  input  logic                     cfg_req,
  input  logic                     cfg_write,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [CFG_DATA_BITS-1:0] cfg_wdata,
  output logic [CFG_DATA_BITS-1:0] cfg_rdata,
  output logic                     cfg_resp,

  // Register values
  output logic [15:0]              age_limit,
  output logic [19:0]              retx_limit,
  output logic [6:0]               vlan_cfg,
  output logic [15:0]              ethertype,
  output logic [47:0]              src_mac,

  // Connection control and state
  output logic                     conn_start,
  output logic [CONN_BITS-1:0]     conn_start_conn,
  output logic [SEQ_BITS-1:0]      conn_start_seq,
  output logic                     conn_flush,
  output logic [CONN_BITS-1:0]     conn_flush_conn,
  input  logic [DESTINATIONS-1:0]  conn_enable,
  input  logic [DESTINATIONS-1:0]  flush_pending,
  output logic [CONN_BITS-1:0]     state_conn,
  input  logic [SEQ_BITS-1:0]      state_unacked,
  input  logic [5:0]               state_outstanding,

  // Fail flags and counted events
  input  logic [MACROS-1:0]        bist_flags,
  input  logic                     frame_sent,
  input  logic                     replay_sent,
  input  logic                     drop_message,
  input  logic                     drop_word,
  input  logic                     ack_stale,
  input  logic                     nak_dropped,

  // MAC table, shared with the framer
  input  logic                     table_read,
  input  logic [CONN_BITS-1:0]     table_read_conn,
  output logic                     table_busy,
  output logic [55:0]              table_rdata,
  output logic                     table_ce,
  output logic                     table_we,
  output logic [5:0]               table_addr,
  output logic [27:0]              table_low_wr_data,
  output logic [27:0]              table_high_wr_data,
  input  logic [27:0]              table_low_rd_data,
  input  logic [27:0]              table_high_rd_data
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_PORT_ID      = 12'h000;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_AGE_LIMIT    = 12'h001;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_RETX_LIMIT   = 12'h002;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_VLAN         = 12'h003;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_ETHERTYPE    = 12'h004;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_SRC_MAC_LO   = 12'h005;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_SRC_MAC_HI   = 12'h006;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_CONN_START   = 12'h008;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_CONN_FLUSH   = 12'h009;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_CONN_ENABLE0 = 12'h00A;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_CONN_ENABLE1 = 12'h00B;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_BIST_FAIL    = 12'h010;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_FRAMES_SENT  = 12'h020;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_REPLAYS      = 12'h021;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_MSG_DROPPED  = 12'h022;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_WORD_DROPPED = 12'h023;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_ACK_STALE    = 12'h024;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_NAK_DROPPED  = 12'h025;

  localparam logic [31:0]              PORT_ID           = {24'h4D5450, 8'(DESTINATIONS)};

  localparam logic [15:0]              AGE_LIMIT_RESET   = 16'd256;
  localparam logic [19:0]              RETX_LIMIT_RESET  = 20'h10000;
  localparam logic [15:0]              ETHERTYPE_RESET   = 16'h88B5;

  localparam int                       COUNTERS          = 6;

  // --------------------------------------------------------------------------
  // Access sequencer
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    TABLE_ISSUE,
    TABLE_WAIT,
    TABLE_CAPTURE,
    TABLE_ANSWER
  } access_state_t;

  access_state_t                   state_q;
  logic                            write_q;
  logic [CFG_ADDR_BITS-1:0]        addr_q;
  logic [CFG_DATA_BITS-1:0]        wdata_q;
  logic                            table_access;
  logic                            table_high;
  logic                            conn_state_access;
  logic [CFG_DATA_BITS-1:0]        read_value;
  logic [CFG_DATA_BITS-1:0]        table_value;
  logic [CFG_DATA_BITS-1:0]        rdata_q;
  logic                            resp_q;

  assign table_access      = addr_q[11:7] == 5'b00010;
  assign table_high        = addr_q[0];
  assign conn_state_access = addr_q[11:9] == 3'b001 && int'(addr_q[8:0]) < DESTINATIONS;
  assign state_conn        = addr_q[CONN_BITS-1:0];

  // --------------------------------------------------------------------------
  // Read-write registers
  // --------------------------------------------------------------------------
  logic [15:0]                     age_limit_q;
  logic [19:0]                     retx_limit_q;
  logic [6:0]                      vlan_q;
  logic [15:0]                     ethertype_q;
  logic [31:0]                     src_mac_low_q;
  logic [15:0]                     src_mac_high_q;
  logic [31:0]                     mac_stage_q;
  logic                            execute_write;
  logic [CONN_BITS-1:0]            start_conn;
  logic                            start_waits;

  // A CONN_START waits while a flush of its connection has not yet taken the
  // open frame, so that no message taken after the answer joins the flushed
  // frame. The flush close needs no closed-frame entry, so this lasts a few
  // cycles.
  assign start_conn    = wdata_q[16 +: CONN_BITS];
  assign start_waits   = write_q && addr_q == ADDR_CONN_START &&
                         start_conn < CONN_BITS'(DESTINATIONS) && flush_pending[start_conn];
  assign execute_write = state_q == EXECUTE && write_q && !start_waits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_limit_q    <= AGE_LIMIT_RESET;
      retx_limit_q   <= RETX_LIMIT_RESET;
      vlan_q         <= '0;
      ethertype_q    <= ETHERTYPE_RESET;
      src_mac_low_q  <= '0;
      src_mac_high_q <= '0;
      mac_stage_q    <= '0;
    end else if (execute_write) begin
      case (addr_q)
        ADDR_AGE_LIMIT:  age_limit_q    <= wdata_q[15:0];
        ADDR_RETX_LIMIT: retx_limit_q   <= wdata_q[19:0];
        ADDR_VLAN:       vlan_q         <= wdata_q[6:0];
        ADDR_ETHERTYPE:  ethertype_q    <= wdata_q[15:0];
        ADDR_SRC_MAC_LO: src_mac_low_q  <= wdata_q;
        ADDR_SRC_MAC_HI: src_mac_high_q <= wdata_q[15:0];
        default: begin
          if (table_access && !table_high) begin
            mac_stage_q <= wdata_q;
          end
        end
      endcase
    end
  end

  assign age_limit  = age_limit_q;
  assign retx_limit = retx_limit_q;
  assign vlan_cfg   = vlan_q;
  assign ethertype  = ethertype_q;
  assign src_mac    = {src_mac_high_q, src_mac_low_q};

  // --------------------------------------------------------------------------
  // Connection commands
  // --------------------------------------------------------------------------
  logic                            conn_start_q;
  logic                            conn_flush_q;
  logic [CONN_BITS-1:0]            command_conn_q;
  logic [SEQ_BITS-1:0]             command_seq_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      conn_start_q   <= 1'b0;
      conn_flush_q   <= 1'b0;
      command_conn_q <= '0;
      command_seq_q  <= '0;
    end else begin
      conn_start_q <= execute_write && addr_q == ADDR_CONN_START;
      conn_flush_q <= execute_write && addr_q == ADDR_CONN_FLUSH;
      if (execute_write && addr_q == ADDR_CONN_START) begin
        command_conn_q <= wdata_q[16 +: CONN_BITS];
        command_seq_q  <= wdata_q[15:0];
      end else if (execute_write && addr_q == ADDR_CONN_FLUSH) begin
        command_conn_q <= wdata_q[CONN_BITS-1:0];
      end
    end
  end

  assign conn_start      = conn_start_q;
  assign conn_start_conn = command_conn_q;
  assign conn_start_seq  = command_seq_q;
  assign conn_flush      = conn_flush_q;
  assign conn_flush_conn = command_conn_q;

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  logic [31:0]                     counter_q [COUNTERS];
  logic [COUNTERS-1:0]             counter_event;

  // Events are registered before they count, so a counter lags its event by
  // one cycle.
  always_ff @(posedge clk) begin
    if (!func_rst_n) begin
      counter_event <= '0;
    end else begin
      counter_event <= {nak_dropped, ack_stale, drop_word, drop_message, replay_sent, frame_sent};
    end
  end

  always_ff @(posedge clk) begin
    if (!func_rst_n) begin
      for (int index = 0; index < COUNTERS; index++) begin
        counter_q[index] <= '0;
      end
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (counter_event[index]) begin
          counter_q[index][15:0] <= counter_q[index][15:0] + 16'd1;
          if (counter_q[index][15:0] == 16'hFFFF) begin
            counter_q[index][31:16] <= counter_q[index][31:16] + 16'd1;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  logic [55:0]                     enable_wide;
  logic [SEQ_BITS-1:0]             conn_unacked_q;
  logic [5:0]                      conn_outstanding_q;
  logic [SEQ_BITS-1:0]             conn_next_seq;

  // The connection state leaves the acknowledge unit through a 48:1 mux, so
  // it is registered in DECODE and next_seq is formed in EXECUTE.
  always_ff @(posedge clk) begin
    conn_unacked_q     <= state_unacked;
    conn_outstanding_q <= state_outstanding;
  end

  assign conn_next_seq = conn_unacked_q + SEQ_BITS'(conn_outstanding_q);

  assign enable_wide = 56'(conn_enable);

  always_comb begin
    read_value = '0;
    case (addr_q)
      ADDR_PORT_ID:      read_value = PORT_ID;
      ADDR_AGE_LIMIT:    read_value = 32'(age_limit_q);
      ADDR_RETX_LIMIT:   read_value = 32'(retx_limit_q);
      ADDR_VLAN:         read_value = 32'(vlan_q);
      ADDR_ETHERTYPE:    read_value = 32'(ethertype_q);
      ADDR_SRC_MAC_LO:   read_value = src_mac_low_q;
      ADDR_SRC_MAC_HI:   read_value = 32'(src_mac_high_q);
      ADDR_CONN_ENABLE0: read_value = enable_wide[31:0];
      ADDR_CONN_ENABLE1: read_value = 32'(enable_wide[55:32]);
      ADDR_BIST_FAIL:    read_value = 32'(bist_flags);
      ADDR_FRAMES_SENT:  read_value = counter_q[0];
      ADDR_REPLAYS:      read_value = counter_q[1];
      ADDR_MSG_DROPPED:  read_value = counter_q[2];
      ADDR_WORD_DROPPED: read_value = counter_q[3];
      ADDR_ACK_STALE:    read_value = counter_q[4];
      ADDR_NAK_DROPPED:  read_value = counter_q[5];
      default: begin
        if (conn_state_access) begin
          read_value = {conn_next_seq, conn_unacked_q};
        end
      end
    endcase
  end

  // MAC_LO returns MAC bits 31:0, MAC_HI returns the VLAN ID byte and MAC
  // bits 47:32, both from the table entry and not from the staging register.
  assign table_value = table_high ? {8'h00, table_rdata[55:48], table_rdata[47:32]} : table_rdata[31:0];

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      write_q <= 1'b0;
      addr_q  <= '0;
      wdata_q <= '0;
      rdata_q <= '0;
      resp_q  <= 1'b0;
    end else begin
      resp_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (cfg_req) begin
            write_q <= cfg_write;
            addr_q  <= cfg_addr;
            wdata_q <= cfg_wdata;
            state_q <= DECODE;
          end
        end
        DECODE: begin
          state_q <= EXECUTE;
        end
        EXECUTE: begin
          if (start_waits) begin
            state_q <= EXECUTE;
          end else if (table_access && (table_high || !write_q)) begin
            state_q <= TABLE_ISSUE;
          end else begin
            rdata_q <= write_q ? '0 : read_value;
            resp_q  <= 1'b1;
            state_q <= IDLE;
          end
        end
        TABLE_ISSUE: begin
          if (write_q) begin
            rdata_q <= '0;
            resp_q  <= 1'b1;
            state_q <= IDLE;
          end else begin
            state_q <= TABLE_WAIT;
          end
        end
        TABLE_WAIT: begin
          state_q <= TABLE_CAPTURE;
        end
        TABLE_CAPTURE: begin
          state_q <= TABLE_ANSWER;
        end
        default: begin
          rdata_q <= table_value;
          resp_q  <= 1'b1;
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign cfg_rdata = rdata_q;
  assign cfg_resp  = resp_q;

  // --------------------------------------------------------------------------
  // MAC table port
  // --------------------------------------------------------------------------
  // A configuration access owns the port in TABLE_ISSUE, and the framer holds
  // back its pop in that cycle. Either access is one whole entry, so a header
  // never mixes halves of an old and a new entry.
  logic                            table_ce_q;
  logic                            table_we_q;
  logic [5:0]                      table_addr_q;
  logic [27:0]                     table_low_q;
  logic [27:0]                     table_high_q;
  logic                            table_read_s1_q;
  logic [55:0]                     table_rdata_q;

  assign table_busy = state_q == TABLE_ISSUE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_ce_q      <= 1'b0;
      table_we_q      <= 1'b0;
      table_addr_q    <= '0;
      table_read_s1_q <= 1'b0;
    end else begin
      table_ce_q      <= table_busy || table_read;
      table_we_q      <= table_busy && write_q;
      table_addr_q    <= table_busy ? addr_q[6:1] : 6'(table_read_conn);
      table_read_s1_q <= table_ce_q && !table_we_q;
    end
  end

  always_ff @(posedge clk) begin
    if (table_busy && write_q) begin
      table_low_q  <= mac_stage_q[27:0];
      table_high_q <= {wdata_q[23:16], wdata_q[15:0], mac_stage_q[31:28]};
    end
    if (table_read_s1_q) begin
      table_rdata_q <= {table_high_rd_data, table_low_rd_data};
    end
  end

  assign table_ce           = table_ce_q;
  assign table_we           = table_we_q;
  assign table_addr         = table_addr_q;
  assign table_low_wr_data  = table_low_q;
  assign table_high_wr_data = table_high_q;
  assign table_rdata        = table_rdata_q;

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
      assert (!(table_busy && table_read));
      assert (!(cfg_req && state_q != IDLE));
    end
  end

endmodule
