// ============================================================================
// hdc_rls.sv : Block RLS engine with covariance macros
// ============================================================================

module hdc_rls
  import hdc_pkg::*;
(
  input  logic                    clk,
  input  logic                    clk_base,
  input  logic                    clk_k,
  input  logic                    clk_scalar,
  input  logic                    clk_shadow,
  input  logic [5:0]              clk_cov,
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
  output logic                    k_gate_en,
  output logic                    scalar_gate_en,
  output logic                    shadow_gate_en,
  output logic [5:0]              cov_gate_en,
  input  logic                    shift_en
);

  // --------------------------------------------------------------------------
  // Formats and start values
  // --------------------------------------------------------------------------

  localparam int                 PHI_W       = BASIS_W;
  localparam int                 FRAC_W      = 17;
  localparam int                 HALF        = NB / 2;
  localparam int                 PHASE_W     = $clog2(HALF);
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

  function automatic int round_up(input int value, input int step);
    return ((value + step - 1) / step) * step;
  endfunction

  // --------------------------------------------------------------------------
  // Row schedule, derived from the partition size
  // --------------------------------------------------------------------------

  // A lane's result can be used LANE_LATENCY cycles after its issue. Ring
  // positions are counted from the head, where the entry whose index equals
  // the phase sits.
  localparam int LANE_LATENCY = 7;
  localparam int GROUP        = 2 * HALF + 1;
  localparam int RESULT_POS   = round_up(LANE_LATENCY, HALF) - LANE_LATENCY;
  localparam int V_AT_RESULT  = round_up(LANE_LATENCY - 1, HALF) - (LANE_LATENCY - 1);
  localparam int DW_AT_ADD    = HALF - 3;
  localparam int ROW_FIRST    = (LANE_LATENCY + 1) % HALF;

  // Issue slots (slot = cycle + 1). The v entry of the last group reaches
  // the ring head LANE_LATENCY slots after the groups end, and both lanes'
  // x windows must see it.
  localparam int SDOT_B = GROUP * HALF + ((LANE_LATENCY + 1 - HALF > 1) ? LANE_LATENCY + 1 - HALF : 1);
  localparam int SDOT_A = SDOT_B + 1;
  localparam int COMB   = SDOT_B + HALF + 1;
  localparam int EDOT   = SDOT_B + HALF;
  localparam int R1     = COMB + LANE_LATENCY;
  localparam int R2     = R1 + 5;
  localparam int R3     = R2 + 6;
  localparam int KPROD  = R3 + 6;
  localparam int FIRST  = round_up(KPROD, HALF) + round_up(LANE_LATENCY, HALF);
  localparam int SECOND = FIRST + (HALF / 2) * (HALF + 2);
  localparam int FINISH = SECOND + (HALF / 2) * (HALF + 1) + HALF;

  // The row ends once the last covariance write has reached the partition
  // magnitudes, on a ring turn. The next row is loaded in the last cycle of
  // a turn, after e has used the current row.
  localparam int ROW_CYCLES  = round_up(FINISH + 8, HALF);
  localparam int FETCH_CYCLE = round_up(EDOT + 2 * HALF + 1, HALF) - 2;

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
  logic [8:0]            cycle;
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
  logic [PHASE_W-1:0]    phase;
  logic                  fetch_slot;
  logic                  coef_slot;

  hdc_rls_seq #(
    .ROW_CYCLES  (ROW_CYCLES),
    .FETCH_CYCLE (FETCH_CYCLE)
  ) u_seq (
    .clk             (clk),
    .rst             (rst),
    .peer_rst        (peer_rst),
    .adapt_en        (adapt_en),
    .block_ready     (block_ready),
    .outstanding     (outstanding),
    .init_pending    (init_pending),
    .coef_pending    (coef_pending),
    .resync_pending  (resync_pending),
    .fetch_slot      (fetch_slot),
    .coef_slot       (coef_slot),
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

  // Ring phase. The vector rings turn on every edge, and the entry with index
  // i (or HALF + i) is at the head whenever phase equals i. A row lasts a
  // whole number of ring turns and starts at phase 0.
  localparam logic [PHASE_W-1:0] PHASE_LAST = PHASE_W'(HALF - 1);

  always_ff @(posedge clk) begin
    if (rst || phase == PHASE_LAST) begin
      phase <= '0;
    end else begin
      phase <= phase + PHASE_W'(1);
    end
  end

  // COEF write target: ring and position
  logic               pending_high;
  logic [PHASE_W-1:0] pending_slot;

  assign pending_high = (pending_index >= 4'(HALF));
  assign pending_slot = pending_high ? PHASE_W'(pending_index - 4'(HALF)) : PHASE_W'(pending_index);
  assign fetch_slot   = (phase == PHASE_W'(HALF - 2));
  assign coef_slot    = (phase == pending_slot);

  // --------------------------------------------------------------------------
  // Vector rings
  // --------------------------------------------------------------------------

  // Entries of v and k hold {exponent, mantissa}. Lane A owns indices 0 to
  // HALF - 1 of v and k (rings A), lane B the upper half (rings B).
  localparam int VW = 38;

  logic [HALF*VW-1:0]    va_slots;
  logic [HALF*VW-1:0]    vb_slots;
  logic [HALF*VW-1:0]    ka_slots;
  logic [HALF*VW-1:0]    kb_slots;
  logic [HALF*PHI_W-1:0] pa_slots;
  logic [HALF*PHI_W-1:0] pb_slots;
  logic [HALF*28-1:0]    da_slots;
  logic [HALF*28-1:0]    db_slots;
  logic [HALF-1:0]       fa_slots;
  logic [HALF-1:0]       fb_slots;

  logic [27:0]        va_mant;
  logic signed [9:0]  va_exp;
  logic [27:0]        vb_mant;
  logic signed [9:0]  vb_exp;
  logic [27:0]        ka_mant;
  logic signed [9:0]  ka_exp;
  logic [27:0]        kb_mant;
  logic signed [9:0]  kb_exp;

  assign va_mant = va_slots[27:0];
  assign va_exp  = va_slots[37:28];
  assign vb_mant = vb_slots[27:0];
  assign vb_exp  = vb_slots[37:28];
  assign ka_mant = ka_slots[27:0];
  assign ka_exp  = ka_slots[37:28];
  assign kb_mant = kb_slots[27:0];
  assign kb_exp  = kb_slots[37:28];

  // Row data: phi in two rings, loaded in parallel in the last cycle of a turn
  logic [HALF*PHI_W-1:0] phi_load [2];
  logic [ERROR_W-1:0] d;

  always_comb begin
    for (int i = 0; i < NB; i++) begin
      if (load_regularise) begin
        phi_load[i/HALF][PHI_W*(i%HALF) +: PHI_W] = (4'(i) == load_index) ? EPSILON : '0;
      end else begin
        phi_load[i/HALF][PHI_W*(i%HALF) +: PHI_W] = rd_data[CAP_WORD_W*(i/4) + PHI_W*(i%4) +: PHI_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_row) begin
      for (int j = 0; j < CAP_RAMS; j++) begin
        d[4*j +: 4] <= load_regularise ? 4'd0 : rd_data[CAP_WORD_W*j + 56 +: 4];
      end
    end
  end

  hdc_rls_ring #(.N(HALF), .W(PHI_W)) u_phi_a (
    .clk         (clk),
    .clear       (1'b0),
    .insert      (1'b0),
    .load        (load_row),
    .load_data   (phi_load[0]),
    .head_we     (1'b0),
    .head_data   ('0),
    .result_we   (1'b0),
    .result_data ('0),
    .tail_we     (1'b0),
    .tail_data   ('0),
    .slots       (pa_slots)
  );

  hdc_rls_ring #(.N(HALF), .W(PHI_W)) u_phi_b (
    .clk         (clk),
    .clear       (1'b0),
    .insert      (1'b0),
    .load        (load_row),
    .load_data   (phi_load[1]),
    .head_we     (1'b0),
    .head_data   ('0),
    .result_we   (1'b0),
    .result_data ('0),
    .tail_we     (1'b0),
    .tail_data   ('0),
    .slots       (pb_slots)
  );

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

  // Write exponents and row constants. They follow from the exponents and
  // normalising shifts, which change only at the end of a row. A row that
  // starts with a partition exponent at EXP_HOLD or above runs without
  // forgetting, so P cannot wind up where the rows carry no information.
  logic signed [11:0] max_a;
  logic signed [11:0] max_b;
  logic signed [11:0] max_all;

  always_comb begin
    logic signed [10:0] pair;
    exp_write[0] = clamp_exp(13'(exp_read[0]) - 13'(norm_shift[0]));
    exp_write[2] = clamp_exp(13'(exp_read[2]) - 13'(norm_shift[2]));
    pair         = (11'(exp_write[0]) + 11'(exp_write[2]) + 11'sd1) >>> 1;
    exp_write[1] = clamp_exp(13'(exp_read[1]) - 13'(norm_shift[1]));
    if (pair > 11'(exp_write[1])) begin
      exp_write[1] = 10'(pair);
    end
  end

  assign max_a           = max12(12'(exp_read[0]), 12'(exp_read[1]));
  assign max_b           = max12(12'(exp_read[1]), 12'(exp_read[2]));
  assign max_all         = max12(max_a, max_b);
  assign hold_forgetting = (max_all >= EXP_HOLD);
  assign shift_a11       = max_a - 12'(exp_read[0]);
  assign shift_a12       = max_a - 12'(exp_read[1]);
  assign shift_b12       = max_b - 12'(exp_read[1]);
  assign shift_b22       = max_b - 12'(exp_read[2]);

  // The constants used at t+6 are registered, one cycle behind the
  // exponents. They are first used in cycle 2 HALF + 7 of a row.
  always_ff @(posedge clk) begin
    target_a <= max_a - 12'sd14;
    target_b <= max_b - 12'sd14;
    target_s <= max12(max_all + 12'sd3, -12'sd53);
    for (int p = 0; p < 3; p++) begin
      logic signed [11:0] fix;
      fix = 12'sd12 - (12'(exp_write[p]) - 12'(exp_read[p]));
      if (fix < 0) begin
        fix_q[p] <= 6'd0;
      end else if (fix > 12'sd63) begin
        fix_q[p] <= 6'd63;
      end else begin
        fix_q[p] <= fix[5:0];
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
  logic restart;

  assign row_shift = ~l_next[26];

  // A denominator that is not positive means Q has lost positive
  // definiteness, which every later row would keep. The row ends with the
  // start values of INIT, so adaptation goes on from the next row.
  assign restart = row_end & (x_mant[27] | (x_mant == '0));

  always_ff @(posedge clk_scalar) begin
    if (rst || init_apply || restart) begin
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
  // Row schedule
  // --------------------------------------------------------------------------

  // Issue slots of one row (lane A / lane B):
  //   1                  L' = L lambda                / -
  //   2 to SDOT_B - 1    v = Q phi, HALF groups       / the same
  //   SDOT_B to COMB     x: L' term, HALF terms, sum  / HALF terms
  //   EDOT, 2 HALF       -                            / e = d - phi^T dw
  //   R1 to R3           reciprocal                   / -
  //   KPROD, HALF        k = r v                      / the same
  //   FIRST to SECOND    Q11                          / Q12 and dw
  //   SECOND to FINISH   dw and Q12                   / Q22
  // A group of v takes 2 HALF + 1 slots, so each v entry is written one ring
  // position after the previous one and the ring stays in index order.
  localparam logic [8:0] SLOT_SDOT_A = 9'(SDOT_A);
  localparam logic [8:0] SLOT_SDOT_B = 9'(SDOT_B);
  localparam logic [8:0] SLOT_COMB   = 9'(COMB);
  localparam logic [8:0] SLOT_EDOT   = 9'(EDOT);
  localparam logic [8:0] SLOT_R1     = 9'(R1);
  localparam logic [8:0] SLOT_R2     = 9'(R2);
  localparam logic [8:0] SLOT_R3     = 9'(R3);
  localparam logic [8:0] SLOT_KPROD  = 9'(KPROD);
  localparam logic [8:0] SLOT_FIRST  = 9'(FIRST);
  localparam logic [8:0] SLOT_SECOND = 9'(SECOND);
  localparam logic [8:0] SLOT_END    = 9'(FINISH);
  localparam logic [8:0] READ_LAST   = 9'(GROUP * HALF - 1);

  localparam logic [4:0]         GROUP_LAST = 5'(2 * HALF);
  localparam logic [4:0]         ISSUE_LAST = 5'(2 * HALF - 1);
  localparam logic [4:0]         ISSUE_HIGH = 5'(HALF);
  localparam logic [PHASE_W-1:0] ROW_START  = PHASE_W'(ROW_FIRST);
  localparam logic [3:0]         WINDOW_END = 4'(HALF);
  localparam logic [2:0]         HALF_W     = 3'(HALF / 2);
  localparam logic [3:0]         HALF_M     = 4'(HALF / 2);

  function automatic logic [PHASE_W-1:0] ring_add(input logic [PHASE_W-1:0] x, input logic [PHASE_W-1:0] y);
    logic [PHASE_W:0] sum;
    sum = (PHASE_W+1)'(x) + (PHASE_W+1)'(y);
    return (sum >= (PHASE_W+1)'(HALF)) ? PHASE_W'(sum - (PHASE_W+1)'(HALF)) : PHASE_W'(sum);
  endfunction

  function automatic logic [PHASE_W-1:0] ring_sub(input logic [PHASE_W-1:0] x, input logic [PHASE_W-1:0] y);
    return (x >= y) ? PHASE_W'(x - y) : PHASE_W'((PHASE_W+1)'(x) + (PHASE_W+1)'(HALF) - (PHASE_W+1)'(y));
  endfunction

  logic [8:0]         slot;
  logic [PHASE_W-1:0] slot_phase;

  assign slot       = cycle + 9'd1;
  assign slot_phase = ring_add(phase, PHASE_W'(1));

  // Group counters of v = Q phi at read time, two cycles ahead of issue.
  // The groups take the partition rows from ROW_START on, so that each v
  // entry is written at the ring head as its own index arrives there.
  logic [4:0]         read_n;
  logic [PHASE_W-1:0] read_g;
  logic [4:0]         issue_n;
  logic [PHASE_W-1:0] issue_g;
  logic               read_live;
  logic               issue_live;

  assign read_live = row_active & (cycle <= READ_LAST);

  always_ff @(posedge clk) begin
    if (!read_live) begin
      read_n <= '0;
      read_g <= ROW_START;
    end else if (read_n == GROUP_LAST) begin
      read_n <= '0;
      read_g <= ring_add(read_g, PHASE_W'(1));
    end else begin
      read_n <= read_n + 5'd1;
    end
    issue_n    <= read_n;
    issue_g    <= read_g;
    issue_live <= read_live & (read_n != GROUP_LAST);
  end

  // Update counters for the next slot: window (diagonal) and position in it
  logic [3:0] update_m;
  logic [2:0] update_w;

  always_ff @(posedge clk) begin
    if (slot == SLOT_FIRST - 9'd1 || slot == SLOT_SECOND - 9'd1) begin
      update_m <= '0;
      update_w <= '0;
    end else if (update_m == WINDOW_END) begin
      update_m <= '0;
      update_w <= update_w + 3'd1;
    end else begin
      update_m <= update_m + 4'd1;
    end
  end

  // In the update the k rings stay in index order and the v ring in use
  // runs in insert mode, so in window w the heads hold k_a and v_(a-w),
  // a = phase. Position HALF of each window repeats a pair and is skipped.
  logic               first_half;
  logic               second_half;
  logic               pair_skip;
  logic               half_window;
  logic [PHASE_W-1:0] pair_a;
  logic [PHASE_W-1:0] pair_b;
  logic [5:0]         pair_upper;
  logic [5:0]         pair_cross_a;
  logic [5:0]         pair_cross_b;

  assign first_half   = row_active & (slot >= SLOT_FIRST) & (slot < SLOT_SECOND);
  assign second_half  = row_active & (slot >= SLOT_SECOND) & (slot < SLOT_END);
  assign pair_skip    = (update_m == WINDOW_END);
  assign half_window  = (update_w == HALF_W);
  assign pair_a       = slot_phase;
  assign pair_b       = ring_sub(slot_phase, PHASE_W'(update_w));
  assign pair_upper   = (pair_a >= pair_b) ? {3'(pair_b), 3'(pair_a)} : {3'(pair_a), 3'(pair_b)};
  assign pair_cross_a = {3'(pair_a), 3'(pair_b)};
  assign pair_cross_b = {3'(pair_b), 3'(pair_a)};

  op_t        next_op_a;
  logic       next_first_a;
  logic       next_sub_a;
  op_t        next_op_b;
  logic       next_first_b;
  logic       next_sub_b;

  always_comb begin
    next_op_a    = '0;
    next_first_a = 1'b1;
    next_sub_a   = 1'b0;
    next_op_b    = '0;
    next_first_b = 1'b1;
    next_sub_b   = 1'b0;

    if (row_active) begin
      // Lane A
      if (slot == 9'd1) begin
        next_op_a.kind = K_LPROD;
      end else if (issue_live) begin
        next_op_a.kind  = K_VDOT;
        next_op_a.index = {3'd0, 3'(issue_g)};
        next_op_a.last  = (issue_n == ISSUE_LAST);
        next_first_a    = (issue_n == 5'd0);
        next_sub_a      = (issue_n >= ISSUE_HIGH);
      end else if (slot == SLOT_SDOT_A - 9'd1) begin
        next_op_a.kind = K_SDOTL;
      end else if (slot >= SLOT_SDOT_A && slot < SLOT_COMB) begin
        next_op_a.kind = K_SDOT;
        next_first_a   = 1'b0;
      end else if (slot == SLOT_COMB) begin
        next_op_a.kind = K_COMB;
        next_op_a.last = 1'b1;
        next_first_a   = 1'b0;
      end else if (slot == SLOT_R1) begin
        next_op_a.kind = K_R1;
      end else if (slot == SLOT_R2) begin
        next_op_a.kind = K_R2;
      end else if (slot == SLOT_R2 + 9'd1) begin
        next_op_a.kind = K_R2S;
      end else if (slot == SLOT_R3) begin
        next_op_a.kind = K_R3;
      end else if (slot >= SLOT_KPROD && slot < SLOT_KPROD + 9'(HALF)) begin
        next_op_a.kind = K_KPROD;
      end else if (first_half) begin
        if (!pair_skip && (!half_window || update_m < HALF_M)) begin
          next_op_a.kind  = K_Q11;
          next_op_a.index = pair_upper;
        end
      end else if (second_half) begin
        if (pair_skip) begin
          next_op_a.kind = K_NOP;
        end else if (update_w == 3'd0) begin
          next_op_a.kind  = row_regularise ? K_NOP : K_DW;
          next_op_a.index = {3'd0, 3'(pair_a)};
        end else begin
          next_op_a.kind  = K_Q12;
          next_op_a.index = pair_cross_a;
        end
      end

      // Lane B
      if (issue_live) begin
        next_op_b.kind  = K_VDOT;
        next_op_b.index = {3'd1, 3'(issue_g)};
        next_op_b.last  = (issue_n == ISSUE_LAST);
        next_first_b    = (issue_n == 5'd0);
        next_sub_b      = (issue_n >= ISSUE_HIGH);
      end else if (slot >= SLOT_SDOT_B && slot < SLOT_SDOT_B + 9'(HALF)) begin
        next_op_b.kind = K_SDOT;
        next_op_b.last = (slot == SLOT_SDOT_B + 9'(HALF - 1));
        next_first_b   = (slot == SLOT_SDOT_B);
      end else if (slot >= SLOT_EDOT && slot < SLOT_EDOT + 9'(NB) && !row_regularise) begin
        next_op_b.kind = K_EDOT;
        next_op_b.last = (slot == SLOT_EDOT + 9'(NB - 1));
        next_first_b   = (slot == SLOT_EDOT);
        next_sub_b     = (slot >= SLOT_EDOT + 9'(HALF));
      end else if (slot >= SLOT_KPROD && slot < SLOT_KPROD + 9'(HALF)) begin
        next_op_b.kind = K_KPROD;
      end else if (first_half) begin
        if (!pair_skip && !half_window) begin
          next_op_b.kind  = K_Q12;
          next_op_b.index = pair_cross_b;
        end else begin
          next_op_b.kind  = row_regularise ? K_NOP : K_DW;
          next_op_b.index = {3'd1, 3'(pair_a)};
        end
      end else if (second_half) begin
        if (!pair_skip && (!half_window || update_m < HALF_M)) begin
          next_op_b.kind  = K_Q22;
          next_op_b.index = pair_upper;
        end
      end
    end
  end

  op_t  op_a;
  logic first_a;
  logic sub_a;
  op_t  op_b;
  logic first_b;
  logic sub_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_a <= '0;
      op_b <= '0;
    end else begin
      op_a <= next_op_a;
      op_b <= next_op_b;
    end
    first_a <= next_first_a;
    sub_a   <= next_sub_a;
    first_b <= next_first_b;
    sub_b   <= next_sub_b;
  end

  // --------------------------------------------------------------------------
  // Operation pipeline
  // --------------------------------------------------------------------------

  op_t stage_a [1:7];
  op_t stage_b [1:7];

  always_ff @(posedge clk) begin
    stage_a[1] <= op_a;
    stage_b[1] <= op_b;
    for (int s = 2; s <= 7; s++) begin
      stage_a[s] <= stage_a[s-1];
      stage_b[s] <= stage_b[s-1];
    end
    if (rst) begin
      for (int s = 1; s <= 7; s++) begin
        stage_a[s].kind <= K_NOP;
        stage_b[s].kind <= K_NOP;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Covariance read data
  // --------------------------------------------------------------------------

  // Only the bank being read is registered. The bank changes at the end of
  // a row, when no read is in flight.
  logic [27:0] q_rd [3];
  logic [27:0] ram_rdata [2][3];
  logic [27:0] rdata_q [3];
  logic [1:0]  diag_delay [3];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      rdata_q[p] <= bank ? ram_rdata[1][p] : ram_rdata[0][p];
    end
  end

  // Until the first update after reset or INIT, Q reads as its start value.
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      if (q_start) begin
        q_rd[p] = (p != 1 && diag_delay[p][1]) ? Q_START : '0;
      end else begin
        q_rd[p] = rdata_q[p];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Operands
  // --------------------------------------------------------------------------

  logic [27:0]       e_mant;
  logic signed [9:0] e_exp;
  logic [27:0]       x_mant;
  logic signed [9:0] x_exp;
  logic [27:0]       r_mant;
  logic signed [9:0] r_exp;
  logic [27:0]       y1_q;
  logic [27:0]       y0;
  logic [27:0]       recip_error;
  logic [27:0]       recip_estimate;
  logic [27:0]       r_mant_new;
  logic signed [9:0] r_exp_new;
  logic [27:0]       phi_head;
  logic [27:0]       dw_head;

  // Both lanes take the same phi entry in every cycle.
  assign phi_head = {((op_b.kind == K_VDOT || op_b.kind == K_EDOT) && sub_b) ? pb_slots[PHI_W-1:0] : pa_slots[PHI_W-1:0], 14'd0};
  assign dw_head  = sub_b ? db_slots[27:0] : da_slots[27:0];

  logic [27:0]        a_a;
  logic [27:0]        b_a;
  logic signed [11:0] shift_a;
  logic signed [9:0]  exp_a_a;
  logic signed [9:0]  exp_b_a;
  logic               negate_a;

  always_comb begin
    a_a          = '0;
    b_a          = '0;
    shift_a      = '0;
    exp_a_a      = '0;
    exp_b_a      = '0;
    negate_a     = 1'b0;
    case (op_a.kind)
      K_LPROD: begin
        a_a = l_mant;
        b_a = (row_regularise | hold_forgetting) ? UNITY : 28'(lambda);
      end
      K_VDOT: begin
        a_a          = sub_a ? q_rd[1] : q_rd[0];
        b_a          = phi_head;
        shift_a      = sub_a ? shift_a12 : shift_a11;
      end
      K_SDOTL: begin
        a_a     = l_next;
        b_a     = L_OPERAND;
        shift_a = target_s + 12'sd53;
      end
      K_SDOT: begin
        a_a     = va_mant;
        b_a     = {pa_slots[PHI_W-1:0], 14'd0};
        shift_a = target_s + 12'sd14;
        exp_b_a = va_exp;
      end
      K_COMB: begin
      end
      K_R1: begin
        a_a      = y0;
        b_a      = x_mant;
        shift_a  = SHIFT_RECIP;
        negate_a = 1'b1;
      end
      K_R2: begin
        a_a     = y0;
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
        a_a          = r_mant;
        b_a          = va_mant;
      end
      K_DW: begin
        a_a     = ka_mant;
        b_a     = e_mant;
        shift_a = SHIFT_DW;
        exp_a_a = ka_exp;
        exp_b_a = e_exp;
      end
      K_Q11: begin
        a_a      = ka_mant;
        b_a      = va_mant;
        shift_a  = 12'(exp_read[0]) + SHIFT_Q;
        exp_a_a  = ka_exp;
        exp_b_a  = va_exp;
        negate_a = 1'b1;
      end
      K_Q12: begin
        a_a      = ka_mant;
        b_a      = vb_mant;
        shift_a  = 12'(exp_read[1]) + SHIFT_Q;
        exp_a_a  = ka_exp;
        exp_b_a  = vb_exp;
        negate_a = 1'b1;
      end
      default: begin
        a_a = '0;
      end
    endcase
  end

  logic [27:0]        a_b;
  logic [27:0]        b_b;
  logic signed [11:0] shift_b;
  logic signed [9:0]  exp_a_b;
  logic signed [9:0]  exp_b_b;
  logic               negate_b;

  always_comb begin
    a_b          = '0;
    b_b          = '0;
    shift_b      = '0;
    exp_a_b      = '0;
    exp_b_b      = '0;
    negate_b     = 1'b0;
    case (op_b.kind)
      K_VDOT: begin
        a_b          = sub_b ? q_rd[2] : q_rd[1];
        b_b          = phi_head;
        shift_b      = sub_b ? shift_b22 : shift_b12;
      end
      K_SDOT: begin
        a_b     = vb_mant;
        b_b     = {pb_slots[PHI_W-1:0], 14'd0};
        shift_b = target_s + 12'sd14;
        exp_b_b = vb_exp;
      end
      K_EDOT: begin
        a_b          = dw_head;
        b_b          = phi_head;
        shift_b      = SHIFT_ERROR;
        negate_b     = 1'b1;
      end
      K_KPROD: begin
        a_b          = r_mant;
        b_b          = vb_mant;
      end
      K_DW: begin
        a_b     = kb_mant;
        b_b     = e_mant;
        shift_b = SHIFT_DW;
        exp_a_b = kb_exp;
        exp_b_b = e_exp;
      end
      K_Q12: begin
        a_b      = kb_mant;
        b_b      = va_mant;
        shift_b  = 12'(exp_read[1]) + SHIFT_Q;
        exp_a_b  = kb_exp;
        exp_b_b  = va_exp;
        negate_b = 1'b1;
      end
      K_Q22: begin
        a_b      = kb_mant;
        b_b      = vb_mant;
        shift_b  = 12'(exp_read[2]) + SHIFT_Q;
        exp_a_b  = kb_exp;
        exp_b_b  = vb_exp;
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

  // The dw entry of an update issued at t is at ring position HALF - 3 in
  // t+3.
  logic [27:0] preload_a;
  logic [27:0] preload_b;

  always_comb begin
    case (stage_a[3].kind)
      K_R1    : preload_a = RECIP_ONE;
      K_R2    : preload_a = y0;
      K_R3    : preload_a = y1_q;
      K_Q11   : preload_a = q_rd[0];
      K_Q12   : preload_a = q_rd[1];
      K_DW    : preload_a = da_slots[DW_AT_ADD*28 +: 28];
      default : preload_a = '0;
    endcase
    case (stage_b[3].kind)
      K_EDOT  : preload_b = 28'(signed'(d));
      K_Q12   : preload_b = q_rd[1];
      K_Q22   : preload_b = q_rd[2];
      K_DW    : preload_b = db_slots[DW_AT_ADD*28 +: 28];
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

  // A product k = r v leaves the lane while its v entry is at ring
  // position V_AT_RESULT.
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
        base_a = 12'(r_exp) + 12'(signed'(va_slots[V_AT_RESULT*VW+28 +: 10]));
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
        base_b = 12'(r_exp) + 12'(signed'(vb_slots[V_AT_RESULT*VW+28 +: 10]));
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

  // Right shift of each product into its accumulator
  logic signed [11:0] align_a;
  logic signed [11:0] align_b;

  assign align_a = shift_a - 12'(exp_a_a) - 12'(exp_b_a);
  assign align_b = shift_b - 12'(exp_a_b) - 12'(exp_b_b);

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
    .shift       (align_a),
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
    .shift       (align_b),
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

  // The seed follows x, which holds from the combining step to the next row's,
  // so it needs no register of its own.
  // g_adp_scalar passes only the edges at which one of the row's scalars
  // loads: L and the partition exponents at the row end, and L', x, e, the
  // reciprocal iterate and r as their results leave the lanes.
  assign scalar_gate_en = rst | init_apply | row_end
                        | (stage_a[5].kind == K_R2) | (stage_a[5].kind == K_R3)
                        | (stage_a[6].kind == K_LPROD) | (stage_a[6].kind == K_COMB)
                        | ((stage_b[6].kind == K_EDOT) & stage_b[6].last);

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

  always_ff @(posedge clk_scalar) begin
    if (stage_a[5].kind == K_R2) begin
      y1_q <= recip_estimate;
    end
    if (stage_a[5].kind == K_R3) begin
      r_mant <= r_mant_new;
      r_exp  <= r_exp_new;
    end
  end

  always_ff @(posedge clk_scalar) begin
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
  // Vector rings written by the lanes
  // --------------------------------------------------------------------------

  // A v entry is written into the head position, so it is at the head again
  // when phase equals its index. A k entry and an updated dw entry leave the
  // lane six cycles after their operands were at the head, so they are
  // written into position RESULT_POS, the one that brings them back to the
  // head on their own phase.
  logic write_v_a;
  logic write_v_b;
  logic write_k_a;
  logic write_k_b;
  logic write_dw_a;
  logic write_dw_b;
  logic insert_a;
  logic insert_b;

  // The flag of the dw entry that a lane write replaces sits one position
  // behind the write. At NB = 12 the result port is the tail, so a COEF write
  // and the lane can meet on one entry in one cycle. The COEF write wins
  // there and freezes the entry, as it would a cycle later.
  localparam int FROZEN_POS = (RESULT_POS + 1) % HALF;

  assign write_v_a  = (stage_a[6].kind == K_VDOT) & stage_a[6].last;
  assign write_v_b  = (stage_b[6].kind == K_VDOT) & stage_b[6].last;
  assign write_k_a  = (stage_a[6].kind == K_KPROD);
  assign write_k_b  = (stage_b[6].kind == K_KPROD);
  assign write_dw_a = (stage_a[6].kind == K_DW) & ~fa_slots[FROZEN_POS];
  assign write_dw_b = (stage_b[6].kind == K_DW) & ~fb_slots[FROZEN_POS];
  assign insert_a   = row_active & (cycle >= SLOT_FIRST);
  assign insert_b   = row_active & (cycle >= SLOT_SECOND);

  hdc_rls_ring #(.N(HALF), .W(VW)) u_v_a (
    .clk         (clk),
    .clear       (1'b0),
    .insert      (insert_a),
    .load        (1'b0),
    .load_data   ('0),
    .head_we     (write_v_a),
    .head_data   ({result_exp_a, result_a}),
    .result_we   (1'b0),
    .result_data ('0),
    .tail_we     (1'b0),
    .tail_data   ('0),
    .slots       (va_slots)
  );

  hdc_rls_ring #(.N(HALF), .W(VW)) u_v_b (
    .clk         (clk),
    .clear       (1'b0),
    .insert      (insert_b),
    .load        (1'b0),
    .load_data   ('0),
    .head_we     (write_v_b),
    .head_data   ({result_exp_b, result_b}),
    .result_we   (1'b0),
    .result_data ('0),
    .tail_we     (1'b0),
    .tail_data   ('0),
    .slots       (vb_slots)
  );

  // g_adp_k runs the k rings from the first k = r v issue of a row to its
  // end. Every k entry is written again in each row before it is read, and
  // the rings turn on every edge in between, so the entries reach the head
  // on their own phase as if the rings had turned throughout.
  assign k_gate_en = rst | (row_active & (slot >= SLOT_KPROD));

  hdc_rls_ring #(.N(HALF), .W(VW), .RESULT_POS(RESULT_POS)) u_k_a (
    .clk         (clk_k),
    .clear       (1'b0),
    .insert      (1'b0),
    .load        (1'b0),
    .load_data   ('0),
    .head_we     (1'b0),
    .head_data   ('0),
    .result_we   (write_k_a),
    .result_data ({result_exp_a, result_a}),
    .tail_we     (1'b0),
    .tail_data   ('0),
    .slots       (ka_slots)
  );

  hdc_rls_ring #(.N(HALF), .W(VW), .RESULT_POS(RESULT_POS)) u_k_b (
    .clk         (clk_k),
    .clear       (1'b0),
    .insert      (1'b0),
    .load        (1'b0),
    .load_data   ('0),
    .head_we     (1'b0),
    .head_data   ('0),
    .result_we   (write_k_b),
    .result_data ({result_exp_b, result_b}),
    .tail_we     (1'b0),
    .tail_data   ('0),
    .slots       (kb_slots)
  );

  // --------------------------------------------------------------------------
  // Coefficient correction, shadow and COEF writes
  // --------------------------------------------------------------------------

  // w is held as shadow * 2^17 + dw. A send rounds w into the shadow, one
  // entry per cycle as the dw rings pass their heads, and keeps the
  // remainder in dw. The first HALF cycles of a send take ring A. A COEF
  // write is taken when its entry is at the head, also during a send, so a
  // write is never held for more than one turn of the ring.
  logic [COEF_W-1:0]  coef [NB];
  logic [COEF_W-1:0]  coef_low;
  logic [COEF_W-1:0]  coef_high;
  logic [COEF_W-1:0]  rebase_coef;
  logic [COEF_W-1:0]  pending_coef;
  logic               rebase_high;
  logic [3:0]         rebase_entry;
  logic               rebase_override;
  logic [27:0]        rebase_dw_in;
  logic signed [28:0] rebase_sum;
  logic signed [27:0] rebase_w;
  logic signed [12:0] rebase_round;
  logic [COEF_W-1:0]  rebase_new;
  logic [27:0]        rebase_dw;
  logic signed [10:0] coef_diff;
  logic [27:0]        coef_dw;

  assign coef_low        = coef[4'(phase)];
  assign coef_high       = coef[4'(phase) + 4'(HALF)];
  assign rebase_high     = (rebase_index >= 4'(HALF));
  assign rebase_entry    = rebase_high ? 4'(phase) + 4'(HALF) : 4'(phase);
  assign rebase_coef     = rebase_high ? coef_high : coef_low;
  assign pending_coef    = pending_high ? coef_high : coef_low;
  assign rebase_override = coef_apply & (pending_index == rebase_entry);
  assign rebase_dw_in    = rebase_high ? db_slots[27:0] : da_slots[27:0];
  assign rebase_sum      = (29'(signed'(rebase_coef)) <<< FRAC_W) + 29'(signed'(rebase_dw_in));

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
  assign coef_diff = 11'(signed'(pending_data)) - 11'(signed'(pending_coef));
  assign coef_dw   = 28'(coef_diff) <<< FRAC_W;

  // An adp reset clears the shadow only at its eighth edge. dp has seen the
  // reset flag by then and takes no load, so a load that the reset cuts
  // never meets a half-cleared shadow.
  localparam int SHADOW_CLEAR_EDGE = 8;

  logic [SHADOW_CLEAR_EDGE-2:0] shadow_reset_age;

  always_ff @(posedge clk_base) begin
    shadow_reset_age <= {shadow_reset_age[SHADOW_CLEAR_EDGE-3:0], rst};
  end

  assign shadow_gate_en = rst | rebase;

  always_ff @(posedge clk_shadow) begin
    for (int i = 0; i < NB; i++) begin
      if (rst) begin
        if (shadow_reset_age[SHADOW_CLEAR_EDGE-2]) begin
          coef[i] <= '0;
        end
      end else if (rebase && coef_apply && 4'(i) == pending_index) begin
        coef[i] <= pending_data;
      end else if (rebase && 4'(i) == rebase_entry) begin
        coef[i] <= rebase_new;
      end
    end
  end

  for (genvar i = 0; i < NB; i++) begin : g_shadow
    assign shadow[i*COEF_W +: COEF_W] = coef[i];
  end

  // Writes at the tail of the dw rings: reset, send and COEF write. Reset
  // clears one entry of each ring per cycle, and the synchronized reset is
  // held for more than HALF engine cycles.
  logic        send_a;
  logic        send_b;
  logic        write_a;
  logic        write_b;
  logic        tail_we_a;
  logic        tail_we_b;
  logic [27:0] tail_data_a;
  logic [27:0] tail_data_b;
  logic [27:0] write_dw;

  assign send_a    = rebase & ~rebase_high;
  assign send_b    = rebase & rebase_high;
  assign write_a   = coef_apply & ~pending_high;
  assign write_b   = coef_apply & pending_high;
  // A write taken during a send goes into the shadow at once with a zero
  // dw, so the send carries every write taken before its end, in bus order.
  assign write_dw  = rebase ? '0 : coef_dw;
  assign tail_we_a = rst | send_a | write_a;
  assign tail_we_b = rst | send_b | write_b;

  always_comb begin
    if (rst) begin
      tail_data_a = '0;
      tail_data_b = '0;
    end else begin
      tail_data_a = send_a ? rebase_dw : write_dw;
      tail_data_b = send_b ? rebase_dw : write_dw;
    end
  end

  hdc_rls_ring #(.N(HALF), .W(28), .RESULT_POS(RESULT_POS)) u_dw_a (
    .clk         (clk),
    .clear       (1'b0),
    .insert      (1'b0),
    .load        (1'b0),
    .load_data   ('0),
    .head_we     (1'b0),
    .head_data   ('0),
    .result_we   (write_dw_a),
    .result_data (result_a),
    .tail_we     (tail_we_a),
    .tail_data   (tail_data_a),
    .slots       (da_slots)
  );

  hdc_rls_ring #(.N(HALF), .W(28), .RESULT_POS(RESULT_POS)) u_dw_b (
    .clk         (clk),
    .clear       (1'b0),
    .insert      (1'b0),
    .load        (1'b0),
    .load_data   ('0),
    .head_we     (1'b0),
    .head_data   ('0),
    .result_we   (write_dw_b),
    .result_data (result_b),
    .tail_we     (tail_we_b),
    .tail_data   (tail_data_b),
    .slots       (db_slots)
  );

  // A COEF write freezes its dw entry until the next block starts.
  hdc_rls_ring #(.N(HALF), .W(1)) u_frozen_a (
    .clk         (clk),
    .clear       (rst | block_start),
    .insert      (1'b0),
    .load        (1'b0),
    .load_data   ('0),
    .head_we     (1'b0),
    .head_data   ('0),
    .result_we   (1'b0),
    .result_data ('0),
    .tail_we     (write_a),
    .tail_data   (1'b1),
    .slots       (fa_slots)
  );

  hdc_rls_ring #(.N(HALF), .W(1)) u_frozen_b (
    .clk         (clk),
    .clear       (rst | block_start),
    .insert      (1'b0),
    .load        (1'b0),
    .load_data   ('0),
    .head_we     (1'b0),
    .head_data   ('0),
    .result_we   (1'b0),
    .result_data ('0),
    .tail_we     (write_b),
    .tail_data   (1'b1),
    .slots       (fb_slots)
  );

  // --------------------------------------------------------------------------
  // Covariance macros
  // --------------------------------------------------------------------------

  // Entry (i, j) of a partition is at address 8 i + j. Q11 and Q22 hold
  // only their upper triangles (row <= column), and the reads of v = Q phi
  // take entry (i, j) from (min, max).
  logic [27:0] result_q_a;
  logic [27:0] result_q_b;

  always_ff @(posedge clk) begin
    result_q_a <= result_a;
    result_q_b <= result_b;
  end

  logic        read_en [3];
  logic [5:0]  read_addr [3];
  logic        write_en [3];
  logic [5:0]  write_addr [3];
  logic [27:0] write_data [3];

  always_comb begin
    logic [PHASE_W-1:0] column;
    logic [5:0]         upper;
    column = ring_add(phase, PHASE_W'(2));
    upper  = (read_g <= column) ? {3'(read_g), 3'(column)} : {3'(column), 3'(read_g)};
    for (int p = 0; p < 3; p++) begin
      read_en[p]   = 1'b0;
      read_addr[p] = '0;
    end

    // v = Q phi, read two cycles ahead of issue
    if (read_live && read_n != GROUP_LAST) begin
      read_en[0]   = (read_n < ISSUE_HIGH);
      read_addr[0] = upper;
      read_en[1]   = 1'b1;
      read_addr[1] = (read_n >= ISSUE_HIGH) ? {3'(read_g), 3'(column)} : {3'(column), 3'(read_g)};
      read_en[2]   = (read_n >= ISSUE_HIGH);
      read_addr[2] = upper;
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

  // Writes of the updated entries at t+7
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
    end
  end

  // Magnitude of each partition, for its normalising shift
  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      if (rst || init_apply || row_end) begin
        magnitude[p] <= '0;
      end else if (write_en[p]) begin
        magnitude[p] <= magnitude[p] | (write_data[p][26:0] ^ {27{write_data[p][27]}});
      end
    end
  end

  // Bank A or B is read when bank equals its number; the other is written.
  // Each macro's clock gate opens in exactly the cycles of its chip enable.
  for (genvar g = 0; g < 2; g++) begin : g_bank
    for (genvar p = 0; p < 3; p++) begin : g_part
      logic reading;
      logic ce;

      assign reading            = (bank == 1'(g));
      assign ce                 = reading ? read_en[p] : write_en[p];
      assign cov_gate_en[3*g+p] = ce;

      cov_ram u_ram (
        .clk      (clk_cov[3*g+p]),
        .ce       (ce),
        .we       (~reading & write_en[p]),
        .addr     (reading ? read_addr[p] : write_addr[p]),
        .wdata    (write_data[p]),
        .rdata    (ram_rdata[g][p]),
        .shift_en (shift_en)
      );
    end
  end

endmodule
