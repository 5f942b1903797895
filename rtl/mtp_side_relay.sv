// ============================================================================
// mtp_side_relay.sv : side-edge pipeline register of an outer partition
// ============================================================================

module mtp_side_relay
  import mtp_pkg::*;
(
  input  logic                      clk,

  // Centre side
  input  logic                      centre_ack_valid,
  input  logic                      centre_ack_nak,
  input  logic [CONN_BITS-1:0]      centre_ack_conn,
  input  logic [SEQ_BITS-1:0]       centre_ack_seq,
  input  logic                      centre_cfg_req,
  input  logic                      centre_cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]  centre_cfg_addr,
  input  logic [CFG_DATA_BITS-1:0]  centre_cfg_wdata,
  output logic [CFG_DATA_BITS-1:0]  centre_cfg_rdata,
  output logic                      centre_cfg_resp,
  input  logic [1:0]                centre_bist_op,
  input  logic [BIST_ADDR_BITS-1:0] centre_bist_addr,
  input  logic [1:0]                centre_bist_bg,
  input  logic                      centre_bist_invert,
  input  logic                      centre_bist_clear,
  output logic                      centre_bist_fail,
  input  logic                      centre_test_bist,
  input  logic                      centre_rst_n,

  // Partition side
  output logic                      partition_ack_valid,
  output logic                      partition_ack_nak,
  output logic [CONN_BITS-1:0]      partition_ack_conn,
  output logic [SEQ_BITS-1:0]       partition_ack_seq,
  output logic                      partition_cfg_req,
  output logic                      partition_cfg_write,
  output logic [CFG_ADDR_BITS-1:0]  partition_cfg_addr,
  output logic [CFG_DATA_BITS-1:0]  partition_cfg_wdata,
  input  logic [CFG_DATA_BITS-1:0]  partition_cfg_rdata,
  input  logic                      partition_cfg_resp,
  output logic [1:0]                partition_bist_op,
  output logic [BIST_ADDR_BITS-1:0] partition_bist_addr,
  output logic [1:0]                partition_bist_bg,
  output logic                      partition_bist_invert,
  output logic                      partition_bist_clear,
  input  logic                      partition_bist_fail,
  output logic                      partition_test_bist,
  output logic                      partition_rst_n
);

  // --------------------------------------------------------------------------
  // Relay registers
  // --------------------------------------------------------------------------
  // No register here has a reset. Each copies a register that is reset at
  // its source, a static test input or the reset itself, and the minimum
  // reset length covers this stage. A reset would bring a centre net back
  // to the channel.
  logic                      ack_valid_q;
  logic                      ack_nak_q;
  logic [CONN_BITS-1:0]      ack_conn_q;
  logic [SEQ_BITS-1:0]       ack_seq_q;
  logic                      cfg_req_q;
  logic                      cfg_write_q;
  logic [CFG_ADDR_BITS-1:0]  cfg_addr_q;
  logic [CFG_DATA_BITS-1:0]  cfg_wdata_q;
  logic [CFG_DATA_BITS-1:0]  cfg_rdata_q;
  logic                      cfg_resp_q;
  logic [1:0]                bist_op_q;
  logic [BIST_ADDR_BITS-1:0] bist_addr_q;
  logic [1:0]                bist_bg_q;
  logic                      bist_invert_q;
  logic                      bist_clear_q;
  logic                      bist_fail_q;
  logic                      test_bist_q;
  logic                      rst_n_q;

  always_ff @(posedge clk) begin
    ack_valid_q   <= centre_ack_valid;
    ack_nak_q     <= centre_ack_nak;
    ack_conn_q    <= centre_ack_conn;
    ack_seq_q     <= centre_ack_seq;
    cfg_req_q     <= centre_cfg_req;
    cfg_write_q   <= centre_cfg_write;
    cfg_addr_q    <= centre_cfg_addr;
    cfg_wdata_q   <= centre_cfg_wdata;
    bist_op_q     <= centre_bist_op;
    bist_addr_q   <= centre_bist_addr;
    bist_bg_q     <= centre_bist_bg;
    bist_invert_q <= centre_bist_invert;
    bist_clear_q  <= centre_bist_clear;
    test_bist_q   <= centre_test_bist;
    rst_n_q       <= centre_rst_n;
    cfg_rdata_q   <= partition_cfg_rdata;
    cfg_resp_q    <= partition_cfg_resp;
    bist_fail_q   <= partition_bist_fail;
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign partition_ack_valid   = ack_valid_q;
  assign partition_ack_nak     = ack_nak_q;
  assign partition_ack_conn    = ack_conn_q;
  assign partition_ack_seq     = ack_seq_q;
  assign partition_cfg_req     = cfg_req_q;
  assign partition_cfg_write   = cfg_write_q;
  assign partition_cfg_addr    = cfg_addr_q;
  assign partition_cfg_wdata   = cfg_wdata_q;
  assign partition_bist_op     = bist_op_q;
  assign partition_bist_addr   = bist_addr_q;
  assign partition_bist_bg     = bist_bg_q;
  assign partition_bist_invert = bist_invert_q;
  assign partition_bist_clear  = bist_clear_q;
  assign partition_test_bist   = test_bist_q;
  assign partition_rst_n       = rst_n_q;
  assign centre_cfg_rdata      = cfg_rdata_q;
  assign centre_cfg_resp       = cfg_resp_q;
  assign centre_bist_fail      = bist_fail_q;

endmodule
