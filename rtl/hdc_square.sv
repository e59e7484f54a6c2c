// ============================================================================
// hdc_square.sv : Two-stage squarer, carry-save first stage
// ============================================================================

// The partial products of a square are symmetric, so each pair a_i a_j is
// formed once, at weight i + j + 1. Row i holds a_i at weight 2i and its
// pairs with the bits above it. The stages, OUT_LSB and ROUND are as in
// hdc_mul.

module hdc_square #(
  parameter int W       = 12,
  parameter bit SIGNED  = 1,
  parameter int ROUND   = 0,
  parameter int OUT_LSB = 0,
  parameter int OUT_W   = 2 * W - OUT_LSB
) (
  input  logic                     clk,
  input  logic [W-1:0]             a,
  output logic [OUT_W-1:0]         product
);

  localparam int TOP_W = OUT_LSB + OUT_W;
  localparam int ROWS  = W + 1;

  // ---- Partial products ----
  // A signed input has negative pairs with its sign bit. They are
  // complemented and the bias row restores them.
  localparam logic [TOP_W-1:0] SIGNED_BIAS = (TOP_W'(1) << W) + (TOP_W'(1) << (2 * W - 1));
  localparam logic [TOP_W-1:0] BIAS        = (SIGNED ? SIGNED_BIAS : '0) + TOP_W'(ROUND);

  logic [ROWS*TOP_W-1:0] rows;

  for (genvar i = 0; i < W; i++) begin : g_row
    logic [2*W-2:0] row;

    for (genvar k = 0; k <= 2 * W - 2; k++) begin : g_bit
      localparam int J = k - i - 1;

      if (k == 2 * i) begin : g_square
        assign row[k] = a[i];
      end else if (J > i && J < W - 1) begin : g_pair
        assign row[k] = a[i] & a[J];
      end else if (J > i && J == W - 1) begin : g_top_pair
        assign row[k] = SIGNED ? ~(a[i] & a[J]) : a[i] & a[J];
      end else begin : g_empty
        assign row[k] = 1'b0;
      end
    end

    assign rows[i*TOP_W +: TOP_W] = TOP_W'(row);
  end

  assign rows[W*TOP_W +: TOP_W] = BIAS;

  // ---- Stage 1: carry-save reduction ----
  logic [TOP_W-1:0] sum;
  logic [TOP_W-1:0] carry;
  logic             low_carry;
  logic [OUT_W-1:0] sum_q;
  logic [OUT_W-1:0] carry_q;
  logic             low_carry_q;

  hdc_csa_tree #(
    .ROWS  (ROWS),
    .W     (TOP_W)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

  if (OUT_LSB > 0) begin : g_low
    logic [OUT_LSB:0] low;

    assign low       = {1'b0, sum[OUT_LSB-1:0]} + {1'b0, carry[OUT_LSB-1:0]};
    assign low_carry = low[OUT_LSB];
  end else begin : g_no_low
    assign low_carry = 1'b0;
  end

  always_ff @(posedge clk) begin
    sum_q       <= sum[TOP_W-1:OUT_LSB];
    carry_q     <= carry[TOP_W-1:OUT_LSB];
    low_carry_q <= low_carry;
  end

  // ---- Stage 2: carry-propagate add ----
  // The low carry enters below bit 0 beside a constant one, so the stage
  // stays a two-input adder.
  logic [OUT_W:0] total;

  assign total   = {sum_q, 1'b1} + {carry_q, low_carry_q};
  assign product = total[OUT_W:1];

endmodule
