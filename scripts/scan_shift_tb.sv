// ============================================================================
// scan_shift_tb.sv : shift test of the scan chains of either level
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int  CHAINS     = 136;
`else
  localparam int  CHAINS     = 16;
`endif
  localparam int  LONGEST    = 4096;
  localparam int  WINDOW     = 256;
  localparam real PERIOD_NS  = 5.0;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
`ifdef SCAN_TOP
  logic              clk = 1'b0;
  logic              rst_n;
  logic [7:0]        fab_valid;
  logic [7:0]        fab_ready;
  logic [7:0]        fab_sop;
  logic [2047:0]     fab_data;
  logic [7:0]        mac_valid;
  logic [7:0]        mac_ready;
  logic [7:0]        mac_sof;
  logic [7:0]        mac_eof;
  logic [7:0]        mac_half;
  logic [2047:0]     mac_data;
  logic              mgmt_in_valid;
  logic              mgmt_in_ready;
  logic              mgmt_in_sop;
  logic [63:0]       mgmt_in_data;
  logic              mgmt_out_valid;
  logic              mgmt_out_ready;
  logic [63:0]       mgmt_out_data;
  logic              ack_valid;
  logic              ack_ready;
  logic [127:0]      ack_data;
  logic              test_mode;
  logic              test_bist;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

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
`else
  logic              clk = 1'b0;
  logic              rst_n;
  logic              in_valid;
  logic              in_ready;
  logic              in_sop;
  logic [255:0]      in_data;
  logic              out_valid;
  logic              out_ready;
  logic              out_sof;
  logic              out_eof;
  logic              out_half;
  logic [255:0]      out_data;
  logic              ack_valid;
  logic              ack_nak;
  logic [5:0]        ack_conn;
  logic [15:0]       ack_seq;
  logic              cfg_req;
  logic              cfg_write;
  logic [11:0]       cfg_addr;
  logic [31:0]       cfg_wdata;
  logic [31:0]       cfg_rdata;
  logic              cfg_resp;
  logic [1:0]        bist_op;
  logic [7:0]        bist_addr;
  logic [1:0]        bist_bg;
  logic              bist_invert;
  logic              bist_clear;
  logic              bist_fail;
  logic              test_mode;
  logic              test_bist;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  mtp_port dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_sop      (in_sop),
    .in_data     (in_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_sof     (out_sof),
    .out_eof     (out_eof),
    .out_half    (out_half),
    .out_data    (out_data),
    .ack_valid   (ack_valid),
    .ack_nak     (ack_nak),
    .ack_conn    (ack_conn),
    .ack_seq     (ack_seq),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .cfg_resp    (cfg_resp),
    .bist_op     (bist_op),
    .bist_addr   (bist_addr),
    .bist_bg     (bist_bg),
    .bist_invert (bist_invert),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail),
    .test_mode   (test_mode),
    .test_bist   (test_bist),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  always #(PERIOD_NS / 2) clk = ~clk;

  // --------------------------------------------------------------------------
  // Chain lengths and inversion parity from the trace
  // --------------------------------------------------------------------------
  int length [CHAINS];
  int parity [CHAINS];
  int longest;

  initial begin : read_map
    string file_name;
    int    file;
    int    chain;
    int    flops;
    int    odd;
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = -1;
    end
    if (!$value$plusargs("chains=%s", file_name)) begin
      file_name = "chains.txt";
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("map        %s cannot be read   FAIL", file_name);
      $display("FAIL");
      $finish;
    end
    while ($fscanf(file, "%d %d %d\n", chain, flops, odd) == 3) begin
      if (chain >= 0 && chain < CHAINS) begin
        length[chain] = flops;
        parity[chain] = odd;
      end
    end
    $fclose(file);
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // Inputs change and outputs are read at the falling edge, so the bit read
  // in cycle m left scan_in in cycle m minus the chain length.
  logic sent     [CHAINS][LONGEST + WINDOW];
  logic received [CHAINS][LONGEST + WINDOW];

  function automatic bit shifted_by(input int k, input int delay, input logic invert, input int cycles);
    for (int m = delay; m < cycles; m++) begin
      if (received[k][m] !== (sent[k][m - delay] ^ invert)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin : run
    logic [31:0] lfsr [CHAINS];
    int          cycles;
    int          failures;
    int          found_delay;
    logic        found_invert;
    string       traced;
    string       seen;

`ifdef SCAN_TOP
    rst_n          = 1'b1;
    fab_valid      = '0;
    fab_sop        = '0;
    fab_data       = '0;
    mac_ready      = '1;
    mgmt_in_valid  = 1'b0;
    mgmt_in_sop    = 1'b0;
    mgmt_in_data   = '0;
    mgmt_out_ready = 1'b1;
    ack_valid      = 1'b0;
    ack_data       = '0;
`else
    rst_n       = 1'b1;
    in_valid    = 1'b0;
    in_sop      = 1'b0;
    in_data     = '0;
    out_ready   = 1'b1;
    ack_valid   = 1'b0;
    ack_nak     = 1'b0;
    ack_conn    = '0;
    ack_seq     = '0;
    cfg_req     = 1'b0;
    cfg_write   = 1'b0;
    cfg_addr    = '0;
    cfg_wdata   = '0;
    bist_op     = '0;
    bist_addr   = '0;
    bist_bg     = '0;
    bist_invert = 1'b0;
    bist_clear  = 1'b0;
`endif
    test_mode   = 1'b1;
    test_bist   = 1'b0;
    scan_en     = 1'b1;
    scan_in     = '0;
    failures    = 0;

    #1;
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k] = 32'h1234_5678 + 32'(k) * 32'h0101_0101;
      if (length[k] < 0 || length[k] > LONGEST) begin
        $display("chain %-5d no length in the map, or longer than %0d   FAIL", k, LONGEST);
        failures++;
      end else if (length[k] > longest) begin
        longest = length[k];
      end
    end
    cycles = longest + WINDOW;

    for (int m = 0; m < cycles; m++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        received[k][m] = scan_out[k];
        lfsr[k]        = {lfsr[k][30:0], lfsr[k][31] ^ lfsr[k][21] ^ lfsr[k][1] ^ lfsr[k][0]};
        sent[k][m]     = lfsr[k][0];
        scan_in[k]     = lfsr[k][0];
      end
    end

    // compare every chain against its traced length and parity
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] < 0 || length[k] > LONGEST) begin
        continue;
      end
      traced = parity[k] ? "inverted" : "true";
      if (shifted_by(k, length[k], 1'(parity[k]), cycles)) begin
        $display("chain %-5d %0d bits out after %0d cycles, %s   PASS", k, cycles - length[k], length[k], traced);
      end else begin
        found_delay = -1;
        for (int delay = 0; delay <= longest + WINDOW / 2 && found_delay < 0; delay++) begin
          for (int invert = 0; invert < 2 && found_delay < 0; invert++) begin
            if (shifted_by(k, delay, 1'(invert), cycles)) begin
              found_delay  = delay;
              found_invert = 1'(invert);
            end
          end
        end
        if (found_delay >= 0) begin
          seen = found_invert ? "inverted" : "true";
          $display("chain %-5d pattern out after %0d cycles %s, traced %0d %s   FAIL", k, found_delay, seen,
                   length[k], traced);
        end else begin
          $display("chain %-5d pattern never out, traced %0d flops %s   FAIL", k, length[k], traced);
        end
        failures++;
      end
    end

    $display("%s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
