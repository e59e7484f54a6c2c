// ============================================================================
// hdc_clock_ctrl.sv : At-speed clock controller, fast and scan gates
// ============================================================================

module hdc_clock_ctrl (
  input  logic fast_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic test_occ,
  output logic clk_out
);

  // --------------------------------------------------------------------------
  // Pulse counter on the ungated fast clock
  // --------------------------------------------------------------------------

  // None of these flops has a reset. The counter clears while the
  // synchronized scan_en is high and stops at 16, so every capture window
  // starts from zero.
  logic       scan_en_sync;
  logic [4:0] count;
  logic       pulse_en;

  hdc_sync u_scan_en_sync (
    .clk (fast_clk),
    .d   (scan_en),
    .q   (scan_en_sync)
  );

  always_ff @(posedge fast_clk) begin
    if (scan_en_sync) begin
      count <= '0;
    end else if (!count[4]) begin
      count <= count + 5'd1;
    end
  end

  // Open for counts 14 and 15, so the gate passes edges 16 and 17 after the
  // synchronized fall of scan_en.
  always_ff @(posedge fast_clk) begin
    pulse_en <= test_mode & test_occ & ~scan_en_sync & (count[4:1] == 4'b0111);
  end

  // --------------------------------------------------------------------------
  // Gates and output OR
  // --------------------------------------------------------------------------

  logic fast_gclk;
  logic scan_gclk;
  logic scan_open;

  assign scan_open = test_mode & (scan_en | ~test_occ);

  hdc_icg u_fast_gate (
    .clk     (fast_clk),
    .en      (pulse_en),
    .test_en (~test_mode),
    .gclk    (fast_gclk)
  );

  hdc_icg u_scan_gate (
    .clk     (scan_clk),
    .en      (scan_open),
    .test_en (1'b0),
    .gclk    (scan_gclk)
  );

  // The output drives every root gate of the domain, twelve on adp_clk.
  OR2x6_ASAP7_75t_SL u_clock_or (
    .A (fast_gclk),
    .B (scan_gclk),
    .Y (clk_out)
  );

endmodule
