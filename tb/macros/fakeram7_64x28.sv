// ============================================================================
// fakeram7_64x28.sv : Behavioural model of the 64 x 28 single-port macro
// ============================================================================

// Ports as in the macro's LEF. A read returns the word on the edge after the
// address, a write cycle returns the old word, and the output holds while
// ce_in is low.

// Accesses of every instance, summed, for the testbench's power checks.
// Icarus, which runs the netlist simulations, cannot write a package
// variable, and those simulations read no count, so the counts are built
// under Verilator only.
`ifdef VERILATOR
package fakeram7_64x28_access;
  longint reads  = 0;
  longint writes = 0;
endpackage
`endif

module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [27:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [27:0] memory [64];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

`ifdef VERILATOR
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1)
      fakeram7_64x28_access::writes++;
    else if (ce_in === 1'b1)
      fakeram7_64x28_access::reads++;
  end
`endif

endmodule
