// ============================================================================
// hdc_rls_mac.sv : RLS multiply-accumulate lane with result normaliser
// ============================================================================

// An operation issued in cycle t has its operands registered at the end of
// t. A cycle without an operation adds zero, so the accumulator holds and
// the Newton steps can read it in any cycle until the next operation reaches
// it. The product is ready in t+3, where it is shifted into the addend and
// the preload value is taken. The accumulator changes at the end of t+4,
// the leading sign bits are counted in t+5 and the result leaves in t+6.

module hdc_rls_mac (
  input  logic               clk,

  // Issue
  input  logic               valid,
  input  logic [27:0]        a,
  input  logic [27:0]        b,
  input  logic signed [11:0] shift,
  input  logic               negate,
  input  logic               first,
  input  logic               use_other,

  // Cycle t+3
  input  logic [27:0]        preload,
  input  logic [63:0]        other_acc,

  // Cycle t+6
  input  logic               norm,
  input  logic [5:0]         fixed_shift,
  input  logic signed [11:0] exp_base,

  output logic [63:0]        acc,
  output logic [27:0]        result,
  output logic signed [9:0]  result_exp
);

  localparam int NORM_POINT = 36;

  // --------------------------------------------------------------------------
  // Operand registers and multiplier
  // --------------------------------------------------------------------------

  logic [27:0]        a_q;
  logic [27:0]        b_q;
  logic signed [11:0] shift_q;
  logic               negate_q;
  logic               first_q;
  logic               other_q;
  logic [55:0]        product;

  always_ff @(posedge clk) begin
    a_q      <= a;
    b_q      <= b;
    shift_q  <= shift;
    negate_q <= negate;
    first_q  <= first & valid;
    other_q  <= use_other;
  end

  hdc_rls_mul u_mul (
    .clk     (clk),
    .a       (a_q),
    .b       (b_q),
    .product (product)
  );

  // --------------------------------------------------------------------------
  // Control alongside the multiplier
  // --------------------------------------------------------------------------

  logic       zero_1;
  logic       sign_1;
  logic       saturate_1;
  logic [5:0] amount_1;
  logic       negate_1;
  logic       first_1;
  logic       other_1;

  logic       zero_2;
  logic       sign_2;
  logic       saturate_2;
  logic [5:0] amount_2;
  logic       negate_2;
  logic       first_2;
  logic       other_2;

  always_ff @(posedge clk) begin
    zero_1     <= (a_q == '0) | (b_q == '0);
    sign_1     <= a_q[27] ^ b_q[27];
    saturate_1 <= shift_q < 0;
    amount_1   <= (shift_q > 12'sd63) ? 6'd63 : shift_q[5:0];
    negate_1   <= negate_q;
    first_1    <= first_q;
    other_1    <= other_q;
  end

  always_ff @(posedge clk) begin
    zero_2     <= zero_1;
    sign_2     <= sign_1;
    saturate_2 <= saturate_1;
    amount_2   <= amount_1;
    negate_2   <= negate_1;
    first_2    <= first_1;
    other_2    <= other_1;
  end

  // --------------------------------------------------------------------------
  // Product alignment
  // --------------------------------------------------------------------------

  // A negative shift means the product overflows the accumulator's scale, so
  // it enters as +-2^62 and the result saturates.
  logic signed [63:0] product_ext;
  logic signed [63:0] term;
  logic [63:0]        addend;

  assign product_ext = 64'(signed'(product));

  always_comb begin
    if (zero_2) begin
      term = '0;
    end else if (saturate_2) begin
      term = sign_2 ? -64'sh4000_0000_0000_0000 : 64'sh4000_0000_0000_0000;
    end else begin
      term = product_ext >>> amount_2;
    end
  end

  assign addend = negate_2 ? ~term : term;

  logic [63:0] addend_q;
  logic        carry_q;
  logic [27:0] preload_q;
  logic        first_3;

  always_ff @(posedge clk) begin
    addend_q  <= other_2 ? other_acc : addend;
    carry_q   <= negate_2 & ~other_2;
    preload_q <= preload;
    first_3   <= first_2;
  end

  // --------------------------------------------------------------------------
  // Accumulator
  // --------------------------------------------------------------------------

  // The carry of a negated term enters through the low bit of one 65-bit
  // adder, so the loop holds a single adder behind the preload multiplexer.
  logic [63:0] preload_ext;
  logic [63:0] base;
  logic [64:0] total;

  assign preload_ext = 64'(signed'(preload_q)) << 24;
  assign base        = first_3 ? preload_ext : acc;
  assign total       = {base, 1'b1} + {addend_q, carry_q};

  always_ff @(posedge clk) begin
    acc <= total[64:1];
  end

  // --------------------------------------------------------------------------
  // Leading sign bit count
  // --------------------------------------------------------------------------

  // Bits of acc[62:0] that differ from the sign are marked, then a tree of
  // pairs finds the first mark from the top. An all-sign word counts 63.
  logic [63:0] marks;
  logic [5:0]  count;

  assign marks = {acc[62:0] ^ {63{acc[63]}}, 1'b1};

  always_comb begin
    logic [31:0] valid1;
    logic [31:0] count1;
    logic [15:0] valid2;
    logic [31:0] count2;
    logic [7:0]  valid3;
    logic [23:0] count3;
    logic [3:0]  valid4;
    logic [15:0] count4;
    logic [1:0]  valid5;
    logic [9:0]  count5;

    for (int n = 0; n < 32; n++) begin
      valid1[n] = marks[2*n+1] | marks[2*n];
      count1[n] = ~marks[2*n+1];
    end

    for (int n = 0; n < 16; n++) begin
      valid2[n]       = valid1[2*n+1] | valid1[2*n];
      count2[2*n +: 2] = valid1[2*n+1] ? {1'b0, count1[2*n+1]} : {1'b1, count1[2*n]};
    end

    for (int n = 0; n < 8; n++) begin
      valid3[n]       = valid2[2*n+1] | valid2[2*n];
      count3[3*n +: 3] = valid2[2*n+1] ? {1'b0, count2[4*n+2 +: 2]} : {1'b1, count2[4*n +: 2]};
    end

    for (int n = 0; n < 4; n++) begin
      valid4[n]       = valid3[2*n+1] | valid3[2*n];
      count4[4*n +: 4] = valid3[2*n+1] ? {1'b0, count3[6*n+3 +: 3]} : {1'b1, count3[6*n +: 3]};
    end

    for (int n = 0; n < 2; n++) begin
      valid5[n]       = valid4[2*n+1] | valid4[2*n];
      count5[5*n +: 5] = valid4[2*n+1] ? {1'b0, count4[8*n+4 +: 4]} : {1'b1, count4[8*n +: 4]};
    end

    count = valid5[1] ? {1'b0, count5[9:5]} : {1'b1, count5[4:0]};
  end

  logic [63:0] acc_5;
  logic [5:0]  count_5;

  always_ff @(posedge clk) begin
    acc_5   <= acc;
    count_5 <= count;
  end

  // --------------------------------------------------------------------------
  // Result: shift, round half up, saturate
  // --------------------------------------------------------------------------

  logic [5:0]         amount;
  logic [63:0]        shifted;
  logic signed [29:0] rounded;
  logic               overflow;
  logic signed [12:0] exponent;

  assign amount   = norm ? count_5 : fixed_shift;
  assign shifted  = acc_5 << amount;
  assign rounded  = (30'(signed'(shifted[63:35])) + 30'sd1) >>> 1;
  assign overflow = ~norm & (count_5 < fixed_shift);

  always_comb begin
    if (overflow) begin
      result = acc_5[63] ? 28'h8000000 : 28'h7FFFFFF;
    end else if (rounded > 30'sh7FFFFFF) begin
      result = 28'h7FFFFFF;
    end else begin
      result = rounded[27:0];
    end
  end

  assign exponent = 13'(exp_base) + 13'(NORM_POINT) - 13'(count_5);

  always_comb begin
    if (exponent < -13'sd512) begin
      result_exp = -10'sd512;
    end else if (exponent > 13'sd511) begin
      result_exp = 10'sd511;
    end else begin
      result_exp = exponent[9:0];
    end
  end

endmodule
