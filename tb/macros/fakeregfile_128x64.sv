// ============================================================================
// fakeregfile_128x64.sv : Behavioural model of the 128 x 64 two-port macro
// ============================================================================

// Ports as in the macro's LEF. Writes on wclk honour the bit mask, and a
// read on rclk returns the word on the edge after the address. The output
// holds while ren_in is low.

// Accesses of every instance, summed, for the testbench's power checks.
// Icarus, which runs the netlist simulations, cannot write a package
// variable, and those simulations read no count, so the counts are built
// under Verilator only.
`ifdef VERILATOR
package fakeregfile_128x64_access;
  longint reads  = 0;
  longint writes = 0;
endpackage
`endif

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

`ifdef VERILATOR
  always @(posedge wclk) begin
    if (wen_in === 1'b1)
      fakeregfile_128x64_access::writes++;
  end

  always @(posedge rclk) begin
    if (ren_in === 1'b1)
      fakeregfile_128x64_access::reads++;
  end
`endif

endmodule
