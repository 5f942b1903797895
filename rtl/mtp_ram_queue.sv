// ============================================================================
// mtp_ram_queue.sv : queue data RAM with MBIST collar
// ============================================================================

module mtp_ram_queue
  import mtp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rd_en,
  input  logic [6:0]                rd_addr,
  output logic [63:0]               rd_data,
  input  logic                      wr_en,
  input  logic [6:0]                wr_addr,
  input  logic [63:0]               wr_data,

  input  logic                      rst_n,
  input  logic                      test_bist,
  input  logic [1:0]                bist_op,
  input  logic [BIST_ADDR_BITS-1:0] bist_addr,
  input  logic [1:0]                bist_bg,
  input  logic                      bist_invert,
  input  logic                      bist_clear,
  output logic                      bist_fail
);

  // --------------------------------------------------------------------------
  // Collar
  // --------------------------------------------------------------------------
  logic                      collar_write;
  logic                      collar_read;
  logic [6:0]                collar_addr;
  logic [63:0]               collar_pattern;
  logic [63:0]               macro_rd_data;

  mtp_bist_collar #(
    .DATA_BITS (64),
    .DEPTH     (128),
    .TWO_PORT  (1'b1)
  ) u_collar (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_bist        (test_bist),
    .bist_op          (bist_op),
    .bist_addr        (bist_addr),
    .bist_bg          (bist_bg),
    .bist_invert      (bist_invert),
    .bist_clear       (bist_clear),
    .collar_write     (collar_write),
    .collar_read      (collar_read),
    .collar_addr      (collar_addr),
    .collar_pattern   (collar_pattern),
    .macro_rd_data    (macro_rd_data),
    .bist_fail        (bist_fail)
  );

  // --------------------------------------------------------------------------
  // Input muxes
  // --------------------------------------------------------------------------
  logic                      macro_ren;
  logic [6:0]                macro_raddr;
  logic                      macro_wen;
  logic [6:0]                macro_waddr;
  logic [63:0]               macro_wdata;

  assign macro_ren   = test_bist ? collar_read            : rd_en;
  assign macro_raddr = test_bist ? collar_addr            : rd_addr;
  assign macro_wen   = test_bist ? collar_write           : wr_en;
  assign macro_waddr = test_bist ? bist_addr[6:0]         : wr_addr;
  assign macro_wdata = test_bist ? collar_pattern         : wr_data;

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (macro_rd_data),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

  assign rd_data = macro_rd_data;

endmodule
