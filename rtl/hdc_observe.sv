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

  assign err_first = (cycle == CYCLE_W'(ERROR_DELAY));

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

  // Tap m of lane 1 is tap m-1 of lane 0 in the same cycle, so the Q sum of
  // tap m is minus the I sum of tap m-1. Only tap 0 has its own Q integrator.
  // The others take -I from the I result: the complement plus one, plus one
  // more when the I sum sat exactly on a rounding tie.
  logic [BASIS_W-1:0] hold_i  [NB];
  logic [BASIS_W-1:0] value_q [NB];

  for (genvar i = 0; i < NB; i++) begin : g_basis
    localparam int TAP = i % TAPS;

    logic signed [BASIS_W-1:0] input_i;
    logic [BASIS_ACC_W-1:0]    acc_i;
    logic [BASIS_ACC_W-1:0]    sum_i;

    assign input_i = basis14[i*BASIS_W +: BASIS_W];
    assign sum_i   = BASIS_ACC_W'(input_i) + ~acc_i + BASIS_ACC_W'(1);

    always_ff @(posedge clk) begin
      if (restart) begin
        acc_i <= ~BASIS_HALF;
      end else begin
        acc_i <= sum_i;
      end
    end

    // Window result, held until the error sums are final
    always_ff @(posedge clk) begin
      if (last) begin
        hold_i[i] <= ~sum_i[BASIS_ACC_W-1:BASIS_SHIFT];
      end
    end

    if (TAP == 0) begin : g_own_q
      logic signed [BASIS_W-1:0] input_q;
      logic [BASIS_ACC_W-1:0]    acc_q;
      logic [BASIS_ACC_W-1:0]    sum_q;
      logic [BASIS_W-1:0]        hold_q;

      assign input_q = basis14[(NB+i)*BASIS_W +: BASIS_W];
      assign sum_q   = BASIS_ACC_W'(input_q) + ~acc_q + BASIS_ACC_W'(1);

      always_ff @(posedge clk) begin
        if (restart) begin
          acc_q <= BASIS_HALF;
        end else begin
          acc_q <= sum_q;
        end
      end

      always_ff @(posedge clk) begin
        if (last) begin
          hold_q <= sum_q[BASIS_ACC_W-1:BASIS_SHIFT];
        end
      end

      assign value_q[i] = hold_q;
    end else begin : g_mirror_q
      assign value_q[i] = ~hold_i[i-1] + (g_basis[i-1].g_tie.tie ? BASIS_W'(2) : BASIS_W'(1));
    end

    if (TAP < TAPS - 1) begin : g_tie
      logic tie;

      always_ff @(posedge clk) begin
        if (last) begin
          tie <= &sum_i[BASIS_SHIFT-1:0];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Error integrators
  // --------------------------------------------------------------------------

  logic [ERROR_ACC_W-1:0] err_acc_i;
  logic [ERROR_ACC_W-1:0] err_acc_q;
  logic [ERROR_ACC_W-1:0] err_back_i;
  logic [ERROR_ACC_W-1:0] err_back_q;
  logic [ERROR_W-1:0]     err_hold_q;

  assign err_back_i = err_first ? ERROR_HALF : ~err_acc_i;
  assign err_back_q = err_first ? ~ERROR_HALF : ~err_acc_q;

  always_ff @(posedge clk) begin
    err_acc_i <= ERROR_ACC_W'(signed'(err0)) + err_back_i + ERROR_ACC_W'(1);
    err_acc_q <= ERROR_ACC_W'(signed'(err1)) + err_back_q + ERROR_ACC_W'(1);
  end

  // Q error, kept for the second row after the integrator restarts
  always_ff @(posedge clk) begin
    if (err_first) begin
      err_hold_q <= err_acc_q[ERROR_ACC_W-1:ERROR_SHIFT];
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

  assign row_error = write_q ? err_hold_q : ~err_acc_i[ERROR_ACC_W-1:ERROR_SHIFT];

  for (genvar j = 0; j < CAP_RAMS; j++) begin : g_word
    for (genvar k = 0; k < 4; k++) begin : g_field
      assign row_data[j*CAP_WORD_W + k*BASIS_W +: BASIS_W] = write_q ? value_q[4*j+k] : hold_i[4*j+k];
    end
    assign row_data[j*CAP_WORD_W + 4*BASIS_W +: 4] = row_error[4*j +: 4];
    assign row_data[j*CAP_WORD_W + 4*BASIS_W + 4 +: 4] = 4'b0000;
  end

endmodule
