// ============================================================================
// hdc_link_dp.sv : Register channel receiver in the dp_clk domain
// ============================================================================

module hdc_link_dp (
  input  logic        clk,
  input  logic        rst,
  input  logic        peer_rst,

  input  logic        req,
  input  logic [39:0] cmd,
  output logic        ack,
  output logic [31:0] rsp,

  output logic        corr_en,
  output logic        capture_en,
  input  logic [31:0] cap_status
);

  localparam logic [5:0] ADDR_CTRL    = 6'h01;
  localparam int         CLEAR_EDGE   = 10;

  // --------------------------------------------------------------------------
  // Request detection
  // --------------------------------------------------------------------------

  logic req_sync;
  logic ack_q;
  logic pending;
  logic cmd_write;

  hdc_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  assign pending   = (req_sync != ack_q) & ~rst & ~peer_rst;
  assign cmd_write = cmd[39];

  // --------------------------------------------------------------------------
  // Acknowledge toggle
  // --------------------------------------------------------------------------

  // In this domain's own reset the toggle clears only at the tenth edge,
  // about 9.4 ns in, so that hclk sees the reset flag before it moves.
  logic [CLEAR_EDGE-2:0] reset_age;

  always_ff @(posedge clk) begin
    reset_age <= {reset_age[CLEAR_EDGE-3:0], rst};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      if (reset_age[CLEAR_EDGE-2]) begin
        ack_q <= 1'b0;
      end
    end else if (peer_rst) begin
      ack_q <= 1'b0;
    end else if (pending) begin
      ack_q <= req_sync;
    end
  end

  assign ack = ack_q;

  // --------------------------------------------------------------------------
  // Control copies and readback
  // --------------------------------------------------------------------------

  // CTRL writes and CAPSTAT reads are the only requests sent to this domain.
  always_ff @(posedge clk) begin
    if (rst) begin
      corr_en    <= 1'b1;
      capture_en <= 1'b0;
    end else if (pending & cmd_write & (cmd[38:33] == ADDR_CTRL)) begin
      corr_en    <= cmd[1];
      capture_en <= cmd[0];
    end
  end

  always_ff @(posedge clk) begin
    if (pending & ~cmd_write) begin
      rsp <= cap_status;
    end
  end

endmodule
