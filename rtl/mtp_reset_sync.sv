// ============================================================================
// mtp_reset_sync.sv : reset synchronizer and partition reset registers
// ============================================================================

module mtp_reset_sync
  import mtp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_mode,
  output logic             top_rst_n,
  output logic             ack_rst_n,
  output logic [PORTS-1:0] port_rst_n
);

  // --------------------------------------------------------------------------
  // Synchronizer
  // --------------------------------------------------------------------------
  // rst_n is sampled as data because the ASAP7 scan flops have no
  // asynchronous reset. Both stages must be placed next to each other.
  logic sync_meta;
  logic sync_q;

  always_ff @(posedge clk) begin
    sync_meta <= rst_n;
    sync_q    <= sync_meta;
  end

  // --------------------------------------------------------------------------
  // Reset of the top units
  // --------------------------------------------------------------------------
  // The acknowledge fan-out is also held in reset during MBIST.
  logic top_rst_n_q;
  logic ack_rst_n_q;

  // Kept apart from the partition copies below, which load the same value.
  // Synthesis would otherwise fold it into one of them, and that side-edge
  // net would carry the top's reset loads as well.
  (* keep *)
  always_ff @(posedge clk) begin
    top_rst_n_q <= sync_q;
  end

  always_ff @(posedge clk) begin
    ack_rst_n_q <= sync_q && !bist_mode;
  end

  assign top_rst_n = top_rst_n_q;
  assign ack_rst_n = ack_rst_n_q;

  // --------------------------------------------------------------------------
  // Partition resets
  // --------------------------------------------------------------------------
  // One register per partition, each driving its own side-edge net.
  logic [PORTS-1:0] port_rst_n_q;

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    always_ff @(posedge clk) begin
      port_rst_n_q[port] <= sync_q;
    end
  end

  assign port_rst_n = port_rst_n_q;

endmodule
