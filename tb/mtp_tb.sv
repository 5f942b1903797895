// ============================================================================
// mtp_tb.sv : self-checking top-level testbench of Pisolite-MTP
// ============================================================================

module mtp_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mtp_ref_model::*;
  import mtp_tb_pkg::*;

  mtp_tb_if    bus ();
  mtp_tb_bench bench;
  real         period_ns = 0.941;
  realtime     rise_time = 0.0;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  mtp_top dut (
    .clk            (bus.clk),
    .rst_n          (bus.rst_n),
    .fab_valid      (bus.fab_valid),
    .fab_ready      (bus.fab_ready),
    .fab_sop        (bus.fab_sop),
    .fab_data       (bus.fab_data),
    .mac_valid      (bus.mac_valid),
    .mac_ready      (bus.mac_ready),
    .mac_sof        (bus.mac_sof),
    .mac_eof        (bus.mac_eof),
    .mac_half       (bus.mac_half),
    .mac_data       (bus.mac_data),
    .mgmt_in_valid  (bus.mgmt_in_valid),
    .mgmt_in_ready  (bus.mgmt_in_ready),
    .mgmt_in_sop    (bus.mgmt_in_sop),
    .mgmt_in_data   (bus.mgmt_in_data),
    .mgmt_out_valid (bus.mgmt_out_valid),
    .mgmt_out_ready (bus.mgmt_out_ready),
    .mgmt_out_data  (bus.mgmt_out_data),
    .ack_valid      (bus.ack_valid),
    .ack_ready      (bus.ack_ready),
    .ack_data       (bus.ack_data),
    .test_mode      (bus.test_mode),
    .test_bist      (bus.test_bist),
    .scan_en        (bus.scan_en),
    .scan_in        (bus.scan_in),
    .scan_out       (bus.scan_out)
  );

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------
  initial begin : clock_source
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
      #(low_ns);
      rise_time = $realtime;
      bus.clk   = 1'b1;
      #(high_ns);
      bus.clk   = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Bench
  // --------------------------------------------------------------------------
  initial begin : main
    bench = new(bus);
    bench.run();
  end

  always @(posedge bus.clk) begin
    if (bench != null) bench.tick();
  end

  // Inputs change 1 ps after the falling edge, so that every test action
  // taken on that edge is seen by the drivers in the same cycle.
  always @(negedge bus.clk) begin
    #0.001;
    if (bench != null) bench.drive();
  end

  // Every ready output is a register, so it may change only with a rising
  // clock edge. Inputs move 1 ps after the falling edge, where a path from a
  // valid input to a ready output would show.
  always @(bus.fab_ready or bus.mgmt_in_ready or bus.ack_ready) begin
    if (bench != null) begin
      if (bench.checks_on && $realtime != rise_time)
        mismatch($sformatf("ready output changed at %0t, away from a rising clock edge", $realtime));
    end
  end

endmodule
