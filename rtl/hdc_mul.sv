// ============================================================================
// hdc_mul.sv : Two-stage multiplier, carry-save first stage
// ============================================================================

// The first stage forms one row of partial products for each bit of b and
// reduces the rows to carry-save form, which is registered. The second stage
// is the carry-propagate add, and its register belongs to the caller, which
// folds its rounding and saturation into that stage. Only product bits
// OUT_LSB to OUT_LSB + OUT_W - 1 are delivered. The bits below OUT_LSB are
// added in the first stage and only their carry is kept. ROUND is added to
// the product.

module hdc_mul #(
  parameter int A_W      = 16,
  parameter bit A_SIGNED = 1,
  parameter int B_W      = 12,
  parameter int ROUND    = 0,
  parameter int OUT_LSB  = 0,
  parameter int OUT_W    = A_W + B_W - OUT_LSB
) (
  input  logic                     clk,
  input  logic [A_W-1:0]           a,
  input  logic signed [B_W-1:0]    b,
  output logic [OUT_W-1:0]         product
);

  localparam int TOP_W = OUT_LSB + OUT_W;
  localparam int ROWS  = B_W + 1;

  // ---- Partial products ----
  // Baugh-Wooley form: the terms of negative weight are complemented and the
  // bias row restores them, so every row is added without sign extension.
  localparam logic [TOP_W-1:0] SIGNED_BIAS   = (TOP_W'(1) << (A_W - 1))
                                             + (TOP_W'(1) << (B_W - 1))
                                             + (TOP_W'(1) << (A_W + B_W - 1));
  localparam logic [TOP_W-1:0] UNSIGNED_BIAS = (TOP_W'(1) << (B_W - 1))
                                             - (TOP_W'(1) << (A_W + B_W - 1));
  localparam logic [TOP_W-1:0] BIAS          = (A_SIGNED ? SIGNED_BIAS : UNSIGNED_BIAS)
                                             + TOP_W'(ROUND);

  logic [ROWS*TOP_W-1:0] rows;

  for (genvar j = 0; j < B_W; j++) begin : g_row
    logic [A_W-1:0] terms;
    logic [A_W-1:0] row;

    assign terms = a & {A_W{b[j]}};

    if (j < B_W - 1 && A_SIGNED) begin : g_top_negative
      assign row = {~terms[A_W-1], terms[A_W-2:0]};
    end else if (j < B_W - 1) begin : g_positive
      assign row = terms;
    end else if (A_SIGNED) begin : g_sign_row
      assign row = {terms[A_W-1], ~terms[A_W-2:0]};
    end else begin : g_sign_row_unsigned
      assign row = ~terms;
    end

    assign rows[j*TOP_W +: TOP_W] = TOP_W'(row) << j;
  end

  assign rows[B_W*TOP_W +: TOP_W] = BIAS;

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
