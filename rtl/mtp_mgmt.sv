// ============================================================================
// mtp_mgmt.sv : management request decoder and configuration master
// ============================================================================

module mtp_mgmt
  import mtp_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic                                  mgmt_in_valid,
  output logic                                  mgmt_in_ready,
  input  logic                                  mgmt_in_sop,
  input  logic [MGMT_BITS-1:0]                  mgmt_in_data,
  output logic                                  mgmt_out_valid,
  input  logic                                  mgmt_out_ready,
  output logic [MGMT_BITS-1:0]                  mgmt_out_data,

  output logic [PORTS-1:0]                      cfg_req,
  output logic [PORTS-1:0]                      cfg_write,
  output logic [PORTS-1:0][CFG_ADDR_BITS-1:0]   cfg_addr,
  output logic [PORTS-1:0][CFG_DATA_BITS-1:0]   cfg_wdata,
  input  logic [PORTS-1:0][CFG_DATA_BITS-1:0]   cfg_rdata,
  input  logic [PORTS-1:0]                      cfg_resp,

  input  logic                                  bist_mode,
  output logic                                  mbist_start,
  input  logic                                  mbist_busy,
  input  logic                                  mbist_done,
  input  logic                                  mbist_fail,
  input  logic [PORTS-1:0]                      mbist_summary,
  input  logic [31:0]                           mbist_cycles
);

  // --------------------------------------------------------------------------
  // Codes and top registers
  // --------------------------------------------------------------------------
  localparam logic [7:0]  OPCODE_READ    = 8'h01;
  localparam logic [7:0]  OPCODE_WRITE   = 8'h02;
  localparam logic [7:0]  STATUS_DONE    = 8'h00;
  localparam logic [7:0]  STATUS_UNKNOWN = 8'h01;
  localparam logic [7:0]  STATUS_REFUSED = 8'h02;
  localparam logic [3:0]  TARGET_TOP     = 4'd8;

  localparam logic [11:0] ADDR_TOP_ID       = 12'h000;
  localparam logic [11:0] ADDR_MBIST_CTRL   = 12'h001;
  localparam logic [11:0] ADDR_MBIST_STATUS = 12'h002;
  localparam logic [11:0] ADDR_MBIST_CYCLES = 12'h003;
  localparam logic [11:0] ADDR_MGMT_DROPPED = 12'h004;
  localparam logic [31:0] TOP_ID            = 32'h4D54_5400;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  // The request word is registered at the pins with no enable, so that the
  // input budget of mgmt_in_data ends at a register and not at the skid
  // buffer's write enables.
  logic                     in_ready_q;
  logic                     accept;
  logic                     capture_valid_q;
  logic                     capture_sop_q;
  logic [MGMT_BITS-1:0]     capture_data_q;

  assign accept = mgmt_in_valid && in_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    capture_sop_q  <= mgmt_in_sop;
    capture_data_q <= mgmt_in_data;
  end

  // --------------------------------------------------------------------------
  // Input skid buffer
  // --------------------------------------------------------------------------
  // Two entries behind a registered ready. Ready counts the word held in
  // the input register, so back-to-back words are taken at two in three
  // cycles.
  logic [1:0]               skid_sop;
  logic [1:0][MGMT_BITS-1:0] skid_data;
  logic                     skid_write_ptr;
  logic                     skid_read_ptr;
  logic [1:0]               skid_count;
  logic [1:0]               skid_count_next;
  logic [2:0]               held_next;
  logic                     skid_push;
  logic                     skid_pop;
  logic                     head_sop;
  logic [MGMT_BITS-1:0]     head_data;

  assign skid_push       = capture_valid_q;
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);
  assign held_next       = 3'(skid_count_next) + 3'(accept);
  assign head_sop        = skid_sop[skid_read_ptr];
  assign head_data       = skid_data[skid_read_ptr];

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_sop[skid_write_ptr]  <= capture_sop_q;
      skid_data[skid_write_ptr] <= capture_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write_ptr <= 1'b0;
      skid_read_ptr  <= 1'b0;
      skid_count     <= 2'd0;
      in_ready_q     <= 1'b0;
    end else begin
      skid_write_ptr <= skid_write_ptr ^ skid_push;
      skid_read_ptr  <= skid_read_ptr ^ skid_pop;
      skid_count     <= skid_count_next;
      in_ready_q     <= held_next < 3'd2;
    end
  end

  assign mgmt_in_ready = in_ready_q;

  // --------------------------------------------------------------------------
  // Request decoder
  // --------------------------------------------------------------------------
  logic                     expect_second;
  logic [31:0]              header;
  logic                     request_valid;
  logic [7:0]               request_opcode;
  logic [7:0]               request_tag;
  logic [3:0]               request_target;
  logic [CFG_ADDR_BITS-1:0] request_address;
  logic [CFG_DATA_BITS-1:0] request_data;
  logic                     request_done;
  logic                     request_complete;
  logic                     word_dropped;
  logic [31:0]              dropped_count;

  // A second word waits in the buffer while the previous request runs.
  assign skid_pop         = skid_count != 2'd0 && (!expect_second || head_sop || !request_valid);
  assign request_complete = skid_pop && expect_second && !head_sop;
  assign word_dropped     = skid_pop && (head_sop ? expect_second : !expect_second);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_second <= 1'b0;
    end else if (skid_pop) begin
      expect_second <= head_sop;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop && head_sop) begin
      header <= head_data[63:32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (request_complete) begin
      request_valid <= 1'b1;
    end else if (request_done) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_complete) begin
      request_opcode  <= header[31:24];
      request_tag     <= header[23:16];
      request_target  <= header[15:12];
      request_address <= header[11:0];
      request_data    <= head_data[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_count <= '0;
    end else if (word_dropped) begin
      dropped_count <= dropped_count + 32'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Request execution
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    EXEC_IDLE,
    EXEC_START,
    EXEC_WAIT,
    EXEC_ANSWER
  } exec_state_t;

  exec_state_t              exec_state;
  logic [7:0]               answer_status;
  logic [CFG_DATA_BITS-1:0] answer_data;
  logic                     opcode_known;
  logic                     is_write;
  logic                     to_top;
  logic                     to_port;
  logic [2:0]               port_index;
  logic [CFG_DATA_BITS-1:0] top_read_data;
  logic                     start_allowed;
  logic                     cfg_start;
  logic [PORTS-1:0]         cfg_resp_q;
  logic [PORTS-1:0][CFG_DATA_BITS-1:0] cfg_rdata_q;
  logic                     out_valid_q;

  assign opcode_known  = request_opcode == OPCODE_READ || request_opcode == OPCODE_WRITE;
  assign is_write      = request_opcode == OPCODE_WRITE;
  assign to_top        = request_target == TARGET_TOP;
  assign to_port       = !request_target[3];
  assign port_index    = request_target[2:0];
  assign start_allowed = bist_mode && !mbist_busy;
  assign cfg_start     = exec_state == EXEC_START && opcode_known && to_port;
  assign request_done  = exec_state == EXEC_ANSWER && !out_valid_q;

  always_comb begin
    case (request_address)
      ADDR_TOP_ID:       top_read_data = TOP_ID;
      ADDR_MBIST_STATUS: top_read_data = {16'd0, mbist_summary, 5'd0, mbist_fail, mbist_done, mbist_busy};
      ADDR_MBIST_CYCLES: top_read_data = mbist_cycles;
      ADDR_MGMT_DROPPED: top_read_data = dropped_count;
      default:           top_read_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exec_state  <= EXEC_IDLE;
      mbist_start <= 1'b0;
    end else begin
      mbist_start <= 1'b0;
      case (exec_state)
        EXEC_IDLE: begin
          if (request_valid) begin
            exec_state <= EXEC_START;
          end
        end
        EXEC_START: begin
          if (cfg_start) begin
            exec_state <= EXEC_WAIT;
          end else begin
            exec_state <= EXEC_ANSWER;
          end
          if (opcode_known && to_top && is_write && request_address == ADDR_MBIST_CTRL) begin
            mbist_start <= start_allowed && request_data[0];
          end
        end
        EXEC_WAIT: begin
          if (cfg_resp_q[port_index]) begin
            exec_state <= EXEC_ANSWER;
          end
        end
        default: begin
          if (request_done) begin
            exec_state <= EXEC_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (exec_state == EXEC_START) begin
      answer_data <= '0;
      if (!opcode_known || !(to_top || to_port)) begin
        answer_status <= STATUS_UNKNOWN;
      end else if (to_top && is_write && request_address == ADDR_MBIST_CTRL && !start_allowed) begin
        answer_status <= STATUS_REFUSED;
      end else begin
        answer_status <= STATUS_DONE;
        if (to_top && !is_write) begin
          answer_data <= top_read_data;
        end
      end
    end else if (exec_state == EXEC_WAIT && cfg_resp_q[port_index] && !is_write) begin
      answer_data <= cfg_rdata_q[port_index];
    end
  end

  // --------------------------------------------------------------------------
  // Answer register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (request_done) begin
      out_valid_q <= 1'b1;
    end else if (mgmt_out_ready) begin
      out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_done) begin
      mgmt_out_data <= {answer_status, request_tag, request_target, request_address, answer_data};
    end
  end

  assign mgmt_out_valid = out_valid_q;

  // --------------------------------------------------------------------------
  // Configuration bus edge registers
  // --------------------------------------------------------------------------
  // One set per partition, each at the start of its own side-edge net.
  logic [PORTS-1:0]                    cfg_req_q;
  logic [PORTS-1:0]                    cfg_write_q;
  logic [PORTS-1:0][CFG_ADDR_BITS-1:0] cfg_addr_q;
  logic [PORTS-1:0][CFG_DATA_BITS-1:0] cfg_wdata_q;

  for (genvar p = 0; p < PORTS; p++) begin : g_cfg
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cfg_req_q[p]   <= 1'b0;
        cfg_write_q[p] <= 1'b0;
        cfg_addr_q[p]  <= '0;
        cfg_wdata_q[p] <= '0;
      end else begin
        cfg_req_q[p] <= cfg_start && port_index == 3'(p);
        if (cfg_start && port_index == 3'(p)) begin
          cfg_write_q[p] <= is_write;
          cfg_addr_q[p]  <= request_address;
          cfg_wdata_q[p] <= request_data;
        end
      end
    end
  end

  assign cfg_req   = cfg_req_q;
  assign cfg_write = cfg_write_q;
  assign cfg_addr  = cfg_addr_q;
  assign cfg_wdata = cfg_wdata_q;

  // --------------------------------------------------------------------------
  // Configuration answer registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_resp_q <= '0;
    end else begin
      cfg_resp_q <= cfg_resp;
    end
  end

  always_ff @(posedge clk) begin
    cfg_rdata_q <= cfg_rdata;
  end

endmodule
