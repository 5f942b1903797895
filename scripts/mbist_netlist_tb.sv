// ============================================================================
// mbist_netlist_tb.sv : MBIST run and fail report over management
// ============================================================================

`timescale 1ns/1ps

module mbist_netlist_tb;

  localparam int  PORTS         = 8;
  localparam int  CHAINS        = 136;
  localparam int  RESET_CYCLES  = 8;
  localparam int  CYCLE_LIMIT   = 29999;
  localparam int  WATCHDOG      = 40000;
  localparam real PERIOD_NS     = 0.941;

  localparam logic [7:0]  OPCODE_READ       = 8'h01;
  localparam logic [7:0]  OPCODE_WRITE      = 8'h02;
  localparam logic [3:0]  TARGET_TOP        = 4'd8;
  localparam logic [11:0] ADDR_MBIST_CTRL   = 12'h001;
  localparam logic [11:0] ADDR_MBIST_STATUS = 12'h002;
  localparam logic [11:0] ADDR_MBIST_CYCLES = 12'h003;
  localparam logic [11:0] ADDR_BIST_FAIL    = 12'h010;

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

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  initial begin : watchdog
    repeat (WATCHDOG) @(posedge clk);
    $display("watchdog   no result after %0d cycles   FAIL", WATCHDOG);
    $display("FAIL");
    $finish;
  end

  // --------------------------------------------------------------------------
  // Management access
  // --------------------------------------------------------------------------
  // Inputs change and outputs are read at the falling edge. Every ready and
  // valid of mtp_top is a register, so what is seen there is what the next
  // rising edge takes.
  logic [7:0] tag = 8'd0;

  task automatic send(input logic sop, input logic [63:0] word);
    logic taken;
    mgmt_in_valid = 1'b1;
    mgmt_in_sop   = sop;
    mgmt_in_data  = word;
    do begin
      taken = mgmt_in_ready;
      @(negedge clk);
    end while (!taken);
    mgmt_in_valid = 1'b0;
    mgmt_in_sop   = 1'b0;
  endtask

  task automatic access(input logic [7:0] opcode, input logic [3:0] target, input logic [11:0] address,
                        input logic [31:0] data, output logic [7:0] status, output logic [31:0] read_data);
    logic [63:0] answer;
    tag = tag + 8'd1;
    send(1'b1, {opcode, tag, target, address, 32'd0});
    send(1'b0, {32'd0, data});
    while (!mgmt_out_valid) begin
      @(negedge clk);
    end
    answer = mgmt_out_data;
    @(negedge clk);
    if (answer[55:48] !== tag || answer[47:44] !== target || answer[43:32] !== address) begin
      $display("answer     %h does not match request tag %h target %0d address %h   FAIL",
               answer, tag, target, address);
      $display("FAIL");
      $finish;
    end
    status    = answer[63:56];
    read_data = answer[31:0];
  endtask

  // --------------------------------------------------------------------------
  // Expected fail flags
  // --------------------------------------------------------------------------
  // Bit order of BIST_FAIL, Pisolite-MTP interface section 7.
  string rams [16] = '{"u_qram0", "u_qram1", "u_qram2", "u_qram3", "u_qram4", "u_qram5", "u_qram6", "u_qram7",
                       "u_ring0", "u_ring1", "u_ring2", "u_ring3", "u_link", "u_desc", "u_dtab0", "u_dtab1"};

  function automatic int flag_bit(input string name);
    for (int i = 0; i < 16; i++) begin
      if (rams[i] == name) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic string flag_names(input logic [15:0] flags);
    string names;
    if (flags === 16'hFFFF) begin
      return "every macro";
    end
    names = "";
    for (int i = 0; i < 16; i++) begin
      if (flags[i] === 1'b1) begin
        names = {names, names == "" ? "" : " ", rams[i]};
      end else if (flags[i] !== 1'b0) begin
        names = {names, names == "" ? "" : " ", rams[i], "?"};
      end
    end
    return names == "" ? "none" : names;
  endfunction

  logic [15:0] expected [PORTS];

  initial begin : expectation
    string ram_name;
    int    port;
    for (int p = 0; p < PORTS; p++) begin
      expected[p] = 16'h0000;
    end
    if ($test$plusargs("stuck_all")) begin
      for (int p = 0; p < PORTS; p++) begin
        expected[p] = 16'hFFFF;
      end
    end else if ($value$plusargs("stuck_port=%d", port) && $value$plusargs("stuck_ram=%s", ram_name)) begin
      if (port < 0 || port >= PORTS || flag_bit(ram_name) < 0) begin
        $display("plusargs   stuck_port=%0d stuck_ram=%s names no macro   FAIL", port, ram_name);
        $display("FAIL");
        $finish;
      end
      expected[port][flag_bit(ram_name)] = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // MBIST run
  // --------------------------------------------------------------------------
  initial begin : run
    logic [7:0]  status;
    logic [31:0] read_data;
    logic [7:0]  summary;
    logic [7:0]  summary_expected;
    logic        fail_expected;
    int          start_cycle;
    int          done_cycle;
    int          failures;

    rst_n          = 1'b0;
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
    test_mode      = 1'b0;
    test_bist      = 1'b1;
    scan_en        = 1'b0;
    scan_in        = '0;
    failures       = 0;

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    // start
    access(OPCODE_WRITE, TARGET_TOP, ADDR_MBIST_CTRL, 32'd1, status, read_data);
    start_cycle = cycle;
    if (status !== 8'h00) begin
      $display("start      MBIST_CTRL write answered status %h   FAIL", status);
      failures++;
    end

    // wait for done
    do begin
      access(OPCODE_READ, TARGET_TOP, ADDR_MBIST_STATUS, 32'd0, status, read_data);
    end while (status === 8'h00 && read_data[1] !== 1'b1);
    done_cycle = cycle;
    summary    = read_data[15:8];
    if (status !== 8'h00 || read_data[1] !== 1'b1) begin
      $display("done       MBIST_STATUS %h with status %h, done never set   FAIL", read_data, status);
      failures++;
    end

    access(OPCODE_READ, TARGET_TOP, ADDR_MBIST_CYCLES, 32'd0, status, read_data);
    if (status === 8'h00 && read_data > 0 && read_data <= CYCLE_LIMIT && done_cycle - start_cycle <= CYCLE_LIMIT) begin
      $display("cycles     MBIST_CYCLES %0d, %0d seen from start to done, limit %0d   PASS",
               read_data, done_cycle - start_cycle, CYCLE_LIMIT);
    end else begin
      $display("cycles     MBIST_CYCLES %0d status %h, %0d seen from start to done, limit %0d   FAIL",
               read_data, status, done_cycle - start_cycle, CYCLE_LIMIT);
      failures++;
    end

    // fail flags of every partition
    summary_expected = '0;
    for (int p = 0; p < PORTS; p++) begin
      access(OPCODE_READ, 4'(p), ADDR_BIST_FAIL, 32'd0, status, read_data);
      summary_expected[p] = |expected[p];
      if (status === 8'h00 && read_data[15:0] === expected[p]) begin
        $display("u_port%0d    BIST_FAIL %h (%s), expected %h   PASS", p, read_data[15:0], flag_names(read_data[15:0]),
                 expected[p]);
      end else begin
        $display("u_port%0d    BIST_FAIL %h (%s) status %h, expected %h (%s)   FAIL", p, read_data[15:0],
                 flag_names(read_data[15:0]), status, expected[p], flag_names(expected[p]));
        failures++;
      end
    end

    fail_expected = |summary_expected;
    access(OPCODE_READ, TARGET_TOP, ADDR_MBIST_STATUS, 32'd0, status, read_data);
    if (status === 8'h00 && read_data[2] === fail_expected && read_data[15:8] === summary_expected) begin
      $display("summary    MBIST_STATUS fail %b, partitions %b   PASS", read_data[2], read_data[15:8]);
    end else begin
      $display("summary    MBIST_STATUS fail %b, partitions %b (%b when done), expected %b and %b   FAIL",
               read_data[2], read_data[15:8], summary, fail_expected, summary_expected);
      failures++;
    end

    $display("%s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
