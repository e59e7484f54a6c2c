// ============================================================================
// hdc_capture.sv : Capture buffer, window counter and block handshake
// ============================================================================

module hdc_capture
  import hdc_pkg::*;
(
  // dp_clk side
  input  logic                    clk_dp,
  input  logic                    clk_wr,
  input  logic                    rst_dp,
  input  logic                    dp_peer_rst,
  input  logic                    capture_en,
  input  logic                    coef_changed,
  output logic                    win_first,
  output logic                    capturing,
  output logic                    obs_req,
  input  logic                    row_valid,
  input  logic [ROW_W-1:0]        row_data,
  input  logic                    win_discard,
  output logic [31:0]             status,

  // adp_clk side
  input  logic                    clk_adp,
  input  logic                    clk_rd,
  input  logic                    rst_adp,
  input  logic                    adp_peer_rst,
  output logic                    block_ready,
  input  logic                    rd_en,
  input  logic [ROW_ADDR_W-1:0]   rd_addr,
  output logic [ROW_W-1:0]        rd_data,
  input  logic                    release_block,

  input  logic                    shift_en
);

  localparam int CYCLE_W      = $clog2(WINDOW_CYCLES);
  localparam int PHASE_W      = $clog2(WINDOW_CYCLES * BLOCK_WINDOWS);
  localparam int BLOCK_CYCLES = WINDOW_CYCLES * BLOCK_WINDOWS;

  // The start is decided DECIDE_LEAD cycles ahead of the block boundary:
  // one cycle for obs_req, one for the enable register in the top and one
  // gated edge before the first window.
  localparam int DECIDE_LEAD  = 3;
  localparam int QUIET_DECIDE = COEF_QUIET_CYCLES - DECIDE_LEAD;
  localparam int QUIET_W      = $clog2(QUIET_DECIDE + 1);

  // --------------------------------------------------------------------------
  // Window phase
  // --------------------------------------------------------------------------

  // Phase 0 is the first pair of window 0 at the basis output. The counter
  // is 0 in the first cycle after the synchronized reset and never stops.
  logic [PHASE_W-1:0] phase;
  logic               at_decide;
  logic               at_boundary_next;

  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      phase     <= '0;
      win_first <= 1'b1;
    end else begin
      phase     <= phase + PHASE_W'(1);
      win_first <= (phase[CYCLE_W-1:0] == '1);
    end
  end

  assign at_decide        = (phase == PHASE_W'(BLOCK_CYCLES - DECIDE_LEAD));
  assign at_boundary_next = (phase == PHASE_W'(BLOCK_CYCLES - 1));

  // --------------------------------------------------------------------------
  // Coefficient quiet time
  // --------------------------------------------------------------------------

  // quiet counts the cycles without coef_changed before this one, up to the
  // figure that the decision needs. Reset counts as a change.
  logic [QUIET_W-1:0] quiet;
  logic               quiet_ok;

  always_ff @(posedge clk_dp) begin
    if (rst_dp || coef_changed) begin
      quiet <= '0;
    end else if (quiet != QUIET_W'(QUIET_DECIDE)) begin
      quiet <= quiet + QUIET_W'(1);
    end
  end

  assign quiet_ok = (quiet == QUIET_W'(QUIET_DECIDE)) & ~coef_changed;

  // --------------------------------------------------------------------------
  // Buffer released toggle, adp to dp
  // --------------------------------------------------------------------------

  logic release_toggle;
  logic release_sync;
  logic release_late;
  logic release_last;
  logic release_event;

  hdc_sync #(.W(1)) u_release_sync (
    .clk (clk_dp),
    .d   (release_toggle),
    .q   (release_sync)
  );

  // The third stage makes a toggle cleared by the adp reset arrive no earlier
  // than dp_peer_rst, so that clear is never taken for a release.
  always_ff @(posedge clk_dp) begin
    if (rst_dp || dp_peer_rst) begin
      release_late <= 1'b0;
      release_last <= 1'b0;
    end else begin
      release_late <= release_sync;
      release_last <= release_late;
    end
  end

  assign release_event = release_late ^ release_last;

  // --------------------------------------------------------------------------
  // Capture control
  // --------------------------------------------------------------------------

  logic                  released;
  logic                  pending;
  logic                  abort;
  logic                  start_ok;
  logic                  write_en;
  logic                  block_done;
  logic                  pending_next;
  logic                  capturing_next;
  logic [ROW_ADDR_W-1:0] write_addr;
  logic                  full_toggle;

  assign abort      = ~capture_en | coef_changed | dp_peer_rst;
  assign start_ok   = at_decide & capture_en & released & quiet_ok & ~pending & ~capturing;
  assign write_en   = row_valid & capturing;
  assign block_done = write_en & (write_addr == '1);

  assign pending_next   = (start_ok | pending) & ~at_boundary_next & ~abort;
  assign capturing_next = ((pending & at_boundary_next) | capturing) & ~block_done & ~abort;

  // A stray release during the last row is dropped, since the engine
  // releases only a block that it has received.
  always_ff @(posedge clk_dp) begin
    if (rst_dp || dp_peer_rst) begin
      released <= 1'b0;
    end else if (block_done) begin
      released <= 1'b0;
    end else if (release_event) begin
      released <= 1'b1;
    end
  end

  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      pending   <= 1'b0;
      capturing <= 1'b0;
      obs_req   <= 1'b0;
    end else begin
      pending   <= pending_next;
      capturing <= capturing_next;
      obs_req   <= pending_next | capturing_next;
    end
  end

  // Row address on the write clock: cleared on the gated edges around a
  // capture, which always see capturing low.
  always_ff @(posedge clk_wr) begin
    if (rst_dp || !capturing) begin
      write_addr <= '0;
    end else if (write_en) begin
      write_addr <= write_addr + ROW_ADDR_W'(1);
    end
  end

  // --------------------------------------------------------------------------
  // Block full toggle, dp to adp
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_dp) begin
    if (rst_dp || dp_peer_rst) begin
      full_toggle <= 1'b0;
    end else if (block_done) begin
      full_toggle <= ~full_toggle;
    end
  end

  // --------------------------------------------------------------------------
  // Status counters
  // --------------------------------------------------------------------------

  logic [15:0] windows_discarded;
  logic [15:0] blocks_captured;

  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      windows_discarded <= '0;
      blocks_captured   <= '0;
    end else begin
      if (win_discard && capturing) begin
        windows_discarded <= windows_discarded + 16'd1;
      end
      if (block_done) begin
        blocks_captured <= blocks_captured + 16'd1;
      end
    end
  end

  assign status = {blocks_captured, windows_discarded};

  // --------------------------------------------------------------------------
  // adp side: block ready and release
  // --------------------------------------------------------------------------

  logic full_sync;
  logic full_late;
  logic full_last;

  hdc_sync #(.W(1)) u_full_sync (
    .clk (clk_adp),
    .d   (full_toggle),
    .q   (full_sync)
  );

  // Third stage as on the dp side, against a toggle cleared by the dp reset
  always_ff @(posedge clk_adp) begin
    if (rst_adp || adp_peer_rst) begin
      full_late      <= 1'b0;
      full_last      <= 1'b0;
      block_ready    <= 1'b0;
      release_toggle <= 1'b0;
    end else begin
      full_late <= full_sync;
      full_last <= full_late;
      if (full_late ^ full_last) begin
        block_ready <= 1'b1;
      end else if (release_block) begin
        block_ready <= 1'b0;
      end
      if (release_block) begin
        release_toggle <= ~release_toggle;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Capture macros
  // --------------------------------------------------------------------------

  for (genvar j = 0; j < CAP_RAMS; j++) begin : g_ram
    cap_ram u_ram (
      .wclk     (clk_wr),
      .wen      (write_en),
      .waddr    (write_addr),
      .wdata    (row_data[j*CAP_WORD_W +: CAP_WORD_W]),
      .rclk     (clk_rd),
      .ren      (rd_en),
      .raddr    (rd_addr),
      .rdata    (rd_data[j*CAP_WORD_W +: CAP_WORD_W]),
      .shift_en (shift_en)
    );
  end

endmodule
