// ============================================================================
// mtp_bist_collar.sv : MBIST pattern, compare and fail flag
// ============================================================================

module mtp_bist_collar
  import mtp_pkg::*;
#(
  parameter int DATA_BITS = 64,
  parameter int DEPTH     = 256,
  parameter bit TWO_PORT  = 1'b0,
  parameter int ADDR_BITS = $clog2(DEPTH)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_bist,
  input  logic [1:0]                bist_op,
  input  logic [BIST_ADDR_BITS-1:0] bist_addr,
  input  logic [1:0]                bist_bg,
  input  logic                      bist_invert,
  input  logic                      bist_clear,
  output logic                      collar_write,
  output logic                      collar_read,
  output logic [ADDR_BITS-1:0]      collar_addr,
  output logic [DATA_BITS-1:0]      collar_pattern,
  input  logic [DATA_BITS-1:0]      macro_rd_data,
  output logic                      bist_fail
);

  // --------------------------------------------------------------------------
  // Operation decode
  // --------------------------------------------------------------------------
  logic [BIST_ADDR_BITS-1:0] read_addr;
  logic                      write_in_range;
  logic                      read_in_range;
  logic                      op_write;
  logic                      op_read;
  logic                      op_write_read;

  assign write_in_range   = int'(bist_addr) < DEPTH;
  assign op_write         = bist_op == BIST_WRITE;
  assign op_read          = bist_op == BIST_READ;
  assign op_write_read    = TWO_PORT && (bist_op == BIST_WRITE_READ);

  // The write-and-read pass reads the word written one cycle earlier, so
  // address 0 has no read and address DEPTH has only the read.
  assign read_addr        = op_write_read ? bist_addr - 1'b1 : bist_addr;
  assign read_in_range    = int'(read_addr) < DEPTH && !(op_write_read && bist_addr == '0);
  assign collar_addr      = read_addr[ADDR_BITS-1:0];

  assign collar_write     = test_bist && (op_write || op_write_read) && write_in_range;
  assign collar_read      = test_bist && (op_read || op_write_read) && read_in_range;

  // --------------------------------------------------------------------------
  // Pattern generator
  // --------------------------------------------------------------------------
  function automatic logic [DATA_BITS-1:0] stripe(input int position);
    logic [DATA_BITS-1:0] word;
    for (int i = 0; i < DATA_BITS; i++) begin
      word[i] = 1'((i >> position) & 1);
    end
    return word;
  endfunction

  localparam logic [DATA_BITS-1:0] STRIPE_1 = stripe(0);
  localparam logic [DATA_BITS-1:0] STRIPE_2 = stripe(1);
  localparam logic [DATA_BITS-1:0] STRIPE_4 = stripe(2);

  function automatic logic [DATA_BITS-1:0] pattern(input logic [1:0] background, input logic invert);
    logic [DATA_BITS-1:0] word;
    case (background)
      2'd0:    word = '0;
      2'd1:    word = STRIPE_1;
      2'd2:    word = STRIPE_2;
      default: word = STRIPE_4;
    endcase
    return word ^ {DATA_BITS{invert}};
  endfunction

  assign collar_pattern = pattern(bist_bg, bist_invert);

  // --------------------------------------------------------------------------
  // Expected data
  // --------------------------------------------------------------------------
  // Only the background and the invert bit are registered with the read. The
  // expected word is rebuilt from them, which saves a word of flops per macro.
  logic                      compare_q;
  logic [1:0]                expected_bg_q;
  logic                      expected_invert_q;
  logic [DATA_BITS-1:0]      expected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_q         <= 1'b0;
      expected_bg_q     <= 2'd0;
      expected_invert_q <= 1'b0;
    end else begin
      compare_q         <= collar_read;
      expected_bg_q     <= bist_bg;
      expected_invert_q <= bist_invert;
    end
  end

  assign expected = pattern(expected_bg_q, expected_invert_q);

  // --------------------------------------------------------------------------
  // Compare and sticky flag
  // --------------------------------------------------------------------------
  // Keep one XOR per read bit. Without the attribute, synthesis folds the
  // compare into AND and OR trees per pattern class and loads every
  // read-data net twice.
  (* keep *)
  logic [DATA_BITS-1:0]      mismatch;
  logic                      fail_q;

  assign mismatch = macro_rd_data ^ expected;

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      fail_q <= 1'b0;
    end else if (compare_q && |mismatch) begin
      fail_q <= 1'b1;
    end
  end

  assign bist_fail = fail_q;

endmodule
