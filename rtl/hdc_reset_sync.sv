// ============================================================================
// hdc_reset_sync.sv : Reset synchronizer, active-high synchronous output
// ============================================================================

// Both flops are plain, because the scan flops of the kit have no reset pin.
// The reset therefore asserts and releases on the second clock edge, and the
// clock must run while the reset input is low.

module hdc_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= ~arst_n;
    stage2 <= stage1;
  end

  assign rst = stage2;

endmodule
