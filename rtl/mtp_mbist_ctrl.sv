// ============================================================================
// mtp_mbist_ctrl.sv : March C- sequencer and MBIST broadcast
// ============================================================================

module mtp_mbist_ctrl
  import mtp_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 bist_mode,
  input  logic                                 start,
  output logic                                 busy,
  output logic                                 done,
  output logic                                 fail,
  output logic [PORTS-1:0]                     summary,
  output logic [31:0]                          cycles,

  output logic [PORTS-1:0][1:0]                port_bist_op,
  output logic [PORTS-1:0][BIST_ADDR_BITS-1:0] port_bist_addr,
  output logic [PORTS-1:0][1:0]                port_bist_bg,
  output logic [PORTS-1:0]                     port_bist_invert,
  output logic [PORTS-1:0]                     port_bist_clear,
  input  logic [PORTS-1:0]                     port_bist_fail
);

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // March C- per background, elements 0 to 5:
  //   up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  // then two write-and-read passes over the queue RAMs, inverted and true.
  // Done and the summary wait for the last operation's flags. An outer
  // partition returns them to fail_q 8 cycles after the operation (the
  // broadcast register, the relay, the pin register, the read, the flag,
  // the partition's fail register, the relay and fail_q), an inner one
  // after 6, so the drain of 16 cycles leaves 8 spare.
  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_CLEAR,
    SEQ_MARCH,
    SEQ_PAIR,
    SEQ_DRAIN
  } seq_state_t;

  localparam int          LAST_ELEMENT = 5;
  localparam int          DRAIN_CYCLES = 16;
  localparam logic [7:0]  PAIR_LAST    = 8'(BLOCKS);

  seq_state_t             state;
  logic [1:0]             background;
  logic [2:0]             element;
  logic                   second_op;
  logic [7:0]             count;
  logic                   pair_true;
  logic [4:0]             drain;
  logic                   two_ops;
  logic                   descending;
  logic                   address_last;
  logic                   element_last;

  assign two_ops      = element != 3'd0 && element != 3'(LAST_ELEMENT);
  assign descending   = element == 3'd3 || element == 3'd4;
  assign address_last = count == 8'hFF && (second_op || !two_ops);
  assign element_last = element == 3'(LAST_ELEMENT);

  always_ff @(posedge clk) begin
    if (!rst_n || !bist_mode) begin
      state      <= SEQ_IDLE;
      background <= 2'd0;
      element    <= 3'd0;
      second_op  <= 1'b0;
      count      <= 8'd0;
      pair_true  <= 1'b0;
      drain      <= 5'd0;
    end else begin
      case (state)
        SEQ_IDLE: begin
          if (start) begin
            state <= SEQ_CLEAR;
          end
        end

        SEQ_CLEAR: begin
          state      <= SEQ_MARCH;
          background <= 2'd0;
          element    <= 3'd0;
          second_op  <= 1'b0;
          count      <= 8'd0;
        end

        SEQ_MARCH: begin
          second_op <= two_ops && !second_op;
          if (!two_ops || second_op) begin
            count <= count + 8'd1;
          end
          if (address_last) begin
            element <= element_last ? 3'd0 : element + 3'd1;
            if (element_last) begin
              background <= background + 2'd1;
              if (background == 2'd3) begin
                state     <= SEQ_PAIR;
                count     <= 8'd0;
                pair_true <= 1'b0;
              end
            end
          end
        end

        SEQ_PAIR: begin
          count <= count + 8'd1;
          if (count == PAIR_LAST) begin
            count     <= 8'd0;
            pair_true <= 1'b1;
            if (pair_true) begin
              state <= SEQ_DRAIN;
              drain <= 5'd0;
            end
          end
        end

        default: begin
          drain <= drain + 5'd1;
          if (drain == 5'(DRAIN_CYCLES - 1)) begin
            state <= SEQ_IDLE;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Operation decode
  // --------------------------------------------------------------------------
  logic [1:0]                op;
  logic [BIST_ADDR_BITS-1:0] address;
  logic [1:0]                op_background;
  logic                      invert;
  logic                      clear;

  always_comb begin
    op            = BIST_IDLE;
    address       = descending ? ~count : count;
    op_background = background;
    invert        = 1'b0;
    clear         = state == SEQ_CLEAR;
    case (state)
      SEQ_MARCH: begin
        case (element)
          3'd0:    op = BIST_WRITE;
          3'd5:    op = BIST_READ;
          default: op = second_op ? BIST_WRITE : BIST_READ;
        endcase
        // elements 1 and 3 read 0 and write 1, elements 2 and 4 the reverse
        invert = (element == 3'd2 || element == 3'd4) ^ second_op;
      end
      SEQ_PAIR: begin
        op            = BIST_WRITE_READ;
        address       = count;
        op_background = 2'd3;
        invert        = !pair_true;
      end
      default: begin
        op = BIST_IDLE;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Broadcast edge registers
  // --------------------------------------------------------------------------
  // One set per partition, each at the start of its own side-edge net.
  logic [PORTS-1:0][1:0]                op_q;
  logic [PORTS-1:0][BIST_ADDR_BITS-1:0] address_q;
  logic [PORTS-1:0][1:0]                background_q;
  logic [PORTS-1:0]                     invert_q;
  logic [PORTS-1:0]                     clear_q;

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        op_q[port]         <= '0;
        address_q[port]    <= '0;
        background_q[port] <= '0;
        invert_q[port]     <= 1'b0;
        clear_q[port]      <= 1'b0;
      end else begin
        op_q[port]         <= op;
        address_q[port]    <= address;
        background_q[port] <= op_background;
        invert_q[port]     <= invert;
        clear_q[port]      <= clear;
      end
    end
  end

  assign port_bist_op     = op_q;
  assign port_bist_addr   = address_q;
  assign port_bist_bg     = background_q;
  assign port_bist_invert = invert_q;
  assign port_bist_clear  = clear_q;

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  logic [PORTS-1:0] fail_q;
  logic [PORTS-1:0] summary_q;
  logic             done_q;
  logic [31:0]      cycles_q;
  logic             finish;

  assign finish = state == SEQ_DRAIN && drain == 5'(DRAIN_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_q <= '0;
    end else begin
      fail_q <= port_bist_fail;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      summary_q <= '0;
      done_q    <= 1'b0;
      cycles_q  <= '0;
    end else if (state == SEQ_IDLE && start && bist_mode) begin
      summary_q <= '0;
      done_q    <= 1'b0;
      cycles_q  <= 32'd1;
    end else if (busy) begin
      cycles_q <= cycles_q + 32'd1;
      if (finish) begin
        summary_q <= fail_q;
        done_q    <= 1'b1;
      end
    end
  end

  assign busy    = state != SEQ_IDLE;
  assign done    = done_q;
  assign fail    = |summary_q;
  assign summary = summary_q;
  assign cycles  = cycles_q;

endmodule
