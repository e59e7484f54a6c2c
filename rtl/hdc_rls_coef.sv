// ============================================================================
// hdc_rls_coef.sv : RLS handshakes and requests on the always-on clock
// ============================================================================

// Everything here runs on g_adp_base, because it must work while the
// engine's own clock is stopped: the coefficient request toggle and its
// acknowledge, the commands waiting for the engine, and the enable request
// of g_adp_rls.

module hdc_rls_coef
  import hdc_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               peer_rst,

  // Coefficient load, to and from dp_clk
  output logic               coef_req,
  input  logic               coef_ack,
  input  logic               send,
  output logic               outstanding,

  // Commands from the register link
  input  logic               init,
  input  logic               coef_we,
  input  logic [3:0]         coef_index,
  input  logic [COEF_W-1:0]  coef_wdata,

  // Requests held for the engine
  output logic               init_pending,
  input  logic               init_taken,
  output logic               coef_pending,
  output logic [3:0]         pending_index,
  output logic [COEF_W-1:0]  pending_data,
  input  logic               coef_taken,
  output logic               resync_pending,
  input  logic               resync_taken,

  // Engine clock request
  input  logic               block_ready,
  input  logic               engine_busy,
  output logic               rls_req
);

  // --------------------------------------------------------------------------
  // Coefficient request toggle and acknowledge
  // --------------------------------------------------------------------------

  logic ack_sync;

  hdc_sync #(.W(1)) u_ack_sync (
    .clk (clk),
    .d   (coef_ack),
    .q   (ack_sync)
  );

  // While dp is in reset the toggle is held at zero, as dp clears its own
  // acknowledge then, and both sides restart from zero.
  always_ff @(posedge clk) begin
    if (rst || peer_rst) begin
      coef_req <= 1'b0;
    end else if (send) begin
      coef_req <= ~coef_req;
    end
  end

  assign outstanding = coef_req ^ ack_sync;

  // --------------------------------------------------------------------------
  // Commands waiting for the engine
  // --------------------------------------------------------------------------

  // A COEF write to an index at or above NB names no coefficient and is
  // dropped here, because the engine has no ring entry for it.
  logic coef_write;

  assign coef_write = coef_we & (5'(coef_index) < 5'(NB));

  always_ff @(posedge clk) begin
    if (rst) begin
      init_pending <= 1'b0;
      coef_pending <= 1'b0;
    end else begin
      init_pending <= init | (init_pending & ~init_taken);
      coef_pending <= coef_write | (coef_pending & ~coef_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (coef_write) begin
      pending_index <= coef_index;
      pending_data  <= coef_wdata;
    end
  end

  // After either reset the shadow is sent again and the buffer released, so
  // the dp side starts from a known coefficient set.
  always_ff @(posedge clk) begin
    if (rst || peer_rst) begin
      resync_pending <= 1'b1;
    end else if (resync_taken) begin
      resync_pending <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Enable request for g_adp_rls
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      rls_req <= 1'b1;
    end else begin
      rls_req <= engine_busy | init_pending | coef_pending | (resync_pending & ~peer_rst) | block_ready;
    end
  end

endmodule
