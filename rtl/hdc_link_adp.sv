// ============================================================================
// hdc_link_adp.sv : Register channel receiver in the adp_clk domain
// ============================================================================

module hdc_link_adp
  import hdc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  peer_rst,

  input  logic                  req,
  input  logic [39:0]           cmd,
  output logic                  ack,
  output logic [31:0]           rsp,

  output logic                  adapt_en,
  output logic [LAMBDA_W-1:0]   lambda,
  output logic                  init,
  output logic                  coef_we,
  output logic [3:0]            coef_index,
  output logic [COEF_W-1:0]     coef_wdata,

  input  logic [NB*COEF_W-1:0]  shadow,
  input  logic [31:0]           status,
  input  logic [31:0]           row_cycles
);

  localparam logic [5:0]          ADDR_CTRL    = 6'h01;
  localparam logic [5:0]          ADDR_LAMBDA  = 6'h02;
  localparam logic [5:0]          ADDR_CMD     = 6'h03;
  localparam logic [5:0]          ADDR_STATUS  = 6'h04;
  localparam logic [5:0]          ADDR_ROWCYC  = 6'h05;
  localparam logic [LAMBDA_W-1:0] LAMBDA_RESET = 16'hFF7C;
  localparam logic [LAMBDA_W-1:0] LAMBDA_MIN   = 16'h8000;
  localparam int                  CLEAR_EDGE   = 8;

  // --------------------------------------------------------------------------
  // Request detection
  // --------------------------------------------------------------------------

  logic        req_sync;
  logic        ack_q;
  logic        pending;
  logic        cmd_write;
  logic [5:0]  cmd_addr;
  logic [31:0] cmd_data;
  logic        is_coef;

  hdc_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  assign pending   = (req_sync != ack_q) & ~rst & ~peer_rst;
  assign cmd_write = cmd[39];
  assign cmd_addr  = cmd[38:33];
  assign cmd_data  = cmd[31:0];
  assign is_coef   = (cmd_addr[5:4] == 2'b01);

  // --------------------------------------------------------------------------
  // Acknowledge toggle
  // --------------------------------------------------------------------------

  // In this domain's own reset the toggle clears only at the eighth edge,
  // about 9.4 ns in. hclk then sees the reset flag before the toggle moves,
  // so a request in flight ends with ERROR rather than a false acknowledge.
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
  // Control copies and command pulses
  // --------------------------------------------------------------------------

  // A forgetting factor below one half is raised to one half here, so the
  // engine never sees it.
  always_ff @(posedge clk) begin
    if (rst) begin
      adapt_en <= 1'b0;
      lambda   <= LAMBDA_RESET;
      init     <= 1'b0;
      coef_we  <= 1'b0;
    end else begin
      init    <= pending & cmd_write & (cmd_addr == ADDR_CMD) & cmd_data[0];
      coef_we <= pending & cmd_write & is_coef;
      if (pending & cmd_write & (cmd_addr == ADDR_CTRL)) begin
        adapt_en <= cmd_data[0];
      end
      if (pending & cmd_write & (cmd_addr == ADDR_LAMBDA)) begin
        lambda <= cmd_data[15] ? cmd_data[15:0] : LAMBDA_MIN;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pending & cmd_write & is_coef) begin
      coef_index <= cmd_addr[3:0];
      coef_wdata <= cmd_data[COEF_W-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Readback
  // --------------------------------------------------------------------------

  logic [COEF_W-1:0] coef_read;
  logic [31:0]       readback;

  assign coef_read = shadow[cmd_addr[3:0]*COEF_W +: COEF_W];

  always_comb begin
    readback = '0;
    if (cmd_addr == ADDR_STATUS) begin
      readback = status;
    end else if (cmd_addr == ADDR_ROWCYC) begin
      readback = row_cycles;
    end else if (is_coef) begin
      readback = {{(32-COEF_W){coef_read[COEF_W-1]}}, coef_read};
    end
  end

  always_ff @(posedge clk) begin
    if (pending & ~cmd_write) begin
      rsp <= readback;
    end
  end

endmodule
