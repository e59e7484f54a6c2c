// ============================================================================
// hdc_filter_lane.sv : Coefficient products, sum and correction, one lane
// ============================================================================

module hdc_filter_lane
  import hdc_pkg::*;
(
  input  logic                        clk_base,
  input  logic                        clk_pipe,
  input  logic                        clk_coef,
  input  logic [NB*COEF_W-1:0]        coef,
  input  logic [SAMPLE_W-1:0]         x,
  input  logic [NB*BASIS_F_W-1:0]     basis10,
  input  logic                        valid,
  input  logic                        corr_en,
  output logic [COR_W-1:0]            cor
);

  localparam int PRODUCT_W = COEF_W + BASIS_F_W;
  localparam int GROUPS    = NB / 4;
  localparam int GROUP_W   = PRODUCT_W + 2;
  localparam int TOTAL_W   = PRODUCT_W + 4;

  // Coefficients carry 2^-11 and basis values 2^-9, so the sum is rounded by
  // nine bits to the sample's 2^-11.
  localparam int SHIFT     = 9;
  localparam int DIFF_W    = TOTAL_W - SHIFT;
  localparam int COR_MAX   = (1 << (COR_W - 1)) - 1;
  localparam int COR_MIN   = -(1 << (COR_W - 1));

  // ---- Coefficient replica beside the multipliers ----
  // Synthesis would merge the two lanes' replicas, which have the same input.
  // Each must stay beside its own multipliers, so the register is kept.
  logic [NB*COEF_W-1:0] replica;

  (* keep *)
  always_ff @(posedge clk_coef) begin
    replica <= coef;
  end

  // ---- Sample delay to edge 10 ----
  logic [SAMPLE_W-1:0] x_1;
  logic [SAMPLE_W-1:0] x_delay [2:10];

  always_ff @(posedge clk_base) begin
    x_1 <= x;
  end

  always_ff @(posedge clk_pipe) begin
    x_delay[2] <= x_1;
    for (int edge_index = 3; edge_index <= 10; edge_index++) begin
      x_delay[edge_index] <= x_delay[edge_index-1];
    end
  end

  // ---- Edge 7: partial products in carry-save form ----
  // The Baugh-Wooley rows are added without their correction constant. They
  // then sum to the product plus OFFSET, which is never negative and stays
  // below 2^PRODUCT_W, so the carry-save pair drops no carry and can be
  // widened with zeros. The correction for all products is added at edge 9.
  localparam int OFFSET = (1 << (PRODUCT_W - 1)) - (1 << (COEF_W - 1)) - (1 << (BASIS_F_W - 1));

  logic [PRODUCT_W-1:0] product_sum   [NB];
  logic [PRODUCT_W-1:0] product_carry [NB];

  for (genvar i = 0; i < NB; i++) begin : g_product
    logic [COEF_W-1:0]              coefficient;
    logic [BASIS_F_W-1:0]           basis;
    logic [BASIS_F_W*PRODUCT_W-1:0] rows;
    logic [PRODUCT_W-1:0]           sum;
    logic [PRODUCT_W-1:0]           carry;

    assign coefficient = replica[i*COEF_W +: COEF_W];
    assign basis       = basis10[i*BASIS_F_W +: BASIS_F_W];

    for (genvar j = 0; j < BASIS_F_W; j++) begin : g_row
      logic [COEF_W-1:0] terms;
      logic [COEF_W-1:0] row;

      assign terms = coefficient & {COEF_W{basis[j]}};

      if (j < BASIS_F_W - 1) begin : g_top_negative
        assign row = {~terms[COEF_W-1], terms[COEF_W-2:0]};
      end else begin : g_sign_row
        assign row = {terms[COEF_W-1], ~terms[COEF_W-2:0]};
      end

      assign rows[j*PRODUCT_W +: PRODUCT_W] = PRODUCT_W'(row) << j;
    end

    hdc_csa_tree #(
      .ROWS  (BASIS_F_W),
      .W     (PRODUCT_W)
    ) u_tree (
      .rows  (rows),
      .sum   (sum),
      .carry (carry)
    );

    always_ff @(posedge clk_pipe) begin
      product_sum[i]   <= sum;
      product_carry[i] <= carry;
    end
  end

  // ---- Edge 8: groups of four products in carry-save form ----
  logic [GROUP_W-1:0] group_sum   [GROUPS];
  logic [GROUP_W-1:0] group_carry [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [8*GROUP_W-1:0] rows;
    logic [GROUP_W-1:0]   sum;
    logic [GROUP_W-1:0]   carry;

    for (genvar k = 0; k < 4; k++) begin : g_row
      assign rows[(2*k)*GROUP_W +: GROUP_W]   = GROUP_W'(product_sum[4*g+k]);
      assign rows[(2*k+1)*GROUP_W +: GROUP_W] = GROUP_W'(product_carry[4*g+k]);
    end

    hdc_csa_tree #(
      .ROWS  (8),
      .W     (GROUP_W)
    ) u_tree (
      .rows  (rows),
      .sum   (sum),
      .carry (carry)
    );

    always_ff @(posedge clk_pipe) begin
      group_sum[g]   <= sum;
      group_carry[g] <= carry;
    end
  end

  // ---- Edge 9: difference in carry-save form ----
  // The sample enters as a row at the weight of the shift and the group rows
  // enter inverted, which gives 2^SHIFT x - s + 2^(SHIFT-1) - 1 once the
  // constant row adds the inversion ones, the product offsets and the rounding
  // term. Its bits from SHIFT up are x - rnd(s, SHIFT). The sum wraps at
  // TOTAL_W bits, which hold every difference.
  localparam int                 DIFFERENCE_ROWS = 2 * GROUPS + 2;
  localparam logic [TOTAL_W-1:0] CONSTANT        = TOTAL_W'(2 * GROUPS)
                                                 + TOTAL_W'(NB * OFFSET)
                                                 + TOTAL_W'((1 << (SHIFT - 1)) - 1);

  logic [DIFFERENCE_ROWS*TOTAL_W-1:0] difference_rows;
  logic [TOTAL_W-1:0]                 difference_sum_d;
  logic [TOTAL_W-1:0]                 difference_carry_d;
  logic [TOTAL_W-1:0]                 difference_sum;
  logic [TOTAL_W-1:0]                 difference_carry;

  for (genvar g = 0; g < GROUPS; g++) begin : g_difference_row
    assign difference_rows[(2*g)*TOTAL_W +: TOTAL_W]   = ~TOTAL_W'(group_sum[g]);
    assign difference_rows[(2*g+1)*TOTAL_W +: TOTAL_W] = ~TOTAL_W'(group_carry[g]);
  end

  assign difference_rows[(2*GROUPS)*TOTAL_W +: TOTAL_W]   = TOTAL_W'($signed(x_delay[8])) << SHIFT;
  assign difference_rows[(2*GROUPS+1)*TOTAL_W +: TOTAL_W] = CONSTANT;

  hdc_csa_tree #(
    .ROWS  (DIFFERENCE_ROWS),
    .W     (TOTAL_W)
  ) u_difference_tree (
    .rows  (difference_rows),
    .sum   (difference_sum_d),
    .carry (difference_carry_d)
  );

  always_ff @(posedge clk_pipe) begin
    difference_sum   <= difference_sum_d;
    difference_carry <= difference_carry_d;
  end

  // ---- Edge 10: carry-propagate add, lower half ----
  // The carry chain is split across edges 10 and 11 at bit SPLIT. Below the
  // shift only the carry is kept.
  localparam int SPLIT  = 12;
  localparam int HIGH_W = TOTAL_W - SPLIT;

  logic [SPLIT:0]        low_d;
  logic [SPLIT-SHIFT:0]  low_q;
  logic [HIGH_W-1:0]     high_sum;
  logic [HIGH_W-1:0]     high_carry;

  assign low_d = {1'b0, difference_sum[SPLIT-1:0]} + {1'b0, difference_carry[SPLIT-1:0]};

  always_ff @(posedge clk_pipe) begin
    low_q      <= low_d[SPLIT:SHIFT];
    high_sum   <= difference_sum[TOTAL_W-1:SPLIT];
    high_carry <= difference_carry[TOTAL_W-1:SPLIT];
  end

  // ---- Edge 11: upper half, saturation ----
  logic [HIGH_W:0]          high_d;
  logic signed [DIFF_W-1:0] difference;
  logic                     in_range;
  logic [COR_W-1:0]         cor_11;

  assign high_d     = {high_sum, 1'b1} + {high_carry, low_q[SPLIT-SHIFT]};
  assign difference = {high_d[HIGH_W:1], low_q[SPLIT-SHIFT-1:0]};
  assign in_range   = (&difference[DIFF_W-1:COR_W-1]) | ~(|difference[DIFF_W-1:COR_W-1]);

  always_ff @(posedge clk_pipe) begin
    if (!valid) begin
      cor_11 <= '0;
    end else if (!corr_en) begin
      cor_11 <= COR_W'($signed(x_delay[10]));
    end else if (in_range) begin
      cor_11 <= difference[COR_W-1:0];
    end else if (difference[DIFF_W-1]) begin
      cor_11 <= COR_W'(COR_MIN);
    end else begin
      cor_11 <= COR_W'(COR_MAX);
    end
  end

  // ---- Edge 12: output register ----
  always_ff @(posedge clk_pipe) begin
    cor <= cor_11;
  end

endmodule
