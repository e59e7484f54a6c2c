// ============================================================================
// cap_ram.sv : Capture buffer macro wrapper, 128 x 64 bits
// ============================================================================

// Both enables are held off during scan shift, so the macro stays quiet
// while its neighbours shift on scan_clk.

module cap_ram (
  input  logic        wclk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,

  input  logic        rclk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,

  input  logic        shift_en
);

  fakeregfile_128x64 u_macro (
    .wclk      (wclk),
    .wen_in    (wen & ~shift_en),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk),
    .ren_in    (ren & ~shift_en),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
