// ============================================================================
// mtp_ram_table.sv : MAC table RAM with MBIST collar
// ============================================================================

module mtp_ram_table
  import mtp_pkg::*;
(
  input  logic                      clk,
  input  logic                      ce,
  input  logic                      we,
  input  logic [5:0]                addr,
  input  logic [27:0]               wr_data,
  output logic [27:0]               rd_data,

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
  logic [5:0]                collar_addr;
  logic [27:0]               collar_pattern;
  logic [27:0]               macro_rd_data;

  mtp_bist_collar #(
    .DATA_BITS (28),
    .DEPTH     (64),
    .TWO_PORT  (1'b0)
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
  logic                      macro_ce;
  logic                      macro_we;
  logic [5:0]                macro_addr;
  logic [27:0]               macro_wd;

  assign macro_ce   = test_bist ? (collar_write || collar_read) : ce;
  assign macro_we   = test_bist ? collar_write                  : we;
  assign macro_addr = test_bist ? collar_addr                   : addr;
  assign macro_wd   = test_bist ? collar_pattern                : wr_data;

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------
  fakeram7_64x28 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wd),
    .rd_out  (macro_rd_data)
  );

  assign rd_data = macro_rd_data;

endmodule
