// ============================================================================
// final.v : a level's netlist with no parasitics beside it
// ============================================================================

module mtp_top (clk);
  input clk;
endmodule
