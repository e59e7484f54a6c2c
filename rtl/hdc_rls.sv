// ============================================================================
// hdc_rls.sv : Block RLS engine with covariance macros
// ============================================================================

module hdc_rls
  import hdc_pkg::*;
(
  input  logic                    clk,
  input  logic                    clk_base,
  input  logic                    rst,
  input  logic                    peer_rst,

  // Control from the register link
  input  logic                    adapt_en,
  input  logic [LAMBDA_W-1:0]     lambda,
  input  logic                    init,
  input  logic                    coef_we,
  input  logic [3:0]              coef_index,
  input  logic [COEF_W-1:0]       coef_wdata,

  // Capture buffer
  input  logic                    block_ready,
  output logic                    rd_en,
  output logic [ROW_ADDR_W-1:0]   rd_addr,
  input  logic [ROW_W-1:0]        rd_data,
  output logic                    release_block,

  // Coefficients to dp_clk
  output logic [NB*COEF_W-1:0]    shadow,
  output logic                    coef_req,
  input  logic                    coef_ack,

  // Status and clock request
  output logic [31:0]             status,
  output logic [31:0]             row_cycles,
  output logic                    rls_req,
  input  logic                    shift_en
);

  // --------------------------------------------------------------------------
  // Formats and start values
  // --------------------------------------------------------------------------

  localparam int                 PHI_W       = BASIS_W;
  localparam int                 FRAC_W      = 17;
  localparam int                 HALF        = NB / 2;
  localparam logic [27:0]        Q_START     = 28'h2000000;
  localparam logic signed [9:0]  E_START     = -10'sd40;
  localparam logic [27:0]        L_START     = 28'h4000000;
  localparam logic [PHI_W-1:0]   EPSILON     = 14'd128;
  localparam logic [27:0]        UNITY       = 28'h0010000;
  localparam logic [27:0]        L_OPERAND   = 28'h4000000;
  localparam logic [27:0]        RECIP_ONE   = 28'h0100000;
  localparam logic signed [11:0] SHIFT_RECIP = 12'sd8;
  localparam logic signed [11:0] SHIFT_ERROR = 12'sd17;
  localparam logic signed [11:0] SHIFT_DW    = -12'sd51;
  localparam logic signed [11:0] SHIFT_Q     = -12'sd24;
  localparam logic signed [11:0] EXP_ERROR   = -12'sd24;
  localparam logic signed [11:0] EXP_HOLD    = -12'sd24;
  localparam logic [5:0]         FIX_LAMBDA  = 6'd20;
  localparam logic [5:0]         FIX_DW      = 6'd12;

  // Operation kinds of the static row schedule
  localparam logic [3:0] K_NOP   = 4'd0;
  localparam logic [3:0] K_LPROD = 4'd1;
  localparam logic [3:0] K_VDOT  = 4'd2;
  localparam logic [3:0] K_SDOTL = 4'd3;
  localparam logic [3:0] K_SDOT  = 4'd4;
  localparam logic [3:0] K_COMB  = 4'd5;
  localparam logic [3:0] K_EDOT  = 4'd6;
  localparam logic [3:0] K_R1    = 4'd7;
  localparam logic [3:0] K_R2    = 4'd8;
  localparam logic [3:0] K_R2S   = 4'd9;
  localparam logic [3:0] K_R3    = 4'd10;
  localparam logic [3:0] K_KPROD = 4'd11;
  localparam logic [3:0] K_DW    = 4'd12;
  localparam logic [3:0] K_Q11   = 4'd13;
  localparam logic [3:0] K_Q12   = 4'd14;
  localparam logic [3:0] K_Q22   = 4'd15;

  typedef struct packed {
    logic [3:0] kind;
    logic [5:0] index;
    logic       last;
  } op_t;

  function automatic logic signed [9:0] clamp_exp(input logic signed [12:0] value);
    if (value < -13'sd512) begin
      return -10'sd512;
    end else if (value > 13'sd511) begin
      return 10'sd511;
    end
    return value[9:0];
  endfunction

  function automatic logic signed [11:0] max12(input logic signed [11:0] x, input logic signed [11:0] y);
    return (x > y) ? x : y;
  endfunction

  function automatic logic [5:0] upper_address(input logic [4:0] n);
    case (n)
      5'd0    : upper_address = 6'd1;
      5'd1    : upper_address = 6'd2;
      5'd2    : upper_address = 6'd3;
      5'd3    : upper_address = 6'd4;
      5'd4    : upper_address = 6'd5;
      5'd5    : upper_address = 6'd6;
      5'd6    : upper_address = 6'd7;
      5'd7    : upper_address = 6'd10;
      5'd8    : upper_address = 6'd11;
      5'd9    : upper_address = 6'd12;
      5'd10   : upper_address = 6'd13;
      5'd11   : upper_address = 6'd14;
      5'd12   : upper_address = 6'd15;
      5'd13   : upper_address = 6'd19;
      5'd14   : upper_address = 6'd20;
      5'd15   : upper_address = 6'd21;
      5'd16   : upper_address = 6'd22;
      5'd17   : upper_address = 6'd23;
      5'd18   : upper_address = 6'd28;
      5'd19   : upper_address = 6'd29;
      5'd20   : upper_address = 6'd30;
      5'd21   : upper_address = 6'd31;
      5'd22   : upper_address = 6'd37;
      5'd23   : upper_address = 6'd38;
      5'd24   : upper_address = 6'd39;
      5'd25   : upper_address = 6'd46;
      5'd26   : upper_address = 6'd47;
      default : upper_address = 6'd55;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Handshakes on the always-on clock
  // --------------------------------------------------------------------------

  logic               send;
  logic               outstanding;
  logic               init_pending;
  logic               init_taken;
  logic               coef_pending;
  logic               coef_taken;
  logic [3:0]         pending_index;
  logic [COEF_W-1:0]  pending_data;
  logic               resync_pending;
  logic               resync_taken;
  logic               busy;
  logic               load_busy;

  hdc_rls_coef u_coef (
    .clk            (clk_base),
    .rst            (rst),
    .peer_rst       (peer_rst),
    .coef_req       (coef_req),
    .coef_ack       (coef_ack),
    .send           (send),
    .outstanding    (outstanding),
    .init           (init),
    .coef_we        (coef_we),
    .coef_index     (coef_index),
    .coef_wdata     (coef_wdata),
    .init_pending   (init_pending),
    .init_taken     (init_taken),
    .coef_pending   (coef_pending),
    .pending_index  (pending_index),
    .pending_data   (pending_data),
    .coef_taken     (coef_taken),
    .resync_pending (resync_pending),
    .resync_taken   (resync_taken),
    .block_ready    (block_ready),
    .engine_busy    (busy),
    .rls_req        (rls_req)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic                  row_active;
  logic [7:0]            cycle;
  logic                  row_regularise;
  logic                  row_end;
  logic                  load_row;
  logic                  load_regularise;
  logic [3:0]            load_index;
  logic                  init_apply;
  logic                  coef_apply;
  logic                  block_start;
  logic                  rebase;
  logic [3:0]            rebase_index;
  logic [15:0]           blocks_done;

  hdc_rls_seq u_seq (
    .clk             (clk),
    .rst             (rst),
    .peer_rst        (peer_rst),
    .adapt_en        (adapt_en),
    .block_ready     (block_ready),
    .outstanding     (outstanding),
    .init_pending    (init_pending),
    .coef_pending    (coef_pending),
    .resync_pending  (resync_pending),
    .init_taken      (init_taken),
    .coef_taken      (coef_taken),
    .resync_taken    (resync_taken),
    .send            (send),
    .release_block   (release_block),
    .busy            (busy),
    .load_busy       (load_busy),
    .row_active      (row_active),
    .cycle           (cycle),
    .row_regularise  (row_regularise),
    .row_end         (row_end),
    .fetch           (rd_en),
    .fetch_addr      (rd_addr),
    .load_row        (load_row),
    .load_regularise (load_regularise),
    .load_index      (load_index),
    .init_apply      (init_apply),
    .coef_apply      (coef_apply),
    .block_start     (block_start),
    .rebase          (rebase),
    .rebase_index    (rebase_index),
    .blocks_done     (blocks_done),
    .row_cycles      (row_cycles)
  );

  assign status = {blocks_done, 13'd0, outstanding | coef_pending | load_busy, block_ready, busy};

  // --------------------------------------------------------------------------
  // Row data
  // --------------------------------------------------------------------------

  logic [PHI_W-1:0]   phi [NB];
  logic [ERROR_W-1:0] d;

  always_ff @(posedge clk) begin
    if (load_row) begin
      for (int i = 0; i < NB; i++) begin
        if (load_regularise) begin
          phi[i] <= (4'(i) == load_index) ? EPSILON : '0;
        end else begin
          phi[i] <= rd_data[CAP_WORD_W*(i/4) + PHI_W*(i%4) +: PHI_W];
        end
      end
      for (int j = 0; j < CAP_RAMS; j++) begin
        d[4*j +: 4] <= load_regularise ? 4'd0 : rd_data[CAP_WORD_W*j + 56 +: 4];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Engine state: lambda^n and partition exponents
  // --------------------------------------------------------------------------

  // Partition order in the arrays: 0 = Q11, 1 = Q12, 2 = Q22.
  logic [27:0]        l_mant;
  logic [27:0]        l_next;
  logic               q_start;
  logic               bank;
  logic signed [9:0]  exp_read [3];
  logic signed [5:0]  norm_shift [3];
  logic [26:0]        magnitude [3];

  logic signed [9:0]  exp_write [3];
  logic signed [11:0] target_a;
  logic signed [11:0] target_b;
  logic signed [11:0] target_s;
  logic signed [11:0] shift_a11;
  logic signed [11:0] shift_a12;
  logic signed [11:0] shift_b12;
  logic signed [11:0] shift_b22;
  logic [5:0]         fix_q [3];
  logic               hold_forgetting;

  // Write exponents and row constants, taken in cycle 0 of each row. A row
  // that starts with a partition exponent at EXP_HOLD or above runs without
  // forgetting, so P cannot wind up where the rows carry no information.
  logic signed [9:0]  exp_write_next [3];
  logic signed [11:0] max_a;
  logic signed [11:0] max_b;
  logic signed [11:0] max_all;

  always_comb begin
    logic signed [10:0] pair;
    exp_write_next[0] = clamp_exp(13'(exp_read[0]) - 13'(norm_shift[0]));
    exp_write_next[2] = clamp_exp(13'(exp_read[2]) - 13'(norm_shift[2]));
    pair              = (11'(exp_write_next[0]) + 11'(exp_write_next[2]) + 11'sd1) >>> 1;
    exp_write_next[1] = clamp_exp(13'(exp_read[1]) - 13'(norm_shift[1]));
    if (pair > 11'(exp_write_next[1])) begin
      exp_write_next[1] = 10'(pair);
    end
  end

  assign max_a   = max12(12'(exp_read[0]), 12'(exp_read[1]));
  assign max_b   = max12(12'(exp_read[1]), 12'(exp_read[2]));
  assign max_all = max12(max_a, max_b);

  always_ff @(posedge clk) begin
    if (row_active && cycle == 8'd0) begin
      exp_write <= exp_write_next;
      target_a  <= max_a - 12'sd14;
      target_b  <= max_b - 12'sd14;
      target_s  <= max12(max_all + 12'sd3, -12'sd53);
      hold_forgetting <= (max_all >= EXP_HOLD);
      shift_a11 <= max_a - 12'(exp_read[0]);
      shift_a12 <= max_a - 12'(exp_read[1]);
      shift_b12 <= max_b - 12'(exp_read[1]);
      shift_b22 <= max_b - 12'(exp_read[2]);
      for (int p = 0; p < 3; p++) begin
        logic signed [11:0] fix;
        fix = 12'sd12 - (12'(exp_write_next[p]) - 12'(exp_read[p]));
        if (fix < 0) begin
          fix_q[p] <= 6'd0;
        end else if (fix > 12'sd63) begin
          fix_q[p] <= 6'd63;
        end else begin
          fix_q[p] <= fix[5:0];
        end
      end
    end
  end

  // Leading zeros of the OR of each partition's written magnitudes
  function automatic logic [4:0] leading_zeros27(input logic [26:0] value);
    leading_zeros27 = 5'd27;
    for (int n = 0; n < 27; n++) begin
      if (value[n]) begin
        leading_zeros27 = 5'(26 - n);
      end
    end
  endfunction

  logic row_shift;

  assign row_shift = ~l_next[26];

  always_ff @(posedge clk) begin
    if (rst || init_apply) begin
      l_mant  <= L_START;
      q_start <= 1'b1;
      for (int p = 0; p < 3; p++) begin
        exp_read[p]   <= E_START;
        norm_shift[p] <= '0;
      end
    end else if (row_end) begin
      l_mant  <= row_shift ? {l_next[26:0], 1'b0} : l_next;
      q_start <= 1'b0;
      for (int p = 0; p < 3; p++) begin
        exp_read[p]   <= clamp_exp(13'(exp_write[p]) + 13'(row_shift));
        norm_shift[p] <= 6'(leading_zeros27(magnitude[p])) - 6'sd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank <= 1'b0;
    end else if (row_end) begin
      bank <= ~bank;
    end
  end

  // --------------------------------------------------------------------------
  // Vector registers
  // --------------------------------------------------------------------------

  logic [27:0]        v_mant [NB];
  logic signed [9:0]  v_exp [NB];
  logic [27:0]        k_mant [NB];
  logic signed [9:0]  k_exp [NB];
  logic [27:0]        dw [NB];
  logic [COEF_W-1:0]  coef [NB];
  logic [NB-1:0]      frozen;
  logic [27:0]        e_mant;
  logic signed [9:0]  e_exp;
  logic [27:0]        x_mant;
  logic signed [9:0]  x_exp;
  logic [27:0]        r_mant;
  logic signed [9:0]  r_exp;
  logic [27:0]        y0_q;
  logic [27:0]        y1_q;

  // --------------------------------------------------------------------------
  // Covariance read data
  // --------------------------------------------------------------------------

  logic [27:0] q_rd [3];
  logic [27:0] ram_rdata [2][3];
  logic [27:0] rdata_q [2][3];
  logic [1:0]  diag_delay [3];

  always_ff @(posedge clk) begin
    rdata_q <= ram_rdata;
  end

  // Until the first update after reset or INIT, Q reads as its start value.
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      if (q_start) begin
        q_rd[p] = (p != 1 && diag_delay[p][1]) ? Q_START : '0;
      end else begin
        q_rd[p] = rdata_q[bank][p];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row schedule, lane A
  // --------------------------------------------------------------------------

  op_t        op_a;
  logic       first_a;
  logic       sub_a;
  logic [3:0] phi_index_a;
  op_t        next_op_a;
  logic       next_first_a;
  logic       next_sub_a;
  logic [3:0] next_phi_a;

  always_comb begin
    logic [7:0] slot;
    logic [7:0] u;
    logic [5:0] w;
    next_op_a    = '0;
    next_first_a = 1'b1;
    next_sub_a   = 1'b0;
    next_phi_a   = '0;
    slot         = cycle + 8'd1;
    u            = '0;
    w            = '0;
    if (row_active) begin
      if (slot == 8'd1) begin
        next_op_a.kind = K_LPROD;
      end else if (slot >= 8'd2 && slot <= 8'd129) begin
        u               = slot - 8'd2;
        next_op_a.kind  = K_VDOT;
        next_op_a.index = {3'd0, u[6:4]};
        next_op_a.last  = (u[3:0] == 4'hF);
        next_first_a    = (u[3:0] == 4'h0);
        next_sub_a      = u[3];
        next_phi_a      = u[3:0];
      end else if (slot == 8'd130) begin
        next_op_a.kind = K_SDOTL;
      end else if (slot >= 8'd131 && slot <= 8'd138) begin
        u               = slot - 8'd131;
        next_op_a.kind  = K_SDOT;
        next_op_a.index = {3'd0, u[2:0]};
        next_op_a.last  = (slot == 8'd138);
        next_first_a    = 1'b0;
        next_phi_a      = {1'b0, u[2:0]};
      end else if (slot == 8'd139) begin
        next_op_a.kind = K_COMB;
        next_op_a.last = 1'b1;
        next_first_a   = 1'b0;
      end else if (slot == 8'd146) begin
        next_op_a.kind = K_R1;
      end else if (slot == 8'd151) begin
        next_op_a.kind = K_R2;
      end else if (slot == 8'd152) begin
        next_op_a.kind = K_R2S;
      end else if (slot == 8'd157) begin
        next_op_a.kind = K_R3;
      end else if (slot >= 8'd163 && slot <= 8'd170) begin
        u               = slot - 8'd163;
        next_op_a.kind  = K_KPROD;
        next_op_a.index = {3'd0, u[2:0]};
      end else if (slot >= 8'd171 && slot <= 8'd246) begin
        u = slot - 8'd171;
        if (u < 8'd4) begin
          next_op_a.kind  = K_Q11;
          next_op_a.index = {u[2:0], u[2:0]};
        end else if (u < 8'd60) begin
          w = 6'(u - 8'd4);
          if (!w[0]) begin
            next_op_a.kind  = K_Q11;
            next_op_a.index = upper_address(w[5:1]);
          end else begin
            next_op_a.kind  = K_Q12;
            next_op_a.index = {1'b0, w[5:1]};
          end
        end else if (u < 8'd68) begin
          w = 6'(u - 8'd60);
          if (!w[0]) begin
            next_op_a.kind  = K_Q11;
            next_op_a.index = {1'b1, w[2:1], 1'b1, w[2:1]};
          end else begin
            next_op_a.kind  = K_Q12;
            next_op_a.index = {4'b0111, w[2:1]};
          end
        end else if (!row_regularise) begin
          w               = 6'(u - 8'd68);
          next_op_a.kind  = K_DW;
          next_op_a.index = {3'd0, w[2:0]};
        end
      end
    end
  end
  always_ff @(posedge clk) begin
    if (rst) begin
      op_a <= '0;
    end else begin
      op_a <= next_op_a;
    end
    first_a     <= next_first_a;
    sub_a       <= next_sub_a;
    phi_index_a <= next_phi_a;
  end


  // --------------------------------------------------------------------------
  // Row schedule, lane B
  // --------------------------------------------------------------------------

  op_t        op_b;
  logic       first_b;
  logic       sub_b;
  logic [3:0] phi_index_b;
  op_t        next_op_b;
  logic       next_first_b;
  logic       next_sub_b;
  logic [3:0] next_phi_b;

  always_comb begin
    logic [7:0] slot;
    logic [7:0] u;
    logic [5:0] w;
    next_op_b    = '0;
    next_first_b = 1'b1;
    next_sub_b   = 1'b0;
    next_phi_b   = '0;
    slot         = cycle + 8'd1;
    u            = '0;
    w            = '0;
    if (row_active) begin
      if (slot >= 8'd2 && slot <= 8'd129) begin
        u               = slot - 8'd2;
        next_op_b.kind  = K_VDOT;
        next_op_b.index = {3'd1, u[6:4]};
        next_op_b.last  = (u[3:0] == 4'hF);
        next_first_b    = (u[3:0] == 4'h0);
        next_sub_b      = u[3];
        next_phi_b      = u[3:0];
      end else if (slot >= 8'd130 && slot <= 8'd137) begin
        u               = slot - 8'd130;
        next_op_b.kind  = K_SDOT;
        next_op_b.index = {3'd1, u[2:0]};
        next_op_b.last  = (slot == 8'd137);
        next_first_b    = (slot == 8'd130);
        next_phi_b      = {1'b1, u[2:0]};
      end else if (slot >= 8'd138 && slot <= 8'd153 && !row_regularise) begin
        u               = slot - 8'd138;
        next_op_b.kind  = K_EDOT;
        next_op_b.index = {2'd0, u[3:0]};
        next_op_b.last  = (slot == 8'd153);
        next_first_b    = (slot == 8'd138);
        next_phi_b      = u[3:0];
      end else if (slot >= 8'd163 && slot <= 8'd170) begin
        u               = slot - 8'd163;
        next_op_b.kind  = K_KPROD;
        next_op_b.index = {3'd1, u[2:0]};
      end else if (slot >= 8'd171 && slot <= 8'd246) begin
        u = slot - 8'd171;
        if (u < 8'd4) begin
          next_op_b.kind  = K_Q22;
          next_op_b.index = {u[2:0], u[2:0]};
        end else if (u < 8'd60) begin
          w = 6'(u - 8'd4);
          if (!w[0]) begin
            next_op_b.kind  = K_Q12;
            next_op_b.index = {1'b1, w[5:1]};
          end else begin
            next_op_b.kind  = K_Q22;
            next_op_b.index = upper_address(w[5:1]);
          end
        end else if (u < 8'd68) begin
          w = 6'(u - 8'd60);
          if (!w[0]) begin
            next_op_b.kind  = K_Q12;
            next_op_b.index = {4'b1111, w[2:1]};
          end else begin
            next_op_b.kind  = K_Q22;
            next_op_b.index = {1'b1, w[2:1], 1'b1, w[2:1]};
          end
        end else if (!row_regularise) begin
          w               = 6'(u - 8'd68);
          next_op_b.kind  = K_DW;
          next_op_b.index = {3'd1, w[2:0]};
        end
      end
    end
  end
  always_ff @(posedge clk) begin
    if (rst) begin
      op_b <= '0;
    end else begin
      op_b <= next_op_b;
    end
    first_b     <= next_first_b;
    sub_b       <= next_sub_b;
    phi_index_b <= next_phi_b;
  end


  // --------------------------------------------------------------------------
  // Operation pipeline
  // --------------------------------------------------------------------------

  op_t stage_a [1:8];
  op_t stage_b [1:8];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 1; s <= 8; s++) begin
        stage_a[s] <= '0;
        stage_b[s] <= '0;
      end
    end else begin
      stage_a[1] <= op_a;
      stage_b[1] <= op_b;
      for (int s = 2; s <= 8; s++) begin
        stage_a[s] <= stage_a[s-1];
        stage_b[s] <= stage_b[s-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register file reads at issue
  // --------------------------------------------------------------------------

  logic [3:0]        v_index_a;
  logic [3:0]        v_index_b;
  logic [2:0]        k_index_a;
  logic [2:0]        k_index_b;
  logic [3:0]        dw_index_b;
  logic [27:0]       v_mant_a;
  logic signed [9:0] v_exp_a;
  logic [27:0]       v_mant_b;
  logic signed [9:0] v_exp_b;
  logic [27:0]       k_mant_a;
  logic signed [9:0] k_exp_a;
  logic [27:0]       k_mant_b;
  logic signed [9:0] k_exp_b;
  logic [27:0]       phi_a;
  logic [27:0]       phi_b;
  logic [27:0]       dw_b;

  always_comb begin
    case (op_a.kind)
      K_Q11   : v_index_a = {1'b0, op_a.index[2:0]};
      K_Q12   : v_index_a = {1'b1, op_a.index[2:0]};
      default : v_index_a = op_a.index[3:0];
    endcase
    case (op_b.kind)
      K_Q22   : v_index_b = {1'b1, op_b.index[2:0]};
      K_Q12   : v_index_b = {1'b0, op_b.index[5:3]};
      default : v_index_b = op_b.index[3:0];
    endcase
    k_index_a  = (op_a.kind == K_DW) ? op_a.index[2:0] : op_a.index[5:3];
    case (op_b.kind)
      K_Q22   : k_index_b = op_b.index[5:3];
      K_Q12   : k_index_b = op_b.index[2:0];
      default : k_index_b = op_b.index[2:0];
    endcase
    dw_index_b = rebase ? rebase_index : op_b.index[3:0];
  end

  assign v_mant_a = v_mant[v_index_a];
  assign v_exp_a  = v_exp[v_index_a];
  assign v_mant_b = v_mant[v_index_b];
  assign v_exp_b  = v_exp[v_index_b];
  assign k_mant_a = k_mant[{1'b0, k_index_a}];
  assign k_exp_a  = k_exp[{1'b0, k_index_a}];
  assign k_mant_b = k_mant[{1'b1, k_index_b}];
  assign k_exp_b  = k_exp[{1'b1, k_index_b}];
  assign phi_a    = {phi[phi_index_a], 14'd0};
  assign phi_b    = {phi[phi_index_b], 14'd0};
  assign dw_b     = dw[dw_index_b];

  // --------------------------------------------------------------------------
  // Operands, lane A
  // --------------------------------------------------------------------------

  logic [27:0]        a_a;
  logic [27:0]        b_a;
  logic signed [11:0] shift_a;
  logic signed [9:0]  exp_a_a;
  logic signed [9:0]  exp_b_a;
  logic               negate_a;
  logic [27:0]        y0;
  logic [27:0]        recip_error;
  logic [27:0]        recip_estimate;
  logic [27:0]        r_mant_new;
  logic signed [9:0]  r_exp_new;

  always_comb begin
    a_a      = '0;
    b_a      = '0;
    shift_a  = '0;
    exp_a_a  = '0;
    exp_b_a  = '0;
    negate_a = 1'b0;
    case (op_a.kind)
      K_LPROD: begin
        a_a = l_mant;
        b_a = (row_regularise | hold_forgetting) ? UNITY : 28'(lambda);
      end
      K_VDOT: begin
        a_a     = sub_a ? q_rd[1] : q_rd[0];
        b_a     = phi_a;
        shift_a = sub_a ? shift_a12 : shift_a11;
      end
      K_SDOTL: begin
        a_a     = l_next;
        b_a     = L_OPERAND;
        shift_a = target_s + 12'sd53;
      end
      K_SDOT: begin
        a_a     = v_mant_a;
        b_a     = phi_a;
        shift_a = target_s + 12'sd14;
        exp_b_a = v_exp_a;
      end
      K_R1: begin
        a_a      = x_mant;
        b_a      = y0;
        shift_a  = SHIFT_RECIP;
        negate_a = 1'b1;
      end
      K_R2: begin
        a_a     = y0_q;
        b_a     = recip_error;
        shift_a = SHIFT_RECIP;
      end
      K_R2S: begin
        a_a     = recip_error;
        b_a     = recip_error;
        shift_a = SHIFT_RECIP;
      end
      K_R3: begin
        a_a     = y1_q;
        b_a     = recip_estimate;
        shift_a = SHIFT_RECIP;
      end
      K_KPROD: begin
        a_a = r_mant;
        b_a = v_mant_a;
      end
      K_DW: begin
        a_a     = k_mant_a;
        b_a     = e_mant;
        shift_a = SHIFT_DW;
        exp_a_a = k_exp_a;
        exp_b_a = e_exp;
      end
      K_Q11, K_Q12: begin
        a_a      = k_mant_a;
        b_a      = v_mant_a;
        shift_a  = 12'((op_a.kind == K_Q11) ? exp_read[0] : exp_read[1]) + SHIFT_Q;
        exp_a_a  = k_exp_a;
        exp_b_a  = v_exp_a;
        negate_a = 1'b1;
      end
      default: begin
        a_a = '0;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Operands, lane B
  // --------------------------------------------------------------------------

  logic [27:0]        a_b;
  logic [27:0]        b_b;
  logic signed [11:0] shift_b;
  logic signed [9:0]  exp_a_b;
  logic signed [9:0]  exp_b_b;
  logic               negate_b;

  always_comb begin
    a_b      = '0;
    b_b      = '0;
    shift_b  = '0;
    exp_a_b  = '0;
    exp_b_b  = '0;
    negate_b = 1'b0;
    case (op_b.kind)
      K_VDOT: begin
        a_b     = sub_b ? q_rd[2] : q_rd[1];
        b_b     = phi_b;
        shift_b = sub_b ? shift_b22 : shift_b12;
      end
      K_SDOT: begin
        a_b     = v_mant_b;
        b_b     = phi_b;
        shift_b = target_s + 12'sd14;
        exp_b_b = v_exp_b;
      end
      K_EDOT: begin
        a_b      = dw_b;
        b_b      = phi_b;
        shift_b  = SHIFT_ERROR;
        negate_b = 1'b1;
      end
      K_KPROD: begin
        a_b = r_mant;
        b_b = v_mant_b;
      end
      K_DW: begin
        a_b     = k_mant_b;
        b_b     = e_mant;
        shift_b = SHIFT_DW;
        exp_a_b = k_exp_b;
        exp_b_b = e_exp;
      end
      K_Q12, K_Q22: begin
        a_b      = k_mant_b;
        b_b      = v_mant_b;
        shift_b  = 12'((op_b.kind == K_Q22) ? exp_read[2] : exp_read[1]) + SHIFT_Q;
        exp_a_b  = k_exp_b;
        exp_b_b  = v_exp_b;
        negate_b = 1'b1;
      end
      default: begin
        a_b = '0;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Preload at cycle t+3
  // --------------------------------------------------------------------------

  logic [27:0] preload_a;
  logic [27:0] preload_b;

  always_comb begin
    case (stage_a[3].kind)
      K_R1    : preload_a = RECIP_ONE;
      K_R2    : preload_a = y0_q;
      K_R3    : preload_a = y1_q;
      K_Q11   : preload_a = q_rd[0];
      K_Q12   : preload_a = q_rd[1];
      K_DW    : preload_a = dw[{1'b0, stage_a[3].index[2:0]}];
      default : preload_a = '0;
    endcase
    case (stage_b[3].kind)
      K_EDOT  : preload_b = 28'(signed'(d));
      K_Q12   : preload_b = q_rd[1];
      K_Q22   : preload_b = q_rd[2];
      K_DW    : preload_b = dw[{1'b1, stage_b[3].index[2:0]}];
      default : preload_b = '0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Result format at cycle t+6
  // --------------------------------------------------------------------------

  logic               norm_a;
  logic [5:0]         fix_a;
  logic signed [11:0] base_a;
  logic               norm_b;
  logic [5:0]         fix_b;
  logic signed [11:0] base_b;

  always_comb begin
    norm_a = 1'b0;
    fix_a  = '0;
    base_a = '0;
    case (stage_a[6].kind)
      K_LPROD : fix_a = FIX_LAMBDA;
      K_VDOT  : begin
        norm_a = 1'b1;
        base_a = target_a;
      end
      K_COMB  : begin
        norm_a = 1'b1;
        base_a = target_s;
      end
      K_KPROD : begin
        norm_a = 1'b1;
        base_a = 12'(r_exp) + 12'(v_exp[{1'b0, stage_a[6].index[2:0]}]);
      end
      K_DW    : fix_a = FIX_DW;
      K_Q11   : fix_a = fix_q[0];
      K_Q12   : fix_a = fix_q[1];
      default : fix_a = '0;
    endcase
  end

  always_comb begin
    norm_b = 1'b0;
    fix_b  = '0;
    base_b = '0;
    case (stage_b[6].kind)
      K_VDOT  : begin
        norm_b = 1'b1;
        base_b = target_b;
      end
      K_EDOT  : begin
        norm_b = 1'b1;
        base_b = EXP_ERROR;
      end
      K_KPROD : begin
        norm_b = 1'b1;
        base_b = 12'(r_exp) + 12'(v_exp[{1'b1, stage_b[6].index[2:0]}]);
      end
      K_DW    : fix_b = FIX_DW;
      K_Q12   : fix_b = fix_q[1];
      K_Q22   : fix_b = fix_q[2];
      default : fix_b = '0;
    endcase
  end

  // --------------------------------------------------------------------------
  // MAC lanes and reciprocal unit
  // --------------------------------------------------------------------------

  logic [63:0]       acc_a;
  logic [63:0]       acc_b;
  logic [27:0]       result_a;
  logic signed [9:0] result_exp_a;
  logic [27:0]       result_b;
  logic signed [9:0] result_exp_b;

  hdc_rls_mac u_lane_a (
    .clk         (clk),
    .valid       (op_a.kind != K_NOP),
    .a           (a_a),
    .b           (b_a),
    .shift_base  (shift_a),
    .exp_a       (exp_a_a),
    .exp_b       (exp_b_a),
    .negate      (negate_a),
    .first       (first_a),
    .use_other   (op_a.kind == K_COMB),
    .preload     (preload_a),
    .other_acc   (acc_b),
    .norm        (norm_a),
    .fixed_shift (fix_a),
    .exp_base    (base_a),
    .acc         (acc_a),
    .result      (result_a),
    .result_exp  (result_exp_a)
  );

  hdc_rls_mac u_lane_b (
    .clk         (clk),
    .valid       (op_b.kind != K_NOP),
    .a           (a_b),
    .b           (b_b),
    .shift_base  (shift_b),
    .exp_a       (exp_a_b),
    .exp_b       (exp_b_b),
    .negate      (negate_b),
    .first       (first_b),
    .use_other   (1'b0),
    .preload     (preload_b),
    .other_acc   ('0),
    .norm        (norm_b),
    .fixed_shift (fix_b),
    .exp_base    (base_b),
    .acc         (acc_b),
    .result      (result_b),
    .result_exp  (result_exp_b)
  );

  hdc_rls_recip u_recip (
    .x_mant   (x_mant),
    .x_exp    (x_exp),
    .acc      (acc_a),
    .y0       (y0),
    .error    (recip_error),
    .estimate (recip_estimate),
    .r_mant   (r_mant_new),
    .r_exp    (r_exp_new)
  );

  always_ff @(posedge clk) begin
    if (op_a.kind == K_R1) begin
      y0_q <= y0;
    end
    if (stage_a[5].kind == K_R2) begin
      y1_q <= recip_estimate;
    end
    if (stage_a[5].kind == K_R3) begin
      r_mant <= r_mant_new;
      r_exp  <= r_exp_new;
    end
  end

  // --------------------------------------------------------------------------
  // Result write-back
  // --------------------------------------------------------------------------

  logic write_v_a;
  logic write_v_b;
  logic write_k_a;
  logic write_k_b;

  assign write_v_a = (stage_a[6].kind == K_VDOT) & stage_a[6].last;
  assign write_v_b = (stage_b[6].kind == K_VDOT) & stage_b[6].last;
  assign write_k_a = (stage_a[6].kind == K_KPROD);
  assign write_k_b = (stage_b[6].kind == K_KPROD);

  // Lane A owns entries 0 to 7 of v and k, lane B entries 8 to 15.
  always_ff @(posedge clk) begin
    for (int i = 0; i < HALF; i++) begin
      if (write_v_a && 3'(i) == stage_a[6].index[2:0]) begin
        v_mant[i] <= result_a;
        v_exp[i]  <= result_exp_a;
      end
      if (write_v_b && 3'(i) == stage_b[6].index[2:0]) begin
        v_mant[HALF+i] <= result_b;
        v_exp[HALF+i]  <= result_exp_b;
      end
      if (write_k_a && 3'(i) == stage_a[6].index[2:0]) begin
        k_mant[i] <= result_a;
        k_exp[i]  <= result_exp_a;
      end
      if (write_k_b && 3'(i) == stage_b[6].index[2:0]) begin
        k_mant[HALF+i] <= result_b;
        k_exp[HALF+i]  <= result_exp_b;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_a[6].kind == K_LPROD) begin
      l_next <= result_a;
    end
    if (stage_a[6].kind == K_COMB) begin
      x_mant <= result_a;
      x_exp  <= result_exp_a;
    end
    if (stage_b[6].kind == K_EDOT && stage_b[6].last) begin
      e_mant <= result_b;
      e_exp  <= result_exp_b;
    end
  end

  // --------------------------------------------------------------------------
  // Covariance macros
  // --------------------------------------------------------------------------

  logic [27:0] result_q_a;
  logic [27:0] result_q_b;
  logic [27:0] mirror_a;
  logic [27:0] mirror_b;

  always_ff @(posedge clk) begin
    result_q_a <= result_a;
    result_q_b <= result_b;
    mirror_a   <= result_q_a;
    mirror_b   <= result_q_b;
  end

  logic       read_en [3];
  logic [5:0] read_addr [3];
  logic       write_en [3];
  logic [5:0] write_addr [3];
  logic [27:0] write_data [3];

  always_comb begin
    logic [6:0] u;
    u = cycle[6:0];
    for (int p = 0; p < 3; p++) begin
      read_en[p]   = 1'b0;
      read_addr[p] = '0;
    end

    // Step 2 reads two cycles ahead of issue
    if (row_active && cycle <= 8'd127) begin
      read_en[0]   = ~u[3];
      read_addr[0] = {u[6:4], u[2:0]};
      read_en[1]   = 1'b1;
      read_addr[1] = u[3] ? {u[6:4], u[2:0]} : {u[2:0], u[6:4]};
      read_en[2]   = u[3];
      read_addr[2] = {u[6:4], u[2:0]};
    end

    // Update reads one cycle after issue, for the preload at t+3
    if (stage_a[1].kind == K_Q11) begin
      read_en[0]   = 1'b1;
      read_addr[0] = stage_a[1].index;
    end
    if (stage_a[1].kind == K_Q12) begin
      read_en[1]   = 1'b1;
      read_addr[1] = stage_a[1].index;
    end
    if (stage_b[1].kind == K_Q12) begin
      read_en[1]   = 1'b1;
      read_addr[1] = stage_b[1].index;
    end
    if (stage_b[1].kind == K_Q22) begin
      read_en[2]   = 1'b1;
      read_addr[2] = stage_b[1].index;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      diag_delay[p] <= {diag_delay[p][0], read_addr[p][5:3] == read_addr[p][2:0]};
    end
  end

  // Writes: the result at t+7, its mirror image at t+8
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      write_en[p]   = 1'b0;
      write_addr[p] = '0;
      write_data[p] = '0;
    end

    if (stage_a[7].kind == K_Q11) begin
      write_en[0]   = 1'b1;
      write_addr[0] = stage_a[7].index;
      write_data[0] = result_q_a;
    end else if (stage_a[8].kind == K_Q11 && stage_a[8].index[5:3] != stage_a[8].index[2:0]) begin
      write_en[0]   = 1'b1;
      write_addr[0] = {stage_a[8].index[2:0], stage_a[8].index[5:3]};
      write_data[0] = mirror_a;
    end

    if (stage_a[7].kind == K_Q12) begin
      write_en[1]   = 1'b1;
      write_addr[1] = stage_a[7].index;
      write_data[1] = result_q_a;
    end else if (stage_b[7].kind == K_Q12) begin
      write_en[1]   = 1'b1;
      write_addr[1] = stage_b[7].index;
      write_data[1] = result_q_b;
    end

    if (stage_b[7].kind == K_Q22) begin
      write_en[2]   = 1'b1;
      write_addr[2] = stage_b[7].index;
      write_data[2] = result_q_b;
    end else if (stage_b[8].kind == K_Q22 && stage_b[8].index[5:3] != stage_b[8].index[2:0]) begin
      write_en[2]   = 1'b1;
      write_addr[2] = {stage_b[8].index[2:0], stage_b[8].index[5:3]};
      write_data[2] = mirror_b;
    end
  end

  // Magnitude of each partition, for its normalising shift
  logic       direct [3];
  logic [27:0] direct_data [3];

  assign direct[0]      = (stage_a[7].kind == K_Q11);
  assign direct[1]      = (stage_a[7].kind == K_Q12) | (stage_b[7].kind == K_Q12);
  assign direct[2]      = (stage_b[7].kind == K_Q22);
  assign direct_data[0] = result_q_a;
  assign direct_data[1] = (stage_a[7].kind == K_Q12) ? result_q_a : result_q_b;
  assign direct_data[2] = result_q_b;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      if (rst || init_apply || row_end) begin
        magnitude[p] <= '0;
      end else if (direct[p]) begin
        magnitude[p] <= magnitude[p] | (direct_data[p][26:0] ^ {27{direct_data[p][27]}});
      end
    end
  end

  // Bank A or B is read when bank equals its number; the other is written.
  for (genvar g = 0; g < 2; g++) begin : g_bank
    for (genvar p = 0; p < 3; p++) begin : g_part
      logic reading;

      assign reading = (bank == 1'(g));

      cov_ram u_ram (
        .clk      (clk),
        .ce       (reading ? read_en[p] : write_en[p]),
        .we       (~reading & write_en[p]),
        .addr     (reading ? read_addr[p] : write_addr[p]),
        .wdata    (write_data[p]),
        .rdata    (ram_rdata[g][p]),
        .shift_en (shift_en)
      );
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient correction, shadow and COEF writes
  // --------------------------------------------------------------------------

  // w is held as shadow * 2^17 + dw. A send rounds w into the shadow one
  // entry per cycle and keeps the remainder in dw.
  logic [COEF_W-1:0]  rebase_coef;
  logic               rebase_override;
  logic signed [28:0] rebase_sum;
  logic signed [27:0] rebase_w;
  logic signed [12:0] rebase_round;
  logic [COEF_W-1:0]  rebase_new;
  logic [27:0]        rebase_dw;
  logic signed [10:0] coef_diff;
  logic [27:0]        coef_dw;

  assign rebase_coef     = coef[rebase_index];
  assign rebase_override = coef_apply & (pending_index == rebase_index);
  assign rebase_sum      = (29'(signed'(rebase_coef)) <<< FRAC_W) + 29'(signed'(dw_b));

  always_comb begin
    if (rebase_override) begin
      rebase_w = 28'(signed'(pending_data)) <<< FRAC_W;
    end else if (rebase_sum > 29'sh7FFFFFF) begin
      rebase_w = 28'sh7FFFFFF;
    end else if (rebase_sum < -29'sh8000000) begin
      rebase_w = -28'sh8000000;
    end else begin
      rebase_w = rebase_sum[27:0];
    end
  end

  assign rebase_round = (13'(rebase_w >>> (FRAC_W - 1)) + 13'sd1) >>> 1;

  always_comb begin
    if (rebase_round > 13'sd511) begin
      rebase_new = 10'h1FF;
    end else if (rebase_round < -13'sd512) begin
      rebase_new = 10'h200;
    end else begin
      rebase_new = rebase_round[9:0];
    end
  end

  assign rebase_dw = rebase_w - (28'(signed'(rebase_new)) <<< FRAC_W);
  assign coef_diff = 11'(signed'(pending_data)) - 11'(signed'(coef[pending_index]));
  assign coef_dw   = 28'(coef_diff) <<< FRAC_W;

  logic dw_lane_a;
  logic dw_lane_b;

  assign dw_lane_a = (stage_a[6].kind == K_DW);
  assign dw_lane_b = (stage_b[6].kind == K_DW);

  always_ff @(posedge clk) begin
    for (int i = 0; i < NB; i++) begin
      logic lane_write;
      if (i < HALF) begin
        lane_write = dw_lane_a & (3'(i) == stage_a[6].index[2:0]);
      end else begin
        lane_write = dw_lane_b & (3'(i - HALF) == stage_b[6].index[2:0]);
      end
      if (rst) begin
        dw[i] <= '0;
      end else if (rebase && 4'(i) == rebase_index) begin
        dw[i] <= rebase_dw;
      end else if (coef_apply && 4'(i) == pending_index) begin
        dw[i] <= coef_dw;
      end else if (lane_write && !frozen[i]) begin
        dw[i] <= (i < HALF) ? result_a : result_b;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NB; i++) begin
      if (rst) begin
        coef[i] <= '0;
      end else if (rebase && 4'(i) == rebase_index) begin
        coef[i] <= rebase_new;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NB; i++) begin
      if (rst) begin
        frozen[i] <= 1'b0;
      end else if (coef_apply && 4'(i) == pending_index) begin
        frozen[i] <= 1'b1;
      end else if (block_start) begin
        frozen[i] <= 1'b0;
      end
    end
  end

  for (genvar i = 0; i < NB; i++) begin : g_shadow
    assign shadow[i*COEF_W +: COEF_W] = coef[i];
  end

endmodule
