// ============================================================================
// hdc_rls_mul.sv : Pipelined 28 x 28 signed multiplier, radix-4 Booth
// ============================================================================

module hdc_rls_mul (
  input  logic        clk,
  input  logic [27:0] a,
  input  logic [27:0] b,
  output logic [55:0] product
);

  localparam int DIGITS = 14;
  localparam int ROWS   = DIGITS + 1;

  // Sum of the constant -2^28 that each row's inverted sign bit leaves,
  // modulo 2^56.
  localparam logic [55:0] SIGN_CORRECTION = 56'hAAAAAAB0000000;

  // --------------------------------------------------------------------------
  // Booth digits and partial products
  // --------------------------------------------------------------------------

  logic [28:0] b_ext;
  logic [28:0] a_one;
  logic [28:0] a_two;
  logic [55:0] rows [ROWS];

  assign b_ext = {b, 1'b0};
  assign a_one = {a[27], a};
  assign a_two = {a, 1'b0};

  always_comb begin
    logic [55:0] correction;
    correction = SIGN_CORRECTION;
    for (int k = 0; k < DIGITS; k++) begin
      logic        neg;
      logic        one;
      logic        two;
      logic [28:0] select;
      logic [28:0] partial;
      neg     = b_ext[2*k+2];
      one     = b_ext[2*k+1] ^ b_ext[2*k];
      two     = (b_ext[2*k+2] & ~b_ext[2*k+1] & ~b_ext[2*k]) | (~b_ext[2*k+2] & b_ext[2*k+1] & b_ext[2*k]);
      select  = ({29{one}} & a_one) | ({29{two}} & a_two);
      partial = select ^ {29{neg}};
      rows[k] = 56'({~partial[28], partial[27:0]}) << (2 * k);
      correction[2*k] = neg;
    end
    rows[DIGITS] = correction;
  end

  // --------------------------------------------------------------------------
  // Carry-save tree, 15 rows to 2
  // --------------------------------------------------------------------------

  function automatic logic [111:0] csa(input logic [55:0] x, input logic [55:0] y, input logic [55:0] z);
    logic [55:0] sum;
    logic [55:0] carry;
    sum   = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  logic [55:0] level1 [10];
  logic [55:0] level2 [7];
  logic [55:0] level3 [5];
  logic [55:0] level4 [4];
  logic [55:0] level5 [3];
  logic [55:0] level6 [2];

  always_comb begin
    for (int g = 0; g < 5; g++) begin
      {level1[2*g+1], level1[2*g]} = csa(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end

    for (int g = 0; g < 3; g++) begin
      {level2[2*g+1], level2[2*g]} = csa(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    level2[6] = level1[9];

    for (int g = 0; g < 2; g++) begin
      {level3[2*g+1], level3[2*g]} = csa(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
    level3[4] = level2[6];

    {level4[1], level4[0]} = csa(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    level4[3] = level3[4];

    {level5[1], level5[0]} = csa(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];

    {level6[1], level6[0]} = csa(level5[0], level5[1], level5[2]);
  end

  // --------------------------------------------------------------------------
  // Pipeline: carry-save pair, then the product
  // --------------------------------------------------------------------------

  logic [55:0] sum_q;
  logic [55:0] carry_q;

  always_ff @(posedge clk) begin
    sum_q   <= level6[0];
    carry_q <= level6[1];
  end

  always_ff @(posedge clk) begin
    product <= sum_q + carry_q;
  end

endmodule
