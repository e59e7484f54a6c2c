// ============================================================================
// hdc_filter.sv : Reconstruction filter and coefficient load from adp_clk
// ============================================================================

module hdc_filter
  import hdc_pkg::*;
(
  input  logic                        clk_base,
  input  logic                        clk_pipe,
  input  logic                        clk_coef,
  input  logic                        rst,

  input  logic                        adc_valid,
  input  logic [SAMPLE_W-1:0]         x0,
  input  logic [SAMPLE_W-1:0]         x1,
  input  logic                        x_valid,
  input  logic [2*NB*BASIS_F_W-1:0]   basis10,
  input  logic                        basis_valid,
  input  logic                        corr_en,

  input  logic                        peer_rst,
  input  logic [NB*COEF_W-1:0]        coef_data,
  input  logic                        coef_req,
  output logic                        coef_ack,
  output logic                        coef_changed,

  output logic [COR_W-1:0]            cor_sample0,
  output logic [COR_W-1:0]            cor_sample1,
  output logic                        cor_valid,
  output logic                        pipe_req,
  output logic                        coef_gate_en
);

  // --------------------------------------------------------------------------
  // Coefficient load
  // --------------------------------------------------------------------------

  // coef_data is held by the sender from before the request toggle until the
  // acknowledge, so it is loaded without a synchronizer of its own. The
  // request input is held low while adp_clk is in reset, which clears the
  // synchronizer before the sender starts again from zero.
  logic                 req_sync;
  logic                 req_seen;
  logic                 load;
  logic                 loaded;
  logic [NB*COEF_W-1:0] coef;

  hdc_sync #(.W(1)) u_req_sync (
    .clk (clk_base),
    .d   (coef_req & ~peer_rst),
    .q   (req_sync)
  );

  assign load = (req_sync ^ req_seen) & ~peer_rst;

  always_ff @(posedge clk_coef) begin
    if (rst) begin
      coef <= '0;
    end else if (load) begin
      coef <= coef_data;
    end
  end

  // The replicas take the new set one edge after the load. The acknowledge
  // and the change pulse follow on that same edge.
  always_ff @(posedge clk_base) begin
    if (rst) begin
      req_seen     <= 1'b0;
      loaded       <= 1'b0;
      coef_changed <= 1'b0;
      coef_ack     <= 1'b0;
    end else begin
      req_seen     <= req_sync & ~peer_rst;
      loaded       <= load;
      coef_changed <= loaded;
      coef_ack     <= (coef_ack ^ loaded) & ~peer_rst;
    end
  end

  // g_dp_coef passes the load edge and the replicas' copy edge after it,
  // and every edge of a reset.
  assign coef_gate_en = rst | load | loaded;

  // --------------------------------------------------------------------------
  // Valid bits and clock enable request
  // --------------------------------------------------------------------------

  logic        valid_1;
  logic [5:2]  valid_early;
  logic [12:7] valid_late;

  always_ff @(posedge clk_base) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= x_valid;
    end
  end

  always_ff @(posedge clk_pipe) begin
    if (rst) begin
      valid_early <= '0;
      valid_late  <= '0;
    end else begin
      valid_early <= {valid_early[4:2], valid_1};
      valid_late  <= {valid_late[11:7], basis_valid};
    end
  end

  assign cor_valid = valid_late[12];

  // g_dp_pipe must pass the edges from 2 to 12 of every valid pair, and stay
  // open until the output register holds an invalid pair.
  always_ff @(posedge clk_base) begin
    pipe_req <= adc_valid | x_valid | valid_1 | (|valid_early) | basis_valid | (|valid_late);
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  hdc_filter_lane u_lane0 (
    .clk_base (clk_base),
    .clk_pipe (clk_pipe),
    .clk_coef (clk_coef),
    .coef     (coef),
    .x        (x0),
    .basis10  (basis10[0 +: NB*BASIS_F_W]),
    .valid    (valid_late[10]),
    .corr_en  (corr_en),
    .cor      (cor_sample0)
  );

  hdc_filter_lane u_lane1 (
    .clk_base (clk_base),
    .clk_pipe (clk_pipe),
    .clk_coef (clk_coef),
    .coef     (coef),
    .x        (x1),
    .basis10  (basis10[NB*BASIS_F_W +: NB*BASIS_F_W]),
    .valid    (valid_late[10]),
    .corr_en  (corr_en),
    .cor      (cor_sample1)
  );

endmodule
