// ============================================================================
// hdc_basis.sv : Memory-polynomial basis generator, two lanes
// ============================================================================

module hdc_basis
  import hdc_pkg::*;
(
  input  logic                        clk_base,
  input  logic                        clk_pipe,
  input  logic                        rst,

  input  logic [SAMPLE_W-1:0]         adc_sample0,
  input  logic [SAMPLE_W-1:0]         adc_sample1,
  input  logic                        adc_valid,

  output logic [SAMPLE_W-1:0]         x0,
  output logic [SAMPLE_W-1:0]         x1,
  output logic                        x_valid,

  output logic [2*NB*BASIS_F_W-1:0]   basis10,
  output logic [2*NB*BASIS_W-1:0]     basis14,
  output logic                        basis_valid,
  output logic                        basis_hist
);

  // --------------------------------------------------------------------------
  // Edge 0: input register
  // --------------------------------------------------------------------------

  // An invalid pair enters as two zero samples, so the taps behind a gap
  // see zeros.
  always_ff @(posedge clk_base) begin
    if (rst) begin
      x0      <= '0;
      x1      <= '0;
      x_valid <= 1'b0;
    end else begin
      x0      <= adc_valid ? adc_sample0 : '0;
      x1      <= adc_valid ? adc_sample1 : '0;
      x_valid <= adc_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Valid bits and tap history
  // --------------------------------------------------------------------------

  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic valid_4;
  logic valid_5;

  always_ff @(posedge clk_base) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= x_valid;
    end
  end

  always_ff @(posedge clk_pipe) begin
    if (rst) begin
      valid_2     <= 1'b0;
      valid_3     <= 1'b0;
      valid_4     <= 1'b0;
      valid_5     <= 1'b0;
      basis_valid <= 1'b0;
    end else begin
      valid_2     <= valid_1;
      valid_3     <= valid_2;
      valid_4     <= valid_3;
      valid_5     <= valid_4;
      basis_valid <= valid_5;
    end
  end

  // The deepest tap reaches two pairs back with four taps, one with three.
  if (TAPS > 3) begin : g_hist_two
    logic valid_back;

    always_ff @(posedge clk_pipe) begin
      if (rst) begin
        valid_back <= 1'b0;
        basis_hist <= 1'b0;
      end else begin
        valid_back <= basis_valid;
        basis_hist <= valid_5 & basis_valid & valid_back;
      end
    end
  end else begin : g_hist_one
    always_ff @(posedge clk_pipe) begin
      if (rst) begin
        basis_hist <= 1'b0;
      end else begin
        basis_hist <= valid_5 & basis_valid;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Edges 1 to 6: powers and rounding, per lane
  // --------------------------------------------------------------------------

  logic [ORDERS*BASIS_W-1:0]   now14  [2];
  logic [ORDERS*BASIS_F_W-1:0] now10  [2];
  logic [ORDERS*BASIS_W-1:0]   prev14 [2];
  logic [ORDERS*BASIS_F_W-1:0] prev10 [2];

  hdc_basis_lane u_lane0 (
    .clk_base (clk_base),
    .clk_pipe (clk_pipe),
    .x        (x0),
    .b14      (now14[0]),
    .b10      (now10[0])
  );

  hdc_basis_lane u_lane1 (
    .clk_base (clk_base),
    .clk_pipe (clk_pipe),
    .x        (x1),
    .b14      (now14[1]),
    .b10      (now10[1])
  );

  // --------------------------------------------------------------------------
  // Memory taps
  // --------------------------------------------------------------------------

  // Tap m of lane l is sample 2t + l - m. It lies (m - l + 1) / 2 pairs back
  // in lane (l + m) mod 2. With four taps only lane 1 is needed two back.
  always_ff @(posedge clk_pipe) begin
    prev14[0] <= now14[0];
    prev14[1] <= now14[1];
    prev10[0] <= now10[0];
    prev10[1] <= now10[1];
  end

  if (TAPS > 3) begin : g_back
    logic [ORDERS*BASIS_W-1:0]   back14;
    logic [ORDERS*BASIS_F_W-1:0] back10;

    always_ff @(posedge clk_pipe) begin
      back14 <= prev14[1];
      back10 <= prev10[1];
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      localparam int AGE    = (tap - lane + 1) / 2;
      localparam int SOURCE = (lane + tap) % 2;

      for (genvar order = 0; order < ORDERS; order++) begin : g_order
        localparam int INDEX = lane * NB + order * TAPS + tap;

        if (AGE == 0) begin : g_now
          assign basis14[INDEX*BASIS_W +: BASIS_W]     = now14[SOURCE][order*BASIS_W +: BASIS_W];
          assign basis10[INDEX*BASIS_F_W +: BASIS_F_W] = now10[SOURCE][order*BASIS_F_W +: BASIS_F_W];
        end else if (AGE == 1) begin : g_prev
          assign basis14[INDEX*BASIS_W +: BASIS_W]     = prev14[SOURCE][order*BASIS_W +: BASIS_W];
          assign basis10[INDEX*BASIS_F_W +: BASIS_F_W] = prev10[SOURCE][order*BASIS_F_W +: BASIS_F_W];
        end else begin : g_older
          assign basis14[INDEX*BASIS_W +: BASIS_W]     = g_back.back14[order*BASIS_W +: BASIS_W];
          assign basis10[INDEX*BASIS_F_W +: BASIS_F_W] = g_back.back10[order*BASIS_F_W +: BASIS_F_W];
        end
      end
    end
  end

endmodule
