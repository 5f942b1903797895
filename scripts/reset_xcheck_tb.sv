// ============================================================================
// reset_xcheck_tb.sv : four-state check of mtp_top outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int  PORTS         = 8;
  localparam int  CHAINS        = 136;
  localparam int  RESET_CYCLES  = 9;
  localparam int  CHECK_CYCLES  = 200;
  localparam real PERIOD_NS     = 0.941;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic                    clk = 1'b0;
  logic                    rst_n;
  logic [PORTS-1:0]        fab_valid;
  logic [PORTS-1:0]        fab_ready;
  logic [PORTS-1:0]        fab_sop;
  logic [PORTS*256-1:0]    fab_data;
  logic [PORTS-1:0]        mac_valid;
  logic [PORTS-1:0]        mac_ready;
  logic [PORTS-1:0]        mac_sof;
  logic [PORTS-1:0]        mac_eof;
  logic [PORTS-1:0]        mac_half;
  logic [PORTS*256-1:0]    mac_data;
  logic                    mgmt_in_valid;
  logic                    mgmt_in_ready;
  logic                    mgmt_in_sop;
  logic [63:0]             mgmt_in_data;
  logic                    mgmt_out_valid;
  logic                    mgmt_out_ready;
  logic [63:0]             mgmt_out_data;
  logic                    ack_valid;
  logic                    ack_ready;
  logic [127:0]            ack_data;
  logic                    test_mode;
  logic                    test_bist;
  logic                    scan_en;
  logic [CHAINS-1:0]       scan_in;
  logic [CHAINS-1:0]       scan_out;

  mtp_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .fab_valid      (fab_valid),
    .fab_ready      (fab_ready),
    .fab_sop        (fab_sop),
    .fab_data       (fab_data),
    .mac_valid      (mac_valid),
    .mac_ready      (mac_ready),
    .mac_sof        (mac_sof),
    .mac_eof        (mac_eof),
    .mac_half       (mac_half),
    .mac_data       (mac_data),
    .mgmt_in_valid  (mgmt_in_valid),
    .mgmt_in_ready  (mgmt_in_ready),
    .mgmt_in_sop    (mgmt_in_sop),
    .mgmt_in_data   (mgmt_in_data),
    .mgmt_out_valid (mgmt_out_valid),
    .mgmt_out_ready (mgmt_out_ready),
    .mgmt_out_data  (mgmt_out_data),
    .ack_valid      (ack_valid),
    .ack_ready      (ack_ready),
    .ack_data       (ack_data),
    .test_mode      (test_mode),
    .test_bist      (test_bist),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------
  // scan_out is left out, since the chains carry unknown data until shifted.
  localparam int OUTPUTS = 8;

  string            names [OUTPUTS] = '{"fab_ready", "mac_valid", "mac_sof", "mac_eof",
                                        "mac_half", "mgmt_in_ready", "mgmt_out_valid", "ack_ready"};
  int               widths [OUTPUTS] = '{PORTS, PORTS, PORTS, PORTS, PORTS, 1, 1, 1};
  logic [PORTS-1:0] values [OUTPUTS];
  int               first_bad [OUTPUTS];
  logic [PORTS-1:0] bad_bits [OUTPUTS];

  assign values[0] = fab_ready;
  assign values[1] = mac_valid;
  assign values[2] = mac_sof;
  assign values[3] = mac_eof;
  assign values[4] = mac_half;
  assign values[5] = PORTS'(mgmt_in_ready);
  assign values[6] = PORTS'(mgmt_out_valid);
  assign values[7] = PORTS'(ack_ready);

  // --------------------------------------------------------------------------
  // Stimulus and check
  // --------------------------------------------------------------------------
  // Every input that carries data is driven unknown while its valid is low,
  // so that a control output that depends on idle data shows up as well.
  initial begin : run
    int    failures;
    string bits;

    rst_n          = 1'b0;
    fab_valid      = '0;
    fab_sop        = '0;
    fab_data       = 'x;
    mac_ready      = '1;
    mgmt_in_valid  = 1'b0;
    mgmt_in_sop    = 1'b0;
    mgmt_in_data   = 'x;
    mgmt_out_ready = 1'b1;
    ack_valid      = 1'b0;
    ack_data       = 'x;
    test_mode      = 1'b0;
    test_bist      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = 'x;

    for (int i = 0; i < OUTPUTS; i++) begin
      first_bad[i] = -1;
      bad_bits[i]  = '0;
    end

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(posedge clk);
      #(PERIOD_NS / 4);
      for (int i = 0; i < OUTPUTS; i++) begin
        for (int b = 0; b < widths[i]; b++) begin
          if (values[i][b] !== 1'b0 && values[i][b] !== 1'b1) begin
            if (first_bad[i] < 0) begin
              first_bad[i] = cycle;
            end
            bad_bits[i][b] = 1'b1;
          end
        end
      end
    end

    failures = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (first_bad[i] < 0) begin
        $display("%-15s known in all %0d cycles after reset   PASS", names[i], CHECK_CYCLES);
      end else begin
        bits = "";
        for (int b = 0; b < widths[i]; b++) begin
          if (bad_bits[i][b]) begin
            bits = {bits, $sformatf(" %0d", b)};
          end
        end
        $display("%-15s unknown from cycle %0d after reset, bits%s   FAIL", names[i], first_bad[i], bits);
        failures++;
      end
    end

    $display("%s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
