// ============================================================================
// mtp_ack_fanout.sv : acknowledge record queues, one per partition
// ============================================================================

module mtp_ack_fanout
  import mtp_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            ack_valid,
  output logic                            ack_ready,
  input  logic [ACK_BITS-1:0]             ack_data,

  output logic [PORTS-1:0]                port_ack_valid,
  output logic [PORTS-1:0]                port_ack_nak,
  output logic [PORTS-1:0][CONN_BITS-1:0] port_ack_conn,
  output logic [PORTS-1:0][SEQ_BITS-1:0]  port_ack_seq
);

  // --------------------------------------------------------------------------
  // Record layout
  // --------------------------------------------------------------------------
  localparam int QUEUE_DEPTH = 8;
  localparam int ENTRY_BITS  = 1 + CONN_BITS + SEQ_BITS;

  typedef struct packed {
    logic                 valid;
    logic [2:0]           port;
    logic                 nak;
    logic [CONN_BITS-1:0] conn;
    logic [SEQ_BITS-1:0]  seq;
  } record_t;

  function automatic record_t unpack_record(input logic [RECORD_BITS-1:0] bits);
    record_t record;
    record.valid = bits[REC_VALID];
    record.port  = bits[REC_PORT_LSB +: 3];
    record.nak   = bits[REC_NAK];
    record.conn  = bits[REC_CONN_LSB +: CONN_BITS];
    record.seq   = bits[REC_SEQ_LSB +: SEQ_BITS];
    return record;
  endfunction

  // --------------------------------------------------------------------------
  // Beat register
  // --------------------------------------------------------------------------
  logic    ready_q;
  logic    accept;
  logic    beat_valid_q;
  record_t record0_q;
  record_t record1_q;

  assign accept = ack_valid && ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= accept;
    end
  end

  // The records are registered in every cycle, with no enable, so that the
  // input budget of ack_data ends at a register. beat_valid_q marks a beat
  // that was taken.
  always_ff @(posedge clk) begin
    record0_q <= unpack_record(ack_data[RECORD_BITS-1:0]);
    record1_q <= unpack_record(ack_data[2*RECORD_BITS-1:RECORD_BITS]);
  end

  assign ack_ready = ready_q;

  // --------------------------------------------------------------------------
  // Port queues
  // --------------------------------------------------------------------------
  logic [PORTS-1:0] room_for_beat;
  logic [PORTS-1:0] room_for_two;

  for (genvar p = 0; p < PORTS; p++) begin : g_queue
    logic [QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] entry;
    logic [2:0]            write_ptr;
    logic [2:0]            read_ptr;
    logic [3:0]            count;
    logic [3:0]            count_next;
    logic                  take0;
    logic                  take1;
    logic [1:0]            writes;
    logic [ENTRY_BITS-1:0] first;
    logic [ENTRY_BITS-1:0] second;
    logic                  pop;
    logic                  out_valid_q;
    logic [ENTRY_BITS-1:0] out_q;

    // lane decode
    assign take0  = beat_valid_q && record0_q.valid && record0_q.port == 3'(p);
    assign take1  = beat_valid_q && record1_q.valid && record1_q.port == 3'(p);
    assign writes = 2'(take0) + 2'(take1);
    assign first  = take0 ? {record0_q.nak, record0_q.conn, record0_q.seq} : {record1_q.nak, record1_q.conn, record1_q.seq};
    assign second = {record1_q.nak, record1_q.conn, record1_q.seq};

    // in arrival order, record 0 before record 1
    always_ff @(posedge clk) begin
      if (take0 || take1) begin
        entry[write_ptr] <= first;
      end
      if (take0 && take1) begin
        entry[write_ptr + 3'd1] <= second;
      end
    end

    assign pop        = count != 4'd0;
    assign count_next = count + 4'(writes) - 4'(pop);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr <= 3'd0;
        read_ptr  <= 3'd0;
        count     <= 4'd0;
      end else begin
        write_ptr <= write_ptr + 3'(writes);
        read_ptr  <= read_ptr + 3'(pop);
        count     <= count_next;
      end
    end

    // A beat taken now lands in the queue one cycle later. The ready
    // register therefore reserves two places for it in every queue.
    assign room_for_two[p]  = count_next <= 4'(QUEUE_DEPTH - 2);
    assign room_for_beat[p] = count_next <= 4'(QUEUE_DEPTH - 4);

    // edge register toward the partition
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid_q <= 1'b0;
        out_q       <= '0;
      end else begin
        out_valid_q <= pop;
        if (pop) begin
          out_q <= entry[read_ptr];
        end
      end
    end

    assign port_ack_valid[p] = out_valid_q;
    assign port_ack_nak[p]   = out_q[ENTRY_BITS-1];
    assign port_ack_conn[p]  = out_q[SEQ_BITS +: CONN_BITS];
    assign port_ack_seq[p]   = out_q[SEQ_BITS-1:0];
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------
  // The arriving beat only selects between two precomputed terms, to keep
  // the path from ack_valid short.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= accept ? &room_for_beat : &room_for_two;
    end
  end

endmodule
