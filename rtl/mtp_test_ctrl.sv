// ============================================================================
// mtp_test_ctrl.sv : test mode distribution and top scan ports
// ============================================================================

module mtp_test_ctrl
  import mtp_pkg::*;
(
  input  logic                       clk,
  input  logic                       test_mode,
  input  logic                       test_bist,
  input  logic                       scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] top_scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] top_scan_out,
  output logic                       bist_mode,
  output logic [PORTS-1:0]           port_test_mode,
  output logic [PORTS-1:0]           port_test_bist,
  output logic [PORTS-1:0]           port_scan_en
);

  // --------------------------------------------------------------------------
  // MBIST mode
  // --------------------------------------------------------------------------
  // test_bist is static, so it is registered without reset. The partition
  // copies drive the side-edge nets and nothing else. bist_mode_q loads the
  // same value and is kept apart, so synthesis does not fold it into a
  // partition copy.
  logic                 bist_mode_q;
  logic [PORTS-1:0]     port_test_bist_q;

  (* keep *)
  always_ff @(posedge clk) begin
    bist_mode_q <= test_bist;
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    always_ff @(posedge clk) begin
      port_test_bist_q[port] <= test_bist;
    end
  end

  assign bist_mode      = bist_mode_q;
  assign port_test_bist = port_test_bist_q;

  // --------------------------------------------------------------------------
  // Scan controls
  // --------------------------------------------------------------------------
  // scan_en and test_mode are left unregistered. scan_en switches during
  // shift and must not pass through a scan flop.
  assign port_scan_en   = {PORTS{scan_en}};
  assign port_test_mode = {PORTS{test_mode}};

  // --------------------------------------------------------------------------
  // Top scan chains
  // --------------------------------------------------------------------------
  // The flow stitches the top flops between these ports after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_SCAN_CHAINS-1:0] unused_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_scan_in = top_scan_in;
  assign top_scan_out   = '0;

endmodule
