// ============================================================================
// hdc_filter_lane.sv : Coefficient products, sum and correction, one lane
// ============================================================================

module hdc_filter_lane
  import hdc_pkg::*;
(
  input  logic                        clk_base,
  input  logic                        clk_pipe,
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
  always_ff @(posedge clk_base) begin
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

  // ---- Edges 7 and 8: products ----
  logic signed [PRODUCT_W-1:0] product   [NB];
  logic signed [PRODUCT_W-1:0] product_q [NB];

  for (genvar i = 0; i < NB; i++) begin : g_product
    hdc_mul #(
      .A_W      (COEF_W),
      .A_SIGNED (1),
      .B_W      (BASIS_F_W),
      .ROUND    (0),
      .OUT_LSB  (0),
      .OUT_W    (PRODUCT_W)
    ) u_mul (
      .clk      (clk_pipe),
      .a        (replica[i*COEF_W +: COEF_W]),
      .b        (basis10[i*BASIS_F_W +: BASIS_F_W]),
      .product  (product[i])
    );

    always_ff @(posedge clk_pipe) begin
      product_q[i] <= product[i];
    end
  end

  // ---- Edges 9 and 10: adder tree ----
  // The rounding half of the final shift rides in the first group, so only
  // the bits above the shift are kept at edge 10.
  logic signed [GROUP_W-1:0] group_q [GROUPS];
  logic signed [TOTAL_W-1:0] total_d;
  logic signed [DIFF_W-1:0]  total_q;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam logic signed [GROUP_W-1:0] HALF = (g == 0) ? GROUP_W'(1 << (SHIFT - 1)) : '0;

    always_ff @(posedge clk_pipe) begin
      group_q[g] <= GROUP_W'(product_q[4*g])
                  + GROUP_W'(product_q[4*g+1])
                  + GROUP_W'(product_q[4*g+2])
                  + GROUP_W'(product_q[4*g+3])
                  + HALF;
    end
  end

  always_comb begin
    total_d = '0;
    for (int g = 0; g < GROUPS; g++) begin
      total_d = total_d + TOTAL_W'(group_q[g]);
    end
  end

  always_ff @(posedge clk_pipe) begin
    total_q <= total_d[TOTAL_W-1:SHIFT];
  end

  // ---- Edge 11: subtraction and saturation ----
  logic signed [DIFF_W-1:0] difference;
  logic [COR_W-1:0]         cor_11;

  assign difference = DIFF_W'($signed(x_delay[10])) - total_q;

  always_ff @(posedge clk_pipe) begin
    if (!valid) begin
      cor_11 <= '0;
    end else if (!corr_en) begin
      cor_11 <= COR_W'($signed(x_delay[10]));
    end else if (difference > DIFF_W'(COR_MAX)) begin
      cor_11 <= COR_W'(COR_MAX);
    end else if (difference < DIFF_W'(COR_MIN)) begin
      cor_11 <= COR_W'(COR_MIN);
    end else begin
      cor_11 <= difference[COR_W-1:0];
    end
  end

  // ---- Edge 12: output register ----
  always_ff @(posedge clk_pipe) begin
    cor <= cor_11;
  end

endmodule
