// ============================================================================
// hdc_hclk_mux.sv : hclk test multiplexer, scan_clk in test mode
// ============================================================================

// Kit cells are instantiated so that the clock passes one known AO22 and the
// constraints can find its pins. test_mode is static in every mode, so the
// select needs no glitch protection.

module hdc_hclk_mux (
  input  logic hclk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  INVx1_ASAP7_75t_SL u_select_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_SL u_mux (
    .A1 (hclk),
    .A2 (test_mode_n),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
