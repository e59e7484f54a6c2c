// ============================================================================
// hdc_regs.sv : Control registers and request channels to adp and dp
// ============================================================================

module hdc_regs
  import hdc_pkg::*;
(
  input  logic        hclk,
  input  logic        rst,
  input  logic        dp_in_rst,
  input  logic        adp_in_rst,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic        reg_error,
  output logic [31:0] reg_rdata,

  output logic        adp_req,
  output logic [39:0] adp_cmd,
  input  logic        adp_ack,
  input  logic [31:0] adp_rsp,

  output logic        dp_req,
  output logic [39:0] dp_cmd,
  input  logic        dp_ack,
  input  logic [31:0] dp_rsp
);

  // The low byte tells the block sizes apart: 01 at three taps, 02 at four.
  localparam logic [31:0] ID_VALUE     = 32'h4844_4300 | 32'(TAPS - 2);
  localparam logic [1:0]  CTRL_RESET   = 2'b10;
  localparam logic [15:0] LAMBDA_RESET = 16'hFF7C;

  localparam logic [5:0]  ADDR_ID      = 6'h00;
  localparam logic [5:0]  ADDR_CTRL    = 6'h01;
  localparam logic [5:0]  ADDR_LAMBDA  = 6'h02;
  localparam logic [5:0]  ADDR_CMD     = 6'h03;
  localparam logic [5:0]  ADDR_STATUS  = 6'h04;
  localparam logic [5:0]  ADDR_ROWCYC  = 6'h05;
  localparam logic [5:0]  ADDR_CAPSTAT = 6'h06;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic is_id;
  logic is_ctrl;
  logic is_lambda;
  logic is_cmd;
  logic is_status;
  logic is_rowcyc;
  logic is_capstat;
  logic is_coef;
  logic mapped;

  assign is_id      = (reg_addr == ADDR_ID);
  assign is_ctrl    = (reg_addr == ADDR_CTRL);
  assign is_lambda  = (reg_addr == ADDR_LAMBDA);
  assign is_cmd     = (reg_addr == ADDR_CMD);
  assign is_status  = (reg_addr == ADDR_STATUS);
  assign is_rowcyc  = (reg_addr == ADDR_ROWCYC);
  assign is_capstat = (reg_addr == ADDR_CAPSTAT);
  assign is_coef    = (reg_addr[5:4] == 2'b01) & (32'(reg_addr[3:0]) < NB);
  assign mapped     = ((reg_addr[5:3] == 3'b000) & ~(&reg_addr[2:0])) | is_coef;

  // --------------------------------------------------------------------------
  // Access classes
  // --------------------------------------------------------------------------

  logic [1:0]  ctrl_q;
  logic [15:0] lambda_q;

  logic local_read;
  logic ignored_write;
  logic to_adp;
  logic to_dp;
  logic ctrl_write;
  logic refuse;
  logic immediate;

  assign local_read    = ~reg_write & (is_id | is_ctrl | is_lambda | is_cmd);
  assign ignored_write = reg_write & (is_id | is_status | is_rowcyc | is_capstat);
  assign to_adp        = reg_write ? (is_ctrl | is_lambda | is_cmd | is_coef)
                                   : (is_status | is_rowcyc | is_coef);
  assign to_dp         = ~reg_write & is_capstat;
  assign ctrl_write    = reg_write & is_ctrl;

  // COEF writes are refused while adaptation runs, because the engine owns
  // the coefficients then.
  assign refuse = ~mapped
                | (to_adp & adp_in_rst)
                | (to_dp & dp_in_rst)
                | (ctrl_write & dp_in_rst)
                | (reg_write & is_coef & ctrl_q[0]);

  assign immediate = local_read | ignored_write | refuse;

  // --------------------------------------------------------------------------
  // Channel state
  // --------------------------------------------------------------------------

  // The request toggles are cleared only from the third edge of the hclk
  // reset, so that each receiver sees its peer flag before the toggle moves
  // and never takes the clear for a new request.
  logic [1:0] rst_delay;
  logic       hold;

  always_ff @(posedge hclk) begin
    rst_delay <= {rst_delay[0], rst};
  end

  assign hold = rst | rst_delay[1];

  logic adp_req_q;
  logic dp_req_q;
  logic adp_ack_sync;
  logic dp_ack_sync;
  logic adp_idle;
  logic dp_idle;
  logic adp_free;
  logic dp_free;

  hdc_sync u_adp_ack_sync (
    .clk (hclk),
    .d   (adp_ack),
    .q   (adp_ack_sync)
  );

  hdc_sync u_dp_ack_sync (
    .clk (hclk),
    .d   (dp_ack),
    .q   (dp_ack_sync)
  );

  assign adp_idle = (adp_req_q == adp_ack_sync);
  assign dp_idle  = (dp_req_q == dp_ack_sync);
  assign adp_free = ~hold & ~adp_in_rst & adp_idle;
  assign dp_free  = ~hold & ~dp_in_rst & dp_idle;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ADP,
    WAIT_DP,
    DONE
  } state_t;

  state_t state;
  logic   resend_q;
  logic   then_dp_q;
  logic   dp_leg_q;
  logic   error_q;
  logic   open_access;
  logic   resend_adp_ctrl;
  logic   resend_adp_lambda;
  logic   resend_dp_ctrl;

  logic   idle;
  logic   want_adp_ctrl;
  logic   want_adp_lambda;
  logic   want_dp_ctrl;
  logic   want_access_adp;
  logic   want_access_dp;
  logic   issue_leg;
  logic   issue_adp_ctrl;
  logic   issue_adp_lambda;
  logic   issue_dp_ctrl;
  logic   issue_access_adp;
  logic   issue_access_dp;
  logic   issue_adp;
  logic   issue_dp;

  // One transfer is in flight at a time. The second CTRL leg goes first,
  // then held state that waits to be resent, then the new access. An access
  // waits only for resends to its own domain, so a domain held in reset
  // never blocks the other.
  assign idle            = (state == IDLE) & ~dp_leg_q;
  assign open_access     = ((state != IDLE) & ~resend_q) | dp_leg_q;
  assign want_adp_ctrl   = resend_adp_ctrl & adp_free;
  assign want_adp_lambda = resend_adp_lambda & adp_free;
  assign want_dp_ctrl    = resend_dp_ctrl & dp_free;
  assign want_access_adp = reg_req & ~immediate & to_adp & adp_free
                         & ~resend_adp_ctrl & ~resend_adp_lambda;
  assign want_access_dp  = reg_req & ~immediate & to_dp & dp_free
                         & ~resend_dp_ctrl;

  assign issue_leg        = (state == IDLE) & dp_leg_q & dp_free;
  assign issue_adp_ctrl   = idle & want_adp_ctrl;
  assign issue_adp_lambda = idle & want_adp_lambda & ~want_adp_ctrl;
  assign issue_dp_ctrl    = idle & want_dp_ctrl & ~want_adp_ctrl & ~want_adp_lambda;
  assign issue_access_adp = idle & want_access_adp & ~want_dp_ctrl;
  assign issue_access_dp  = idle & want_access_dp & ~want_adp_ctrl & ~want_adp_lambda
                          & ~want_access_adp;
  assign issue_adp        = issue_adp_ctrl | issue_adp_lambda | issue_access_adp;
  assign issue_dp         = issue_leg | issue_dp_ctrl | issue_access_dp;

  always_ff @(posedge hclk) begin
    if (rst) begin
      state     <= IDLE;
      resend_q  <= 1'b0;
      then_dp_q <= 1'b0;
      dp_leg_q  <= 1'b0;
      error_q   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (dp_leg_q & dp_in_rst) begin
            state    <= DONE;
            dp_leg_q <= 1'b0;
            error_q  <= 1'b1;
          end else if (issue_adp) begin
            state     <= WAIT_ADP;
            resend_q  <= ~issue_access_adp;
            then_dp_q <= issue_access_adp & ctrl_write;
          end else if (issue_dp) begin
            state    <= WAIT_DP;
            resend_q <= issue_dp_ctrl;
            dp_leg_q <= 1'b0;
          end
        end
        WAIT_ADP: begin
          if (adp_in_rst & resend_q) begin
            state <= IDLE;
          end else if (adp_in_rst) begin
            state   <= DONE;
            error_q <= 1'b1;
          end else if (adp_idle) begin
            if (resend_q) begin
              state <= IDLE;
            end else if (then_dp_q) begin
              state    <= IDLE;
              dp_leg_q <= 1'b1;
            end else begin
              state   <= DONE;
              error_q <= 1'b0;
            end
          end
        end
        WAIT_DP: begin
          if ((dp_in_rst | dp_idle) & resend_q) begin
            state <= IDLE;
          end else if (dp_in_rst | dp_idle) begin
            state   <= DONE;
            error_q <= dp_in_rst;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Held control state and resend flags
  // --------------------------------------------------------------------------

  // The registers take a write when it is sent to adp, and keep it if the
  // transfer is then cut short by a reset. The resend delivers it later.
  always_ff @(posedge hclk) begin
    if (rst) begin
      ctrl_q   <= CTRL_RESET;
      lambda_q <= LAMBDA_RESET;
    end else if (issue_access_adp & ctrl_write) begin
      ctrl_q   <= reg_wdata[1:0];
    end else if (issue_access_adp & reg_write & is_lambda) begin
      lambda_q <= reg_wdata[15:0];
    end
  end

  // A resend flag is set while hclk or its domain is in reset, and cleared
  // when its word is sent. The second CTRL leg carries the same word as the
  // dp resend, so it clears that flag too.
  always_ff @(posedge hclk) begin
    if (rst | adp_in_rst) begin
      resend_adp_ctrl   <= 1'b1;
      resend_adp_lambda <= 1'b1;
    end else begin
      resend_adp_ctrl   <= resend_adp_ctrl & ~issue_adp_ctrl;
      resend_adp_lambda <= resend_adp_lambda & ~issue_adp_lambda;
    end
  end

  // A CTRL write cut short by an adp reset never reached dp, so dp gets the
  // word as a resend.
  always_ff @(posedge hclk) begin
    if (rst | dp_in_rst | ((state == WAIT_ADP) & adp_in_rst & then_dp_q)) begin
      resend_dp_ctrl <= 1'b1;
    end else begin
      resend_dp_ctrl <= resend_dp_ctrl & ~(issue_dp_ctrl | issue_leg);
    end
  end

  // --------------------------------------------------------------------------
  // Request toggles and held command
  // --------------------------------------------------------------------------

  logic        cmd_write_q;
  logic [5:0]  cmd_addr_q;
  logic [31:0] cmd_data_q;

  always_ff @(posedge hclk) begin
    if (rst_delay[1] | adp_in_rst) begin
      adp_req_q <= 1'b0;
    end else if (issue_adp) begin
      adp_req_q <= ~adp_req_q;
    end
  end

  always_ff @(posedge hclk) begin
    if (rst_delay[1] | dp_in_rst) begin
      dp_req_q <= 1'b0;
    end else if (issue_dp) begin
      dp_req_q <= ~dp_req_q;
    end
  end

  // The command word stays put from the toggle to its acknowledge, because
  // only one transfer is in flight and the second CTRL leg reuses it.
  always_ff @(posedge hclk) begin
    if (issue_adp_ctrl | issue_dp_ctrl) begin
      cmd_write_q <= 1'b1;
      cmd_addr_q  <= ADDR_CTRL;
      cmd_data_q  <= {30'd0, ctrl_q};
    end else if (issue_adp_lambda) begin
      cmd_write_q <= 1'b1;
      cmd_addr_q  <= ADDR_LAMBDA;
      cmd_data_q  <= {16'd0, lambda_q};
    end else if (issue_access_adp | issue_access_dp) begin
      cmd_write_q <= reg_write;
      cmd_addr_q  <= reg_addr;
      cmd_data_q  <= reg_wdata;
    end
  end

  assign adp_req = adp_req_q;
  assign dp_req  = dp_req_q;
  assign adp_cmd = {cmd_write_q, cmd_addr_q, 1'b0, cmd_data_q};
  assign dp_cmd  = {cmd_write_q, cmd_addr_q, 1'b0, cmd_data_q};

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  // Read data from a link is held by its domain until the next request, and
  // is sampled only once the acknowledge has passed the synchronizer.
  logic [31:0] rdata_q;
  logic [31:0] local_data;

  always_ff @(posedge hclk) begin
    if ((state == WAIT_ADP) & adp_idle) begin
      rdata_q <= adp_rsp;
    end else if ((state == WAIT_DP) & dp_idle) begin
      rdata_q <= dp_rsp;
    end
  end

  always_comb begin
    local_data = '0;
    if (is_id) begin
      local_data = ID_VALUE;
    end else if (is_ctrl) begin
      local_data = {30'd0, ctrl_q};
    end else if (is_lambda) begin
      local_data = {16'd0, lambda_q};
    end
  end

  assign reg_done  = (state == DONE) | (reg_req & ~open_access & immediate);
  assign reg_error = (state == DONE) ? error_q : refuse;
  assign reg_rdata = (state == DONE) ? rdata_q : local_data;

endmodule
