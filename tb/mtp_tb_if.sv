// ============================================================================
// mtp_tb_if.sv : top-level port bundle driven by the bench
// ============================================================================

interface mtp_tb_if;

  import mtp_pkg::*;

  logic                       clk            = 1'b0;
  logic                       rst_n          = 1'b0;
  logic [PORTS-1:0]           fab_valid      = '0;
  logic [PORTS-1:0]           fab_ready;
  logic [PORTS-1:0]           fab_sop        = '0;
  logic [PORTS*WORD_BITS-1:0] fab_data       = '0;
  logic [PORTS-1:0]           mac_valid;
  logic [PORTS-1:0]           mac_ready      = '0;
  logic [PORTS-1:0]           mac_sof;
  logic [PORTS-1:0]           mac_eof;
  logic [PORTS-1:0]           mac_half;
  logic [PORTS*WORD_BITS-1:0] mac_data;
  logic                       mgmt_in_valid  = 1'b0;
  logic                       mgmt_in_ready;
  logic                       mgmt_in_sop    = 1'b0;
  logic [MGMT_BITS-1:0]       mgmt_in_data   = '0;
  logic                       mgmt_out_valid;
  logic                       mgmt_out_ready = 1'b0;
  logic [MGMT_BITS-1:0]       mgmt_out_data;
  logic                       ack_valid      = 1'b0;
  logic                       ack_ready;
  logic [ACK_BITS-1:0]        ack_data       = '0;
  logic                       test_mode      = 1'b0;
  logic                       test_bist      = 1'b0;
  logic                       scan_en        = 1'b0;
  logic [135:0]               scan_in        = '0;
  logic [135:0]               scan_out;

endinterface
