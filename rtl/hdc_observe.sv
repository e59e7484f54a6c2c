// ============================================================================
// hdc_observe.sv : fs/4 mixer, window integrators and row assembly
// ============================================================================

module hdc_observe
  import hdc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic [2*NB*BASIS_W-1:0]   basis14,
  input  logic                      basis_valid,
  input  logic                      basis_hist,
  input  logic [COR_W-1:0]          err0,
  input  logic [COR_W-1:0]          err1,
  input  logic                      win_first,
  input  logic                      capturing,
  output logic                      row_valid,
  output logic [ROW_W-1:0]          row_data,
  output logic                      win_discard
);

  localparam int CYCLE_W     = $clog2(WINDOW_CYCLES);
  localparam int BASIS_ACC_W = BASIS_W + CYCLE_W;
  localparam int ERROR_ACC_W = COR_W + CYCLE_W;
  localparam int BASIS_SHIFT = BASIS_ACC_W - BASIS_W;
  localparam int ERROR_SHIFT = ERROR_ACC_W - ERROR_W;

  // Each integrator runs r(t) = v(t) - r(t-1), which is the mixed sum times
  // (-1)^t, so the inputs need no sign. The start value folds in the half LSB
  // of the final rounding, so a row value is a bit slice of r: inverted for
  // I, where r ends at -(sum + half) - 1, and direct for Q. There is no
  // saturation, because no window of data path values reaches it.
  localparam logic [BASIS_ACC_W-1:0] BASIS_HALF = BASIS_ACC_W'(1 << (BASIS_SHIFT - 1));
  localparam logic [ERROR_ACC_W-1:0] ERROR_HALF = ERROR_ACC_W'(1 << (ERROR_SHIFT - 1));

  // --------------------------------------------------------------------------
  // Window timing
  // --------------------------------------------------------------------------

  // cycle is the index t of the pair at the basis input. The error of pair t
  // arrives ERROR_DELAY cycles later, so err_first marks the first error of
  // a window and the cycle in which the previous error sums are final.
  logic [CYCLE_W-1:0] cycle;
  logic               err_first;
  logic               last;
  logic               restart;

  always_ff @(posedge clk) begin
    if (win_first) begin
      cycle <= CYCLE_W'(1);
    end else begin
      cycle <= cycle + CYCLE_W'(1);
    end
  end

  // err_first is decoded from the count one cycle ahead, so the wide select
  // of the error integrators starts at a register.
  always_ff @(posedge clk) begin
    if (win_first) begin
      err_first <= (ERROR_DELAY == 1);
    end else begin
      err_first <= (cycle == CYCLE_W'(ERROR_DELAY - 1));
    end
  end

  // last marks pair 31. The basis integrators restart after it and on every
  // edge without capturing, with the select behind the adder, so the wide
  // restart fanout runs beside the carry chain.
  always_ff @(posedge clk) begin
    if (!capturing) begin
      last <= 1'b0;
    end else begin
      last <= ~win_first & (cycle == CYCLE_W'(WINDOW_CYCLES - 2));
    end
  end

  assign restart = last | ~capturing;

  // --------------------------------------------------------------------------
  // Basis integrators
  // --------------------------------------------------------------------------

  // The carry chain of every integrator is split at bit SPLIT. The borrow out
  // of the lower part is registered and enters the upper part one cycle
  // later, so an integrator holds r = (high - borrow) 2^SPLIT + low. The upper
  // part takes v_high - high + borrow, formed as (v_high + 1) + ~high with the
  // borrow as carry-in. The window result is captured in this form and
  // resolved in the cycles after the window ends.
  localparam int BASIS_SPLIT  = 10;
  localparam int BASIS_HIGH_W = BASIS_ACC_W - BASIS_SPLIT;

  // Tap m of lane 1 is tap m-1 of lane 0 in the same cycle, so the Q sum of
  // tap m is minus the I sum of tap m-1. Only tap 0 has its own Q integrator,
  // which is channel NB + order. The others take -I from the I result one
  // cycle after the window ends: the complement plus one, plus one more when
  // the I sum sat exactly on a rounding tie.
  localparam int CHANNELS = NB + ORDERS;

  logic [BASIS_W-1:0] window  [CHANNELS];
  logic [BASIS_W-1:0] hold_i  [NB];
  logic [BASIS_W-1:0] value_q [NB];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_basis
    localparam int                     INDEX = (c < NB) ? c : NB + (c - NB) * TAPS;
    localparam logic [BASIS_ACC_W-1:0] START = (c < NB) ? ~BASIS_HALF : BASIS_HALF;

    logic [BASIS_ACC_W-1:0]             value;
    logic [BASIS_HIGH_W-1:0]            value_high;
    logic [BASIS_SPLIT:0]               low_next;
    logic [BASIS_HIGH_W:0]              high_next;
    logic [BASIS_SPLIT-1:0]             low;
    logic [BASIS_HIGH_W-1:0]            high;
    logic                               borrow;
    logic [BASIS_HIGH_W-1:0]            end_high;
    logic                               end_borrow;
    logic [BASIS_SPLIT-BASIS_SHIFT-1:0] end_low;

    assign value      = BASIS_ACC_W'($signed(basis14[INDEX*BASIS_W +: BASIS_W]));
    assign value_high = value[BASIS_ACC_W-1:BASIS_SPLIT] + BASIS_HIGH_W'(1);
    assign low_next   = {1'b0, value[BASIS_SPLIT-1:0]} - {1'b0, low};
    assign high_next  = {value_high, 1'b1} + {~high, borrow};

    always_ff @(posedge clk) begin
      if (restart) begin
        low    <= START[BASIS_SPLIT-1:0];
        high   <= START[BASIS_ACC_W-1:BASIS_SPLIT];
        borrow <= 1'b0;
      end else begin
        low    <= low_next[BASIS_SPLIT-1:0];
        high   <= high_next[BASIS_HIGH_W:1];
        borrow <= low_next[BASIS_SPLIT];
      end
    end

    // Window result, held until the error sums are final
    always_ff @(posedge clk) begin
      if (last) begin
        end_high   <= high_next[BASIS_HIGH_W:1];
        end_borrow <= low_next[BASIS_SPLIT];
        end_low    <= low_next[BASIS_SPLIT-1:BASIS_SHIFT];
      end
    end

    assign window[c] = {end_high - BASIS_HIGH_W'(end_borrow), end_low};

    if (c < NB && c % TAPS < TAPS - 1) begin : g_tie
      logic tie;

      always_ff @(posedge clk) begin
        if (last) begin
          tie <= &low_next[BASIS_SHIFT-1:0];
        end
      end
    end
  end

  // I results are inverted, because r ends at -(sum + half) - 1
  for (genvar i = 0; i < NB; i++) begin : g_value
    assign hold_i[i] = ~window[i];

    if (i % TAPS == 0) begin : g_own_q
      assign value_q[i] = window[NB + i / TAPS];
    end else begin : g_mirror_q
      logic [BASIS_W-1:0] mirror_q;

      always_ff @(posedge clk) begin
        mirror_q <= window[i-1] + (g_basis[i-1].g_tie.tie ? BASIS_W'(2) : BASIS_W'(1));
      end

      assign value_q[i] = mirror_q;
    end
  end

  // --------------------------------------------------------------------------
  // Error integrators
  // --------------------------------------------------------------------------

  // Split as the basis integrators. The start value is the first error plus
  // the offset of the rounding half. The carry out of its lower part is not
  // added. Instead the upper part starts one higher and the borrow is the
  // inverted carry, so the start needs no full-width add.
  localparam int ERROR_SPLIT  = 9;
  localparam int ERROR_HIGH_W = ERROR_ACC_W - ERROR_SPLIT;

  logic [COR_W-1:0]   error      [2];
  logic [ERROR_W-1:0] err_window [2];
  logic [ERROR_W-1:0] err_hold_q;

  assign error[0] = err0;
  assign error[1] = err1;

  for (genvar lane = 0; lane < 2; lane++) begin : g_error
    localparam logic [ERROR_ACC_W-1:0] START = (lane == 0) ? ERROR_HALF + ERROR_ACC_W'(1) : -ERROR_HALF;

    logic [ERROR_ACC_W-1:0]  value;
    logic [ERROR_HIGH_W-1:0] value_high;
    logic [ERROR_SPLIT:0]    low_next;
    logic [ERROR_HIGH_W:0]   high_next;
    logic [ERROR_SPLIT:0]    start_low;
    logic [ERROR_HIGH_W-1:0] start_high;
    logic [ERROR_SPLIT-1:0]  low;
    logic [ERROR_HIGH_W-1:0] high;
    logic                    borrow;

    assign value      = ERROR_ACC_W'($signed(error[lane]));
    assign value_high = value[ERROR_ACC_W-1:ERROR_SPLIT] + ERROR_HIGH_W'(1);
    assign low_next   = {1'b0, value[ERROR_SPLIT-1:0]} - {1'b0, low};
    assign high_next  = {value_high, 1'b1} + {~high, borrow};
    assign start_low  = {1'b0, value[ERROR_SPLIT-1:0]} + {1'b0, START[ERROR_SPLIT-1:0]};
    assign start_high = value_high + START[ERROR_ACC_W-1:ERROR_SPLIT];

    always_ff @(posedge clk) begin
      if (err_first) begin
        low    <= start_low[ERROR_SPLIT-1:0];
        high   <= start_high;
        borrow <= ~start_low[ERROR_SPLIT];
      end else begin
        low    <= low_next[ERROR_SPLIT-1:0];
        high   <= high_next[ERROR_HIGH_W:1];
        borrow <= low_next[ERROR_SPLIT];
      end
    end

    assign err_window[lane] = {high - ERROR_HIGH_W'(borrow), low[ERROR_SPLIT-1:ERROR_SHIFT]};
  end

  // Q error, kept for the second row after the integrator restarts
  always_ff @(posedge clk) begin
    if (err_first) begin
      err_hold_q <= err_window[1];
    end
  end

  // --------------------------------------------------------------------------
  // Window control
  // --------------------------------------------------------------------------

  // Control state clears on every edge without capturing. The gate opens
  // one edge before the first window and closes one edge after the last
  // row, so a capture never starts from stale state.
  logic window_ok;
  logic window_kept;
  logic keep;
  logic write_i;
  logic write_q;

  assign window_kept = window_ok & basis_hist;

  always_ff @(posedge clk) begin
    if (rst || !capturing) begin
      window_ok   <= 1'b1;
      keep        <= 1'b0;
      win_discard <= 1'b0;
      write_i     <= 1'b0;
      write_q     <= 1'b0;
    end else begin
      if (last) begin
        window_ok   <= 1'b1;
        keep        <= window_kept;
        win_discard <= ~window_kept;
      end else begin
        window_ok   <= window_kept;
        win_discard <= 1'b0;
      end
      write_i <= keep & (cycle == CYCLE_W'(ERROR_DELAY - 1));
      write_q <= write_i;
    end
  end

  assign row_valid = write_i | write_q;

  // --------------------------------------------------------------------------
  // Row assembly
  // --------------------------------------------------------------------------

  logic [ERROR_W-1:0] row_error;

  assign row_error = write_q ? err_hold_q : ~err_window[0];

  for (genvar j = 0; j < CAP_RAMS; j++) begin : g_word
    for (genvar k = 0; k < 4; k++) begin : g_field
      if (4*j + k < NB) begin : g_basis
        assign row_data[j*CAP_WORD_W + k*BASIS_W +: BASIS_W] = write_q ? value_q[4*j+k] : hold_i[4*j+k];
      end else begin : g_unused
        assign row_data[j*CAP_WORD_W + k*BASIS_W +: BASIS_W] = '0;
      end
    end
    assign row_data[j*CAP_WORD_W + 4*BASIS_W +: 4] = row_error[4*j +: 4];
    assign row_data[j*CAP_WORD_W + 4*BASIS_W + 4 +: 4] = 4'b0000;
  end

endmodule
