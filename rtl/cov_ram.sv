// ============================================================================
// cov_ram.sv : Covariance macro wrapper, 64 x 28 bits
// ============================================================================

// The chip enable is held off during scan shift, so the macro stays quiet
// while its neighbours shift on scan_clk.

module cov_ram (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata,
  input  logic        shift_en
);

  fakeram7_64x28 u_macro (
    .clk     (clk),
    .ce_in   (ce & ~shift_en),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
