// ============================================================================
// fakeram7_256x32.sv : simulation model of the 256x32 single-port SRAM
// ============================================================================

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  localparam int BITS  = 32;
  localparam int DEPTH = 256;

  logic [BITS-1:0] memory [DEPTH];

  // --------------------------------------------------------------------------
  // Stuck-at injection
  // --------------------------------------------------------------------------
  logic [BITS-1:0] stuck_mask;
  logic [BITS-1:0] stuck_force;

  // Components are compared whole. An escaped name from a flattened netlist
  // keeps its dots, so its leading backslash and trailing space are skipped.
  // A flattening tool may also put a prefix ending in an underscore before
  // the first component (u_u_dtab1 for u_dtab1), which still matches.
  function automatic bit path_has(input string path, input string name);
    int first;
    int last;
    first = 0;
    for (int i = 0; i <= path.len(); i++) begin
      if (i == path.len() || path[i] == ".") begin
        last = i - 1;
        if (first <= last && path[first] == "\\") begin
          first++;
        end
        if (first <= last && path[last] == " ") begin
          last--;
        end
        if (first <= last && path.substr(first, last) == name) begin
          return 1'b1;
        end
        if (last - first >= name.len() && path[last - name.len()] == "_"
            && path.substr(last - name.len() + 1, last) == name) begin
          return 1'b1;
        end
        first = i + 1;
      end
    end
    return 1'b0;
  endfunction

  initial begin : stuck_setup
    string path;
    string ram_name;
    int    port;
    int    bit_index;
    int    value;
    bit    selected;

    path       = $sformatf("%m");
    bit_index  = 0;
    value      = 0;
    selected   = 1'b0;
    stuck_mask = '0;

    void'($value$plusargs("stuck_bit=%d", bit_index));
    void'($value$plusargs("stuck_value=%d", value));

    if ($test$plusargs("stuck_all")) begin
      selected  = 1'b1;
      bit_index = bit_index % BITS;
    end else begin
      selected = $test$plusargs("stuck_port=") || $test$plusargs("stuck_ram=");
      if ($value$plusargs("stuck_port=%d", port)) begin
        selected = selected && path_has(path, $sformatf("u_port%0d", port));
      end
      if ($value$plusargs("stuck_ram=%s", ram_name)) begin
        selected = selected && path_has(path, ram_name);
      end
    end

    // drop the name of this block from the path before printing it
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") begin
        path = path.substr(0, i - 1);
        break;
      end
    end

    if (selected && (bit_index < 0 || bit_index >= BITS)) begin
      $display("STUCK %s: bit %0d is outside the %0d-bit word, nothing injected", path, bit_index, BITS);
      selected = 1'b0;
    end

    if (selected) begin
      stuck_mask[bit_index] = 1'b1;
      $display("STUCK %s: rd bit %0d stuck at %0d", path, bit_index, value != 0);
    end

    stuck_force = (value != 0) ? stuck_mask : '0;
  end

  function automatic logic [BITS-1:0] apply_stuck(input logic [BITS-1:0] word);
    return (word & ~stuck_mask) | stuck_force;
  endfunction

  // --------------------------------------------------------------------------
  // Array
  // --------------------------------------------------------------------------
  // An unknown enable or address corrupts the array or the output, so that a
  // four-state simulation shows an uncontrolled macro pin.
  always_ff @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in !== 1'b0 && (^we_in === 1'bx || ^addr_in === 1'bx))) begin
      for (int i = 0; i < DEPTH; i++) begin
        memory[i] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in) begin
      rd_out <= apply_stuck(memory[addr_in]);
    end
  end

endmodule
