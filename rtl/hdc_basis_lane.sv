// ============================================================================
// hdc_basis_lane.sv : Powers 2 to 5 of one lane, rounded
// ============================================================================

module hdc_basis_lane
  import hdc_pkg::*;
(
  input  logic                          clk_base,
  input  logic                          clk_pipe,
  input  logic signed [SAMPLE_W-1:0]    x,
  output logic [ORDERS*BASIS_W-1:0]     b14,
  output logic [ORDERS*BASIS_F_W-1:0]   b10
);

  localparam int MAG_W = POWER_W - 1;

  // ---- Rounding with saturation at the top of the range ----
  // A 16-bit power never rounds below the most negative code, so only the
  // positive end is clamped. It is reached only by the powers whose rounding
  // carries into the sign, which is decoded from the power itself.
  function automatic logic [BASIS_W-1:0] round14(input logic signed [POWER_W-1:0] power);
    logic overflow;
    overflow = ~power[POWER_W-1] & (&power[POWER_W-2:1]);
    if (overflow) begin
      return BASIS_W'((1 << (BASIS_W - 1)) - 1);
    end
    return power[POWER_W-1:2] + BASIS_W'(power[1]);
  endfunction

  function automatic logic [BASIS_F_W-1:0] round10(input logic signed [POWER_W-1:0] power);
    logic overflow;
    overflow = ~power[POWER_W-1] & (&power[POWER_W-2:5]);
    if (overflow) begin
      return BASIS_F_W'((1 << (BASIS_F_W - 1)) - 1);
    end
    return power[POWER_W-1:6] + BASIS_F_W'(power[5]);
  endfunction

  // ---- Sample delay for the later products ----
  logic signed [SAMPLE_W-1:0] x_1;
  logic signed [SAMPLE_W-1:0] x_2;
  logic signed [SAMPLE_W-1:0] x_3;
  logic signed [SAMPLE_W-1:0] x_4;

  always_ff @(posedge clk_base) begin
    x_1 <= x;
  end

  always_ff @(posedge clk_pipe) begin
    x_2 <= x_1;
    x_3 <= x_2;
    x_4 <= x_3;
  end

  // ---- Edges 1 and 2: x^2 ----
  // Only x = -2048 squares to 2^22, which clamps to 32767.
  logic [POWER_W-1:0]        square;
  logic [MAG_W-1:0]          p2;

  hdc_square #(
    .W       (SAMPLE_W),
    .SIGNED  (1),
    .ROUND   (1 << 6),
    .OUT_LSB (7),
    .OUT_W   (POWER_W)
  ) u_square (
    .clk     (clk_base),
    .a       (x),
    .product (square)
  );

  always_ff @(posedge clk_pipe) begin
    if (square[POWER_W-1]) begin
      p2 <= '1;
    end else begin
      p2 <= square[MAG_W-1:0];
    end
  end

  // ---- Edges 3 and 4: x^3 and x^4 ----
  // p2 and p4 are never negative and stay below 2^15, so they are carried as
  // 15-bit magnitudes. No product here leaves 16 bits, so the clamps of the
  // format are not built.
  logic signed [POWER_W-1:0] cube;
  logic [MAG_W-1:0]          fourth;
  logic [MAG_W-1:0]          p2_3;
  logic [MAG_W-1:0]          p2_4;
  logic signed [POWER_W-1:0] p3;
  logic [MAG_W-1:0]          p4;

  hdc_mul #(
    .A_W      (MAG_W),
    .A_SIGNED (0),
    .B_W      (SAMPLE_W),
    .ROUND    (1 << 10),
    .OUT_LSB  (11),
    .OUT_W    (POWER_W)
  ) u_cube (
    .clk      (clk_pipe),
    .a        (p2),
    .b        (x_2),
    .product  (cube)
  );

  hdc_square #(
    .W       (MAG_W),
    .SIGNED  (0),
    .ROUND   (1 << 14),
    .OUT_LSB (15),
    .OUT_W   (MAG_W)
  ) u_fourth (
    .clk     (clk_pipe),
    .a       (p2),
    .product (fourth)
  );

  always_ff @(posedge clk_pipe) begin
    p2_3 <= p2;
    p2_4 <= p2_3;
    p3   <= cube;
    p4   <= fourth;
  end

  // ---- Edges 5 and 6: x^5 and rounding ----
  logic signed [POWER_W-1:0] fifth;
  logic [MAG_W-1:0]          p2_5;
  logic signed [POWER_W-1:0] p3_5;
  logic [MAG_W-1:0]          p4_5;

  hdc_mul #(
    .A_W      (MAG_W),
    .A_SIGNED (0),
    .B_W      (SAMPLE_W),
    .ROUND    (1 << 10),
    .OUT_LSB  (11),
    .OUT_W    (POWER_W)
  ) u_fifth (
    .clk      (clk_pipe),
    .a        (p4),
    .b        (x_4),
    .product  (fifth)
  );

  always_ff @(posedge clk_pipe) begin
    p2_5 <= p2_4;
    p3_5 <= p3;
    p4_5 <= p4;
  end

  always_ff @(posedge clk_pipe) begin
    b14[0*BASIS_W +: BASIS_W]     <= round14({1'b0, p2_5});
    b14[1*BASIS_W +: BASIS_W]     <= round14(p3_5);
    b14[2*BASIS_W +: BASIS_W]     <= round14({1'b0, p4_5});
    b14[3*BASIS_W +: BASIS_W]     <= round14(fifth);
    b10[0*BASIS_F_W +: BASIS_F_W] <= round10({1'b0, p2_5});
    b10[1*BASIS_F_W +: BASIS_F_W] <= round10(p3_5);
    b10[2*BASIS_F_W +: BASIS_F_W] <= round10({1'b0, p4_5});
    b10[3*BASIS_F_W +: BASIS_F_W] <= round10(fifth);
  end

endmodule
