// ============================================================================
// reset_xcheck_unreset_valid.sv : mtp_top whose mac_valid[3] has no reset
// ============================================================================

module mtp_top (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      fab_valid,
  output logic [7:0]      fab_ready,
  input  logic [7:0]      fab_sop,
  input  logic [2047:0]   fab_data,
  output logic [7:0]      mac_valid,
  input  logic [7:0]      mac_ready,
  output logic [7:0]      mac_sof,
  output logic [7:0]      mac_eof,
  output logic [7:0]      mac_half,
  output logic [2047:0]   mac_data,
  input  logic            mgmt_in_valid,
  output logic            mgmt_in_ready,
  input  logic            mgmt_in_sop,
  input  logic [63:0]     mgmt_in_data,
  output logic            mgmt_out_valid,
  input  logic            mgmt_out_ready,
  output logic [63:0]     mgmt_out_data,
  input  logic            ack_valid,
  output logic            ack_ready,
  input  logic [127:0]    ack_data,
  input  logic            test_mode,
  input  logic            test_bist,
  input  logic            scan_en,
  input  logic [135:0]    scan_in,
  output logic [135:0]    scan_out
);

  logic [7:0] valid_q;

  // Bit 3 keeps its own value through reset, so it stays unknown.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!rst_n && p != 3) begin
        valid_q[p] <= 1'b0;
      end else begin
        valid_q[p] <= valid_q[p] | fab_valid[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_ready      <= '0;
      mgmt_in_ready  <= 1'b0;
      mgmt_out_valid <= 1'b0;
      ack_ready      <= 1'b0;
    end else begin
      fab_ready      <= '1;
      mgmt_in_ready  <= 1'b1;
      mgmt_out_valid <= 1'b0;
      ack_ready      <= 1'b1;
    end
  end

  assign mac_valid     = valid_q;
  assign mac_sof       = valid_q;
  assign mac_eof       = valid_q;
  assign mac_half      = '0;
  assign mac_data      = '0;
  assign mgmt_out_data = '0;
  assign scan_out      = '0;

endmodule
