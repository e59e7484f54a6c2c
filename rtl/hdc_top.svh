// ============================================================================
// hdc_top.svh : Top-level ports and units of both block sizes
// ============================================================================

(
  // West edge: ADC samples
  input  logic                    dp_clk,
  input  logic                    dp_rst_n,
  input  logic [SAMPLE_W-1:0]     adc_sample0,
  input  logic [SAMPLE_W-1:0]     adc_sample1,
  input  logic                    adc_valid,

  // East edge: corrected samples
  output logic [COR_W-1:0]        cor_sample0,
  output logic [COR_W-1:0]        cor_sample1,
  output logic                    cor_valid,

  // North edge: AHB-Lite and adaptation clock
  input  logic                    hclk,
  input  logic                    hresetn,
  input  logic                    adp_clk,
  input  logic                    adp_rst_n,
  input  logic                    hsel,
  input  logic [7:0]              haddr,
  input  logic [1:0]              htrans,
  input  logic                    hwrite,
  input  logic [2:0]              hsize,
  input  logic [31:0]             hwdata,
  input  logic                    hready,
  output logic [31:0]             hrdata,
  output logic                    hreadyout,
  output logic                    hresp,

  // South edge: scan and test
  input  logic                    scan_clk,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic                    test_occ_dp,
  input  logic                    test_occ_adp,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Clock controllers and hclk test mux
  // --------------------------------------------------------------------------

  logic dp_clk_root;
  logic adp_clk_root;
  logic hclk_root;
  logic shift_en;

  assign shift_en = test_mode & scan_en;

  hdc_clock_ctrl u_dp_ctrl (
    .fast_clk  (dp_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .test_occ  (test_occ_dp),
    .clk_out   (dp_clk_root)
  );

  hdc_clock_ctrl u_adp_ctrl (
    .fast_clk  (adp_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .test_occ  (test_occ_adp),
    .clk_out   (adp_clk_root)
  );

  hdc_hclk_mux u_hclk_mux (
    .hclk      (hclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (hclk_root)
  );

  // --------------------------------------------------------------------------
  // Root clock gates
  // --------------------------------------------------------------------------

  logic clk_dp_base;
  logic clk_dp_pipe;
  logic clk_dp_obs;
  logic clk_adp_base;
  logic clk_adp_rls;

  logic en_dp_pipe;
  logic en_dp_obs;
  logic en_adp_rls;

  hdc_icg u_g_dp_base (
    .clk     (dp_clk_root),
    .en      (1'b1),
    .test_en (shift_en),
    .gclk    (clk_dp_base)
  );

  hdc_icg u_g_dp_pipe (
    .clk     (dp_clk_root),
    .en      (en_dp_pipe),
    .test_en (shift_en),
    .gclk    (clk_dp_pipe)
  );

  hdc_icg u_g_dp_obs (
    .clk     (dp_clk_root),
    .en      (en_dp_obs),
    .test_en (shift_en),
    .gclk    (clk_dp_obs)
  );

  hdc_icg u_g_adp_base (
    .clk     (adp_clk_root),
    .en      (1'b1),
    .test_en (shift_en),
    .gclk    (clk_adp_base)
  );

  hdc_icg u_g_adp_rls (
    .clk     (adp_clk_root),
    .en      (en_adp_rls),
    .test_en (shift_en),
    .gclk    (clk_adp_rls)
  );

  // --------------------------------------------------------------------------
  // Bank and macro gates
  // --------------------------------------------------------------------------

  // These enables come straight from the units' control logic and select
  // the edge that closes their own cycle, so they carry no look-ahead.
  logic       clk_dp_coef;
  logic       clk_adp_cap;
  logic       clk_adp_k;
  logic       clk_adp_scalar;
  logic       clk_adp_shadow;
  logic [5:0] clk_adp_cov;

  logic       dp_coef_gate_en;
  logic       rls_rd_en;
  logic       rls_k_gate_en;
  logic       rls_scalar_gate_en;
  logic       rls_shadow_gate_en;
  logic [5:0] rls_cov_gate_en;

  hdc_icg u_g_dp_coef (
    .clk     (dp_clk_root),
    .en      (dp_coef_gate_en),
    .test_en (shift_en),
    .gclk    (clk_dp_coef)
  );

  hdc_icg u_g_adp_cap (
    .clk     (adp_clk_root),
    .en      (rls_rd_en),
    .test_en (shift_en),
    .gclk    (clk_adp_cap)
  );

  hdc_icg u_g_adp_k (
    .clk     (adp_clk_root),
    .en      (rls_k_gate_en),
    .test_en (shift_en),
    .gclk    (clk_adp_k)
  );

  hdc_icg u_g_adp_scalar (
    .clk     (adp_clk_root),
    .en      (rls_scalar_gate_en),
    .test_en (shift_en),
    .gclk    (clk_adp_scalar)
  );

  hdc_icg u_g_adp_shadow (
    .clk     (adp_clk_root),
    .en      (rls_shadow_gate_en),
    .test_en (shift_en),
    .gclk    (clk_adp_shadow)
  );

  // Covariance macros: bank A Q11, Q12, Q22, then bank B
  hdc_icg u_g_adp_cov_a0 (
    .clk     (adp_clk_root),
    .en      (rls_cov_gate_en[0]),
    .test_en (shift_en),
    .gclk    (clk_adp_cov[0])
  );

  hdc_icg u_g_adp_cov_a1 (
    .clk     (adp_clk_root),
    .en      (rls_cov_gate_en[1]),
    .test_en (shift_en),
    .gclk    (clk_adp_cov[1])
  );

  hdc_icg u_g_adp_cov_a2 (
    .clk     (adp_clk_root),
    .en      (rls_cov_gate_en[2]),
    .test_en (shift_en),
    .gclk    (clk_adp_cov[2])
  );

  hdc_icg u_g_adp_cov_b0 (
    .clk     (adp_clk_root),
    .en      (rls_cov_gate_en[3]),
    .test_en (shift_en),
    .gclk    (clk_adp_cov[3])
  );

  hdc_icg u_g_adp_cov_b1 (
    .clk     (adp_clk_root),
    .en      (rls_cov_gate_en[4]),
    .test_en (shift_en),
    .gclk    (clk_adp_cov[4])
  );

  hdc_icg u_g_adp_cov_b2 (
    .clk     (adp_clk_root),
    .en      (rls_cov_gate_en[5]),
    .test_en (shift_en),
    .gclk    (clk_adp_cov[5])
  );

  // --------------------------------------------------------------------------
  // Reset synchronizers and peer reset flags
  // --------------------------------------------------------------------------

  logic dp_rst;
  logic adp_rst;
  logic h_rst;

  hdc_reset_sync u_dp_rst_sync (
    .clk    (clk_dp_base),
    .arst_n (dp_rst_n),
    .rst    (dp_rst)
  );

  hdc_reset_sync u_adp_rst_sync (
    .clk    (clk_adp_base),
    .arst_n (adp_rst_n),
    .rst    (adp_rst)
  );

  hdc_reset_sync u_h_rst_sync (
    .clk    (hclk_root),
    .arst_n (hresetn),
    .rst    (h_rst)
  );

  logic dp_sees_adp_rst;
  logic dp_sees_h_rst;
  logic adp_sees_dp_rst;
  logic adp_sees_h_rst;
  logic h_sees_dp_rst;
  logic h_sees_adp_rst;

  hdc_sync u_dp_sees_adp_rst (.clk(clk_dp_base),  .d(adp_rst), .q(dp_sees_adp_rst));
  hdc_sync u_dp_sees_h_rst   (.clk(clk_dp_base),  .d(h_rst),   .q(dp_sees_h_rst));
  hdc_sync u_adp_sees_dp_rst (.clk(clk_adp_base), .d(dp_rst),  .q(adp_sees_dp_rst));
  hdc_sync u_adp_sees_h_rst  (.clk(clk_adp_base), .d(h_rst),   .q(adp_sees_h_rst));
  hdc_sync u_h_sees_dp_rst   (.clk(hclk_root),    .d(dp_rst),  .q(h_sees_dp_rst));
  hdc_sync u_h_sees_adp_rst  (.clk(hclk_root),    .d(adp_rst), .q(h_sees_adp_rst));

  // --------------------------------------------------------------------------
  // Root gate enable registers
  // --------------------------------------------------------------------------

  // Each one is a leaf of its domain's always-on branch and opens the gate
  // while the domain is in reset, so the reset reaches every gated flop.
  logic dp_pipe_req;
  logic dp_obs_req;
  logic adp_rls_req;

  always_ff @(posedge clk_dp_base) begin
    if (dp_rst) begin
      en_dp_pipe <= 1'b1;
      en_dp_obs  <= 1'b1;
    end else begin
      en_dp_pipe <= dp_pipe_req;
      en_dp_obs  <= dp_obs_req;
    end
  end

  always_ff @(posedge clk_adp_base) begin
    if (adp_rst) begin
      en_adp_rls <= 1'b1;
    end else begin
      en_adp_rls <= adp_rls_req;
    end
  end

  // --------------------------------------------------------------------------
  // Data path: basis generator and reconstruction filter
  // --------------------------------------------------------------------------

  logic [SAMPLE_W-1:0]         in_x0;
  logic [SAMPLE_W-1:0]         in_x1;
  logic                        in_valid;
  logic [2*NB*BASIS_F_W-1:0]   basis10;
  logic [2*NB*BASIS_W-1:0]     basis14;
  logic                        basis_valid;
  logic                        basis_hist;

  logic [NB*COEF_W-1:0]        rls_shadow;
  logic                        rls_coef_req;
  logic                        dp_coef_ack;
  logic                        dp_coef_changed;
  logic                        dp_corr_en;

  hdc_basis u_basis (
    .clk_base    (clk_dp_base),
    .clk_pipe    (clk_dp_pipe),
    .rst         (dp_rst),
    .adc_sample0 (adc_sample0),
    .adc_sample1 (adc_sample1),
    .adc_valid   (adc_valid),
    .x0          (in_x0),
    .x1          (in_x1),
    .x_valid     (in_valid),
    .basis10     (basis10),
    .basis14     (basis14),
    .basis_valid (basis_valid),
    .basis_hist  (basis_hist)
  );

  hdc_filter u_filter (
    .clk_base     (clk_dp_base),
    .clk_pipe     (clk_dp_pipe),
    .clk_coef     (clk_dp_coef),
    .rst          (dp_rst),
    .adc_valid    (adc_valid),
    .x0           (in_x0),
    .x1           (in_x1),
    .x_valid      (in_valid),
    .basis10      (basis10),
    .basis_valid  (basis_valid),
    .corr_en      (dp_corr_en),
    .peer_rst     (dp_sees_adp_rst),
    .coef_data    (rls_shadow),
    .coef_req     (rls_coef_req),
    .coef_ack     (dp_coef_ack),
    .coef_changed (dp_coef_changed),
    .cor_sample0  (cor_sample0),
    .cor_sample1  (cor_sample1),
    .cor_valid    (cor_valid),
    .pipe_req     (dp_pipe_req),
    .coef_gate_en (dp_coef_gate_en)
  );

  // --------------------------------------------------------------------------
  // Observation unit and capture buffer
  // --------------------------------------------------------------------------

  logic                    cap_win_first;
  logic                    cap_capturing;
  logic                    obs_row_valid;
  logic [ROW_W-1:0]        obs_row_data;
  logic                    obs_win_discard;
  logic                    dp_capture_en;
  logic [31:0]             dp_cap_status;

  logic                    adp_block_ready;
  logic [ROW_ADDR_W-1:0]   rls_rd_addr;
  logic [ROW_W-1:0]        cap_rd_data;
  logic                    rls_release;

  hdc_observe u_observe (
    .clk         (clk_dp_obs),
    .rst         (dp_rst),
    .basis14     (basis14),
    .basis_valid (basis_valid),
    .basis_hist  (basis_hist),
    .err0        (cor_sample0),
    .err1        (cor_sample1),
    .win_first   (cap_win_first),
    .capturing   (cap_capturing),
    .row_valid   (obs_row_valid),
    .row_data    (obs_row_data),
    .win_discard (obs_win_discard)
  );

  hdc_capture u_capture (
    .clk_dp        (clk_dp_base),
    .clk_wr        (clk_dp_obs),
    .rst_dp        (dp_rst),
    .dp_peer_rst   (dp_sees_adp_rst),
    .capture_en    (dp_capture_en),
    .coef_changed  (dp_coef_changed),
    .win_first     (cap_win_first),
    .capturing     (cap_capturing),
    .obs_req       (dp_obs_req),
    .row_valid     (obs_row_valid),
    .row_data      (obs_row_data),
    .win_discard   (obs_win_discard),
    .status        (dp_cap_status),
    .clk_adp       (clk_adp_base),
    .clk_rd        (clk_adp_cap),
    .rst_adp       (adp_rst),
    .adp_peer_rst  (adp_sees_dp_rst),
    .block_ready   (adp_block_ready),
    .rd_en         (rls_rd_en),
    .rd_addr       (rls_rd_addr),
    .rd_data       (cap_rd_data),
    .release_block (rls_release),
    .shift_en      (shift_en)
  );

  // --------------------------------------------------------------------------
  // RLS engine
  // --------------------------------------------------------------------------

  logic                    adp_adapt_en;
  logic [LAMBDA_W-1:0]     adp_lambda;
  logic                    adp_init;
  logic                    adp_coef_we;
  logic [3:0]              adp_coef_index;
  logic [COEF_W-1:0]       adp_coef_wdata;
  logic [31:0]             rls_status;
  logic [31:0]             rls_row_cycles;

  hdc_rls u_rls (
    .clk            (clk_adp_rls),
    .clk_base       (clk_adp_base),
    .clk_k          (clk_adp_k),
    .clk_scalar     (clk_adp_scalar),
    .clk_shadow     (clk_adp_shadow),
    .clk_cov        (clk_adp_cov),
    .rst            (adp_rst),
    .peer_rst       (adp_sees_dp_rst),
    .adapt_en       (adp_adapt_en),
    .lambda         (adp_lambda),
    .init           (adp_init),
    .coef_we        (adp_coef_we),
    .coef_index     (adp_coef_index),
    .coef_wdata     (adp_coef_wdata),
    .block_ready    (adp_block_ready),
    .rd_en          (rls_rd_en),
    .rd_addr        (rls_rd_addr),
    .rd_data        (cap_rd_data),
    .release_block  (rls_release),
    .shadow         (rls_shadow),
    .coef_req       (rls_coef_req),
    .coef_ack       (dp_coef_ack),
    .status         (rls_status),
    .row_cycles     (rls_row_cycles),
    .rls_req        (adp_rls_req),
    .k_gate_en      (rls_k_gate_en),
    .scalar_gate_en (rls_scalar_gate_en),
    .shadow_gate_en (rls_shadow_gate_en),
    .cov_gate_en    (rls_cov_gate_en),
    .shift_en       (shift_en)
  );

  // --------------------------------------------------------------------------
  // Control port: AHB-Lite responder, registers and links to adp and dp
  // --------------------------------------------------------------------------

  logic                    reg_req;
  logic                    reg_write;
  logic [5:0]              reg_addr;
  logic [31:0]             reg_wdata;
  logic                    reg_done;
  logic                    reg_error;
  logic [31:0]             reg_rdata;

  logic                    adp_link_req;
  logic [39:0]             adp_link_cmd;
  logic                    adp_link_ack;
  logic [31:0]             adp_link_rsp;
  logic                    dp_link_req;
  logic [39:0]             dp_link_cmd;
  logic                    dp_link_ack;
  logic [31:0]             dp_link_rsp;

  hdc_ahb u_ahb (
    .hclk      (hclk_root),
    .rst       (h_rst),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_done  (reg_done),
    .reg_error (reg_error),
    .reg_rdata (reg_rdata)
  );

  hdc_regs u_regs (
    .hclk         (hclk_root),
    .rst          (h_rst),
    .dp_in_rst    (h_sees_dp_rst),
    .adp_in_rst   (h_sees_adp_rst),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_done     (reg_done),
    .reg_error    (reg_error),
    .reg_rdata    (reg_rdata),
    .adp_req      (adp_link_req),
    .adp_cmd      (adp_link_cmd),
    .adp_ack      (adp_link_ack),
    .adp_rsp      (adp_link_rsp),
    .dp_req       (dp_link_req),
    .dp_cmd       (dp_link_cmd),
    .dp_ack       (dp_link_ack),
    .dp_rsp       (dp_link_rsp)
  );

  hdc_link_adp u_link_adp (
    .clk        (clk_adp_base),
    .rst        (adp_rst),
    .peer_rst   (adp_sees_h_rst),
    .req        (adp_link_req),
    .cmd        (adp_link_cmd),
    .ack        (adp_link_ack),
    .rsp        (adp_link_rsp),
    .adapt_en   (adp_adapt_en),
    .lambda     (adp_lambda),
    .init       (adp_init),
    .coef_we    (adp_coef_we),
    .coef_index (adp_coef_index),
    .coef_wdata (adp_coef_wdata),
    .shadow     (rls_shadow),
    .status     (rls_status),
    .row_cycles (rls_row_cycles)
  );

  hdc_link_dp u_link_dp (
    .clk        (clk_dp_base),
    .rst        (dp_rst),
    .peer_rst   (dp_sees_h_rst),
    .req        (dp_link_req),
    .cmd        (dp_link_cmd),
    .ack        (dp_link_ack),
    .rsp        (dp_link_rsp),
    .corr_en    (dp_corr_en),
    .capture_en (dp_capture_en),
    .cap_status (dp_cap_status)
  );

  // --------------------------------------------------------------------------
  // Scan ports
  // --------------------------------------------------------------------------

  // Chains are stitched after placement; the outputs stay low until then.
  assign scan_out = '0;

