// ============================================================================
// maribor_hdc_tb.sv : Maribor-HDC self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

`ifndef HDC_TOP
`define HDC_TOP maribor_hdc
`endif

module maribor_hdc_tb;

  import hdc_pkg::*;

  // --------------------------------------------------------------------------
  // Specification constants
  // --------------------------------------------------------------------------

  // Register map
  localparam logic [7:0]  A_ID      = 8'h00;
  localparam logic [7:0]  A_CTRL    = 8'h04;
  localparam logic [7:0]  A_LAMBDA  = 8'h08;
  localparam logic [7:0]  A_CMD     = 8'h0C;
  localparam logic [7:0]  A_STATUS  = 8'h10;
  localparam logic [7:0]  A_ROWCYC  = 8'h14;
  localparam logic [7:0]  A_CAPSTAT = 8'h18;
  localparam logic [7:0]  A_COEF    = 8'h40;

  localparam logic [31:0] ID_VALUE     = (TAPS == 4) ? 32'h4844_4302 : 32'h4844_4301;
  localparam logic [31:0] CTRL_RESET   = 32'h0000_0002;
  localparam logic [31:0] LAMBDA_RESET = 32'h0000_FF7C;
  localparam logic [31:0] CTRL_ADAPT   = 32'h0000_0001;
  localparam logic [31:0] CTRL_CORR    = 32'h0000_0002;

  localparam bit OKAY  = 1'b0;
  localparam bit ERROR = 1'b1;

  // Vectors of maribor_hdc16 stand in a folder of their own
  localparam string CASES = (NB == 16) ? "tests/cases/maribor_hdc16" : "tests/cases";

  // Data path
  localparam int SPEC_LATENCY = 12;
  localparam int BLOCK_CYCLES = WINDOW_CYCLES * BLOCK_WINDOWS;
  localparam int COEF_BITS    = NB * COEF_W;

  // Minimum reset lengths
  localparam real DP_RESET_NS  = 20.0;
  localparam real ADP_RESET_NS = 20.0;
  localparam real H_RESET_NS   = 20.0;

  // Wait states in hclk cycles: steady state, and for the first accesses
  // after a reset, while resends are queued
  localparam int  WAIT_LOCAL        = 0;
  localparam int  WAIT_CHANNEL      = 7;
  localparam int  WAIT_CTRL         = 14;
  localparam int  WAIT_REFUSED      = 1;
  localparam int  WAIT_AFTER_LOCAL  = 3;
  localparam int  WAIT_AFTER_RESET  = 39;
  localparam real AFTER_RESET_NS    = 150.0;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic                   dp_clk       = 1'b0;
  logic                   adp_clk      = 1'b0;
  logic                   hclk         = 1'b0;
  logic                   scan_clk     = 1'b0;
  logic                   dp_rst_n     = 1'b1;
  logic                   adp_rst_n    = 1'b1;
  logic                   hresetn      = 1'b1;
  logic [SAMPLE_W-1:0]    adc_sample0  = '0;
  logic [SAMPLE_W-1:0]    adc_sample1  = '0;
  logic                   adc_valid    = 1'b0;
  logic [COR_W-1:0]       cor_sample0;
  logic [COR_W-1:0]       cor_sample1;
  logic                   cor_valid;
  logic                   hsel         = 1'b0;
  logic [7:0]             haddr        = '0;
  logic [1:0]             htrans       = 2'b00;
  logic                   hwrite       = 1'b0;
  logic [2:0]             hsize        = 3'd2;
  logic [31:0]            hwdata       = '0;
  logic                   hready;
  logic [31:0]            hrdata;
  logic                   hreadyout;
  logic                   hresp;
  logic                   scan_en      = 1'b0;
  logic                   test_mode    = 1'b0;
  logic                   test_occ_dp  = 1'b0;
  logic                   test_occ_adp = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in      = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Another responder on the bus can stretch a data phase
  logic foreign_wait = 1'b0;

  assign hready = hreadyout & ~foreign_wait;

  `HDC_TOP dut (
    .dp_clk       (dp_clk),
    .dp_rst_n     (dp_rst_n),
    .adc_sample0  (adc_sample0),
    .adc_sample1  (adc_sample1),
    .adc_valid    (adc_valid),
    .cor_sample0  (cor_sample0),
    .cor_sample1  (cor_sample1),
    .cor_valid    (cor_valid),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .adp_clk      (adp_clk),
    .adp_rst_n    (adp_rst_n),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .test_occ_dp  (test_occ_dp),
    .test_occ_adp (test_occ_adp),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run control and miss reporting
  // --------------------------------------------------------------------------

  string test_name  = "workload";
  int    phase      = 0;
  int    misses     = 0;
  int    printed    = 0;
  real   watchdog_us = 200.0;

  // The watchdogs are set for NB = 12 and grow with the block time, which
  // follows the row time and so NB squared.
  localparam real WATCHDOG_SCALE = real'(NB * NB) / 144.0;

  function automatic void miss(input string text);
    misses++;
    if (printed < 40) begin
      printed++;
      $display("MISS at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  function automatic void note(input string text);
    $display("NOTE at %0.3f ns: %s", $realtime, text);
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  real dp_period   = 0.941;
  real adp_period  = 1.176;
  real h_period    = 2.5;
  real scan_period = 10.0;
  real dp_offset   = 0.0;
  real adp_offset  = 0.0;
  real h_offset    = 0.0;
  bit  clocks_on   = 1'b0;
  bit  scan_clk_on = 1'b0;
  bit  dp_clk_held = 1'b0;

  real last_dp_edge  = -10.0;
  real last_adp_edge = -10.0;
  real last_h_edge   = -10.0;

  bit     dp_rst_at_edge = 1'b1;
  bit     h_rst_at_edge  = 1'b1;

  longint dp_edges  = 0;

  // Half periods on the 1 ps grid, so the mean period is exact
  function automatic real high_time(input real period);
    return $floor(period * 500.0) / 1000.0;
  endfunction

  initial begin : dp_clock
    real high;
    real low;
    wait (clocks_on);
    high = high_time(dp_period);
    low  = dp_period - high;
    #(dp_offset);
    forever begin
      if (dp_clk_held)
        wait (!dp_clk_held);
      dp_clk = 1'b1;
      dp_rst_at_edge = dp_rst_n;
      last_dp_edge = $realtime;
      dp_edges++;
      #0.1;
      dp_step();
      #(high - 0.1);
      dp_clk = 1'b0;
      #(low);
    end
  end

  initial begin : adp_clock
    real high;
    real low;
    wait (clocks_on);
    high = high_time(adp_period);
    low  = adp_period - high;
    #(adp_offset);
    forever begin
      adp_clk = 1'b1;
      last_adp_edge = $realtime;
      #(high);
      adp_clk = 1'b0;
      #(low);
    end
  end

  initial begin : h_clock
    real high;
    real low;
    wait (clocks_on);
    high = high_time(h_period);
    low  = h_period - high;
    #(h_offset);
    forever begin
      hclk = 1'b1;
      h_rst_at_edge = hresetn;
      last_h_edge = $realtime;
      #0.3;
      ahb_step();
      #(high - 0.3);
      hclk = 1'b0;
      #(low - 0.05);
      ahb_sample();
      #0.05;
    end
  end

  initial begin : scan_clock
    wait (clocks_on);
    forever begin
      if (scan_clk_on) begin
        scan_clk = 1'b1;
        #(scan_period / 2.0);
        scan_clk = 1'b0;
        #(scan_period / 2.0);
      end else begin
        #(scan_period);
      end
    end
  end

  // Asynchronous inputs change away from every clock edge and from the
  // bench's own sampling points, so the bench knows which edge saw them.
  task automatic clear_of_edges();
    forever begin
      real now;
      now = $realtime;
      if ((dp_clk_held || (now - last_dp_edge > 0.12 && now - last_dp_edge < dp_period - 0.02)) &&
          now - last_adp_edge > 0.02 && now - last_adp_edge < adp_period - 0.02 &&
          now - last_h_edge > 0.32 && now - last_h_edge < h_period - 0.07)
        break;
      #0.011;
    end
  endtask

  task automatic dp_cycles(input int count);
    repeat (count) @(posedge dp_clk);
  endtask

  task automatic h_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic wait_us(input real time_us);
    #(time_us * 1000.0);
  endtask

  // --------------------------------------------------------------------------
  // Bit-exact data path reference
  // --------------------------------------------------------------------------

  function automatic longint rnd(input longint value, input int shift);
    if (shift == 0)
      return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat(input longint value, input int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low  = -(longint'(1) <<< (width - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  // b10 of orders 2 to 5 of one sample, 10 bits each
  function automatic logic [4*BASIS_F_W-1:0] sample_b10(input longint x);
    longint p2;
    longint p3;
    longint p4;
    longint p5;
    logic [4*BASIS_F_W-1:0] packed_b10;
    p2 = sat(rnd(x * x, 7), POWER_W);
    p3 = sat(rnd(p2 * x, 11), POWER_W);
    p4 = sat(rnd(p2 * p2, 15), POWER_W);
    p5 = sat(rnd(p4 * x, 11), POWER_W);
    packed_b10[0*BASIS_F_W +: BASIS_F_W] = BASIS_F_W'(sat(rnd(p2, 6), BASIS_F_W));
    packed_b10[1*BASIS_F_W +: BASIS_F_W] = BASIS_F_W'(sat(rnd(p3, 6), BASIS_F_W));
    packed_b10[2*BASIS_F_W +: BASIS_F_W] = BASIS_F_W'(sat(rnd(p4, 6), BASIS_F_W));
    packed_b10[3*BASIS_F_W +: BASIS_F_W] = BASIS_F_W'(sat(rnd(p5, 6), BASIS_F_W));
    return packed_b10;
  endfunction

  function automatic longint field_signed(input logic [COEF_BITS-1:0] word, input int index);
    logic [COEF_W-1:0] value;
    value = word[index*COEF_W +: COEF_W];
    return longint'(signed'(value));
  endfunction

  // Corrected sample of one lane: basis word holds NB b10 values
  function automatic logic [COR_W-1:0] corrected(input longint x, input logic [NB*BASIS_F_W-1:0] basis,
                                                  input logic [COEF_BITS-1:0] coefs, input bit corr_en);
    longint total;
    logic [BASIS_F_W-1:0] b;
    if (!corr_en)
      return COR_W'(x);
    total = 0;
    for (int i = 0; i < NB; i++) begin
      b = basis[i*BASIS_F_W +: BASIS_F_W];
      total += field_signed(coefs, i) * longint'(signed'(b));
    end
    return COR_W'(sat(x - rnd(total, 9), COR_W));
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus sources
  // --------------------------------------------------------------------------

  // One period of a stimulus file: {valid, sample1, sample0}
  logic [24:0] stim_file [0:BLOCK_CYCLES-1];
  // Expected ports for the file's coefficient set: {cor1, cor0}
  logic [25:0] cor_file  [0:BLOCK_CYCLES-1];

  // Modes of the west port driver
  localparam int STIM_NONE   = 0;
  localparam int STIM_FILE   = 1;
  localparam int STIM_RANDOM = 2;
  localparam int STIM_CODES  = 3;
  localparam int STIM_HOLD   = 4;

  int     stim_mode       = STIM_NONE;
  int     random_valid_pct = 100;
  bit     gap_force       = 1'b0;
  bit     file_compare    = 1'b0;
  longint block_origin    = 0;
  logic [11:0] code_list [0:7];
  int     code_count      = 0;
  logic [24:0] hold_word  = '0;
  int     driven_index    = -1;
  longint file_checked    = 0;

  // dp reset as the design sees it: synchronizer modelled from the port
  bit     rst_n_edge1     = 1'b0;
  bit     rst_n_edge2     = 1'b0;

  // --------------------------------------------------------------------------
  // Data path checker state
  // --------------------------------------------------------------------------

  localparam int RING = 16384;

  bit                       ring_valid   [RING];
  longint                   ring_x0      [RING];
  longint                   ring_x1      [RING];
  logic [NB*BASIS_F_W-1:0]  ring_b0      [RING];
  logic [NB*BASIS_F_W-1:0]  ring_b1      [RING];
  int                       ring_index   [RING];
  bit                       ring_file_ok [RING];
  logic [COR_W-1:0]         ring_out0    [RING];
  logic [COR_W-1:0]         ring_out1    [RING];
  longint                   ring_edge    [RING];

  logic [4*BASIS_F_W-1:0]   history_b10  [5];
  int                       history_idx  [3];

  // Coefficient sets and CORR_EN values in the order the design must apply them
  localparam int SETS = 256;
  logic [COEF_BITS-1:0] coef_set  [SETS];
  bit                   coef_file [SETS];
  int  coef_count = 1;
  int  coef_now   = 0;
  longint set_first [SETS];
  bit  corr_list  [SETS];
  int  corr_count = 1;
  int  corr_now   = 0;
  bit  sets_known = 1'b1;
  bit  resolve_wanted = 1'b0;

  // Pairs captured from floor_edge on must use set floor_set or a later one
  longint floor_edge = 0;
  int     floor_set  = 0;

  longint pending      [RING];
  int     pend_head    = 0;
  int     pend_tail    = 0;

  longint outputs_valid   = 0;
  longint first_valid_in  = -1;
  int     latency_seen    = -1;
  bit     count_throughput = 1'b0;
  longint thr_first       = -1;
  longint thr_last        = -1;
  longint thr_pairs       = 0;
  bit     checker_on      = 1'b1;
  bit     rst_before      = 1'b1;
  longint check_from      = -1;

  // fs/4 bin of the corrected output. Lane 0 carries the even samples and
  // lane 1 the odd ones, so the bin needs only signs.
  bit     residual_on     = 1'b0;
  longint residual_re     = 0;
  longint residual_im     = 0;
  longint residual_pairs  = 0;

  function automatic void push_coefs(input logic [COEF_BITS-1:0] coefs, input bit from_file);
    if (coef_set[(coef_count - 1) % SETS] == coefs && coef_file[(coef_count - 1) % SETS] == from_file)
      return;
    if (coef_count - coef_now >= SETS) begin
      miss("bench limit: too many coefficient sets");
      return;
    end
    coef_set[coef_count % SETS]  = coefs;
    set_first[coef_count % SETS] = -1;
    coef_file[coef_count % SETS] = from_file;
    coef_count++;
    resolve_wanted = 1'b1;
  endfunction

  function automatic void push_corr(input bit corr_en);
    if (corr_list[(corr_count - 1) % SETS] == corr_en)
      return;
    if (corr_count - corr_now >= SETS) begin
      miss("bench limit: too many CORR_EN changes");
      return;
    end
    corr_list[corr_count % SETS] = corr_en;
    corr_count++;
    resolve_wanted = 1'b1;
  endfunction

  // A pair driven from the model's stimulus file is compared with the model's
  // file wherever the file's coefficient set with CORR_EN high, among the
  // sets that may be applied, gives the pair. Where saturated outputs fit an
  // earlier set too, the matcher keeps the earlier one, so the file set is
  // looked for on its own.
  function automatic bit file_set_gives(input int slot, input int first);
    for (int c = first; c < coef_count; c++) begin
      if (!coef_file[c % SETS])
        continue;
      for (int r = corr_now; r < corr_count; r++) begin
        if (corr_list[r % SETS] &&
            corrected(ring_x0[slot], ring_b0[slot], coef_set[c % SETS], 1'b1) == ring_out0[slot] &&
            corrected(ring_x1[slot], ring_b1[slot], coef_set[c % SETS], 1'b1) == ring_out1[slot])
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void compare_file(input int slot);
    file_checked++;
    if (cor_file[ring_index[slot]] != {ring_out1[slot], ring_out0[slot]})
      miss($sformatf("cor pair of stimulus index %0d is %h %h, the model's file gives %h",
                     ring_index[slot], ring_out1[slot], ring_out0[slot], cor_file[ring_index[slot]]));
  endfunction

  // 0: matched, 1: no known setting matches yet
  function automatic int match_output(input int slot);
    logic [COR_W-1:0] want0;
    logic [COR_W-1:0] want1;
    int               first;
    first = coef_now;
    if (ring_edge[slot] >= floor_edge && floor_set > first)
      first = floor_set;
    for (int c = first; c < coef_count; c++) begin
      for (int r = corr_now; r < corr_count; r++) begin
        want0 = corrected(ring_x0[slot], ring_b0[slot], coef_set[c % SETS], corr_list[r % SETS]);
        want1 = corrected(ring_x1[slot], ring_b1[slot], coef_set[c % SETS], corr_list[r % SETS]);
        if (want0 == ring_out0[slot] && want1 == ring_out1[slot]) begin
          coef_now = c;
          corr_now = r;
          if (set_first[c % SETS] < 0)
            set_first[c % SETS] = ring_edge[slot];
          if (ring_file_ok[slot] && file_set_gives(slot, first))
            compare_file(slot);
          return 0;
        end
      end
    end
    return 1;
  endfunction

  function automatic void report_mismatch(input int slot);
    logic [COR_W-1:0] want0;
    logic [COR_W-1:0] want1;
    want0 = corrected(ring_x0[slot], ring_b0[slot], coef_set[coef_now % SETS], corr_list[corr_now % SETS]);
    want1 = corrected(ring_x1[slot], ring_b1[slot], coef_set[coef_now % SETS], corr_list[corr_now % SETS]);
    miss($sformatf("cor pair captured at dp edge %0d is %h %h; set %0d of %0d with CORR_EN %0d gives %h %h (x %0d %0d)",
                   ring_edge[slot], ring_out0[slot], ring_out1[slot], coef_now, coef_count,
                   corr_list[corr_now % SETS], want0, want1, ring_x0[slot], ring_x1[slot]));
  endfunction

  function automatic void resolve_pending();
    while (pend_head != pend_tail) begin
      int slot;
      slot = int'(pending[pend_head % RING] % RING);
      if (match_output(slot) != 0) begin
        if (sets_known)
          report_mismatch(slot);
        else
          break;
      end
      pend_head++;
    end
  endfunction

  function automatic void check_pair(input longint capture_edge);
    int slot;
    slot = int'(capture_edge % RING);
    if (pend_head != pend_tail || match_output(slot) != 0) begin
      if (sets_known && pend_head == pend_tail) begin
        report_mismatch(slot);
        return;
      end
      pending[pend_tail % RING] = capture_edge;
      pend_tail++;
      if (pend_tail - pend_head > RING / 2) begin
        report_mismatch(int'(pending[pend_head % RING] % RING));
        pend_head++;
      end
    end
  endfunction

  // Every pair captured from now on must use the newest set
  function automatic void set_floor();
    floor_edge = dp_edges + 1;
    floor_set  = coef_count - 1;
  endfunction

  // Outputs that no coefficient set read back so far explains
  function automatic void flush_pending();
    sets_known     = 1'b1;
    resolve_wanted = 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // West and east ports, once per dp_clk cycle
  // --------------------------------------------------------------------------

  // Runs 100 ps after each dp_clk edge: the edge just captured the pair on
  // the west ports and launched what the east ports now show.
  function automatic void dp_step();
    longint edge_now;
    int     slot;
    bit     rst_now;
    longint x0;
    longint x1;
    bit     valid_now;
    int     index_now;
    logic [4*BASIS_F_W-1:0] b10_0;
    logic [4*BASIS_F_W-1:0] b10_1;
    logic [NB*BASIS_F_W-1:0] lane0;
    logic [NB*BASIS_F_W-1:0] lane1;
    logic [24:0] word;

    edge_now = dp_edges;

    // Synchronized reset in force at this edge
    rst_now     = !rst_n_edge2;
    rst_n_edge2 = rst_n_edge1;
    rst_n_edge1 = dp_rst_at_edge;

    // Input register
    valid_now = adc_valid && !rst_now;
    x0 = valid_now ? longint'(signed'(adc_sample0)) : 0;
    x1 = valid_now ? longint'(signed'(adc_sample1)) : 0;
    b10_0 = sample_b10(x0);
    b10_1 = sample_b10(x1);
    for (int age = 4; age >= 2; age--)
      history_b10[age] = history_b10[age-2];
    history_b10[1] = b10_0;
    history_b10[0] = b10_1;
    for (int k = 0; k < ORDERS; k++) begin
      for (int m = 0; m < TAPS; m++) begin
        lane0[((k*TAPS)+m)*BASIS_F_W +: BASIS_F_W] = history_b10[m+1][k*BASIS_F_W +: BASIS_F_W];
        lane1[((k*TAPS)+m)*BASIS_F_W +: BASIS_F_W] = history_b10[m][k*BASIS_F_W +: BASIS_F_W];
      end
    end
    index_now = stim_index(edge_now);
    slot = int'(edge_now % RING);
    ring_valid[slot]   = valid_now;
    ring_x0[slot]      = x0;
    ring_x1[slot]      = x1;
    ring_b0[slot]      = lane0;
    ring_b1[slot]      = lane1;
    ring_edge[slot]    = edge_now;
    ring_index[slot]   = index_now;
    history_idx[2]     = history_idx[1];
    history_idx[1]     = history_idx[0];
    history_idx[0]     = rst_now ? -1 : driven_index;
    ring_file_ok[slot] = valid_now && history_idx[0] >= 0 &&
                         history_idx[1] == (history_idx[0] + BLOCK_CYCLES - 1) % BLOCK_CYCLES &&
                         history_idx[2] == (history_idx[0] + BLOCK_CYCLES - 2) % BLOCK_CYCLES;
    if (valid_now && first_valid_in < 0)
      first_valid_in = edge_now;

    // East ports
    if (resolve_wanted) begin
      resolve_wanted = 1'b0;
      resolve_pending();
    end
    if (checker_on && check_from >= 0 && edge_now >= check_from) begin
      check_outputs(edge_now, rst_now);
      if (!test_mode && scan_out !== '0)
        miss($sformatf("scan_out %h while test_mode is low", scan_out));
    end

    // Pair for the next edge
    word = next_pair(edge_now + 1);
    driven_index = (stim_mode == STIM_FILE && file_compare && !gap_force) ? stim_index(edge_now + 1) : -1;
    adc_valid   <= word[24];
    adc_sample1 <= word[23:12];
    adc_sample0 <= word[11:0];
  endfunction

  function automatic int stim_index(input longint capture_edge);
    longint offset;
    offset = capture_edge - block_origin;
    return int'(((offset % BLOCK_CYCLES) + BLOCK_CYCLES) % BLOCK_CYCLES);
  endfunction

  function automatic logic [24:0] next_pair(input longint capture_edge);
    logic [24:0] word;
    logic [11:0] noise0;
    logic [11:0] noise1;
    noise0 = 12'($urandom);
    noise1 = 12'($urandom);
    case (stim_mode)
      STIM_FILE: begin
        word = stim_file[stim_index(capture_edge)];
        if (!word[24])
          word[23:0] = {noise1, noise0};
      end
      STIM_RANDOM: begin
        word = {($urandom_range(99) < random_valid_pct), noise1, noise0};
      end
      STIM_HOLD: begin
        word = hold_word;
      end
      STIM_CODES: begin
        word = {1'b1, code_list[$urandom_range(code_count - 1)], code_list[$urandom_range(code_count - 1)]};
      end
      default: begin
        word = {1'b0, noise1, noise0};
      end
    endcase
    if (gap_force)
      word[24] = 1'b0;
    return word;
  endfunction

  function automatic void check_outputs(input longint edge_now, input bit rst_now);
    longint capture_edge;
    int     slot;
    bit     want_valid;

    capture_edge = edge_now - SPEC_LATENCY;
    slot = int'(capture_edge % RING);
    want_valid = capture_edge >= 0 && ring_valid[slot] && ring_edge[slot] == capture_edge;

    // cor_valid is low from the second edge of the synchronized reset on.
    // At its first edge the output register may still take the pair due.
    if (rst_now && (rst_before || !cor_valid))
      want_valid = 1'b0;
    rst_before = rst_now;

    if (cor_valid && latency_seen < 0 && first_valid_in >= 0) begin
      latency_seen = int'(edge_now - first_valid_in);
      if (latency_seen != SPEC_LATENCY)
        miss($sformatf("first corrected pair after %0d dp_clk edges, the specification gives %0d",
                       latency_seen, SPEC_LATENCY));
    end

    if (cor_valid !== want_valid) begin
      miss($sformatf("cor_valid is %b at dp edge %0d, adc_valid %0d edges before was %b%s",
                     cor_valid, edge_now, SPEC_LATENCY, ring_valid[slot], rst_now ? " (dp in reset)" : ""));
      return;
    end

    if (!want_valid) begin
      if (!rst_now && (cor_sample0 !== '0 || cor_sample1 !== '0))
        miss($sformatf("cor samples %h %h with cor_valid low at dp edge %0d", cor_sample0, cor_sample1, edge_now));
      return;
    end

    if (pend_head != pend_tail && edge_now - pending[pend_head % RING] > RING - 2 * SPEC_LATENCY) begin
      report_mismatch(int'(pending[pend_head % RING] % RING));
      pend_head++;
      resolve_pending();
    end

    outputs_valid++;
    if (count_throughput) begin
      if (thr_first < 0)
        thr_first = edge_now;
      thr_last = edge_now;
      thr_pairs++;
    end
    ring_out0[slot] = cor_sample0;
    ring_out1[slot] = cor_sample1;
    check_pair(capture_edge);

    if (residual_on) begin
      longint sign;
      sign = (capture_edge % 2 == 0) ? 1 : -1;
      residual_re += sign * longint'(signed'(cor_sample0));
      residual_im -= sign * longint'(signed'(cor_sample1));
      residual_pairs++;
    end
  endfunction

  // --------------------------------------------------------------------------
  // AHB-Lite requester
  // --------------------------------------------------------------------------

  // Requests run in order, pipelined: the address phase of one overlaps the
  // data phase of the one before. Each is checked when its data phase ends.
  localparam int AHB_SLOTS = 1024;
  localparam int EITHER    = 2;

  bit          rq_sel       [AHB_SLOTS];
  logic [1:0]  rq_trans     [AHB_SLOTS];
  bit          rq_write     [AHB_SLOTS];
  logic [7:0]  rq_addr      [AHB_SLOTS];
  logic [2:0]  rq_size      [AHB_SLOTS];
  logic [31:0] rq_wdata     [AHB_SLOTS];
  int          rq_gap       [AHB_SLOTS];
  int          rq_want      [AHB_SLOTS];
  bit          rq_check     [AHB_SLOTS];
  logic [31:0] rq_want_data [AHB_SLOTS];
  logic [31:0] rq_want_mask [AHB_SLOTS];
  bit          rq_has_alt   [AHB_SLOTS];
  logic [31:0] rq_alt_data  [AHB_SLOTS];
  bit          rq_may_abort [AHB_SLOTS];
  bit          rq_done      [AHB_SLOTS];
  bit          rq_resp      [AHB_SLOTS];
  bit          rq_aborted   [AHB_SLOTS];
  logic [31:0] rq_rdata     [AHB_SLOTS];
  int          rq_waits     [AHB_SLOTS];

  int rq_tail      = 0;
  int rq_next      = 0;
  int addr_slot    = -1;
  int data_slot    = -1;
  int idle_count   = 0;
  int foreign_left = 0;

  bit          s_ready     = 1'b1;
  bit          s_resp      = 1'b0;
  logic [31:0] s_rdata     = '0;
  bit          last_ready  = 1'b1;
  bit          last_resp   = 1'b0;
  bit          ahb_checks  = 1'b0;
  real         last_release = -1000.0;

  function automatic int ahb_queue(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                                   input int want = OKAY, input int gap = 0, input logic [2:0] size = 3'd2,
                                   input bit sel = 1'b1, input logic [1:0] trans = 2'b10);
    int slot;
    slot = rq_tail % AHB_SLOTS;
    rq_sel[slot]       = sel;
    rq_trans[slot]     = trans;
    rq_write[slot]     = write;
    rq_addr[slot]      = addr;
    rq_size[slot]      = size;
    rq_wdata[slot]     = wdata;
    rq_gap[slot]       = gap;
    rq_want[slot]      = want;
    rq_check[slot]     = 1'b0;
    rq_want_data[slot] = '0;
    rq_want_mask[slot] = '0;
    rq_has_alt[slot]   = 1'b0;
    rq_alt_data[slot]  = '0;
    rq_may_abort[slot] = 1'b0;
    rq_done[slot]      = 1'b0;
    rq_resp[slot]      = 1'b0;
    rq_aborted[slot]   = 1'b0;
    rq_rdata[slot]     = '0;
    rq_waits[slot]     = 0;
    rq_tail++;
    return slot;
  endfunction

  function automatic void expect_data(input int slot, input logic [31:0] want, input logic [31:0] mask = '1);
    rq_check[slot]     = 1'b1;
    rq_want_data[slot] = want;
    rq_want_mask[slot] = mask;
  endfunction

  function automatic void expect_either(input int slot, input logic [31:0] want, input logic [31:0] other);
    expect_data(slot, want);
    rq_has_alt[slot]  = 1'b1;
    rq_alt_data[slot] = other;
  endfunction

  function automatic string reg_name(input logic [7:0] addr);
    case (addr)
      A_ID:      return "ID";
      A_CTRL:    return "CTRL";
      A_LAMBDA:  return "LAMBDA";
      A_CMD:     return "CMD";
      A_STATUS:  return "STATUS";
      A_ROWCYC:  return "ROWCYC";
      A_CAPSTAT: return "CAPSTAT";
      default:   return (addr >= A_COEF && addr < A_COEF + 8'(4 * NB) && addr[1:0] == 2'b00) ?
                        $sformatf("COEF[%0d]", (addr - A_COEF) / 4) : $sformatf("0x%02h", addr);
    endcase
  endfunction

  // Wait bound of one transfer, from the domain that serves it
  function automatic int wait_bound(input int slot);
    bit local_access;
    bit recent;
    local_access = rq_write[slot] ? (rq_addr[slot] inside {A_ID, A_STATUS, A_ROWCYC, A_CAPSTAT})
                                  : (rq_addr[slot] inside {A_ID, A_CTRL, A_LAMBDA, A_CMD});
    recent = $realtime - last_release < AFTER_RESET_NS;
    if (local_access)
      return recent ? WAIT_AFTER_LOCAL : WAIT_LOCAL;
    if (recent)
      return WAIT_AFTER_RESET;
    if (rq_write[slot] && rq_addr[slot] == A_CTRL)
      return WAIT_CTRL;
    return WAIT_CHANNEL;
  endfunction

  function automatic void finish_slot(input int slot);
    string what;
    if (!rq_sel[slot] || rq_trans[slot] != 2'b10)
      return;
    what = $sformatf("%s %s (size %0d)", rq_write[slot] ? "write" : "read", reg_name(rq_addr[slot]), rq_size[slot]);
    if (rq_aborted[slot]) begin
      if (!rq_may_abort[slot])
        miss($sformatf("%s cut short by hresetn", what));
      return;
    end
    if (rq_want[slot] != EITHER && rq_resp[slot] != rq_want[slot][0])
      miss($sformatf("%s ended %s, expected %s", what, rq_resp[slot] ? "ERROR" : "OKAY",
                     rq_want[slot] == ERROR ? "ERROR" : "OKAY"));
    if (rq_resp[slot] == OKAY && rq_waits[slot] > wait_bound(slot))
      miss($sformatf("%s took %0d wait states, more than the bound of %0d", what, rq_waits[slot],
                     wait_bound(slot)));
    if (rq_resp[slot] == ERROR && rq_want[slot] == ERROR && rq_waits[slot] != WAIT_REFUSED)
      miss($sformatf("%s refused after %0d wait states, not %0d", what, rq_waits[slot], WAIT_REFUSED));
    if (rq_resp[slot] == OKAY && !rq_write[slot] && rq_check[slot] &&
        (rq_rdata[slot] & rq_want_mask[slot]) !== (rq_want_data[slot] & rq_want_mask[slot]) &&
        !(rq_has_alt[slot] && rq_rdata[slot] === rq_alt_data[slot]))
      miss($sformatf("%s reads %h, expected %h under mask %h%s", what, rq_rdata[slot], rq_want_data[slot],
                     rq_want_mask[slot], rq_has_alt[slot] ? $sformatf(" or %h", rq_alt_data[slot]) : ""));
    if (rq_resp[slot] == OKAY && !rq_write[slot] && rq_addr[slot] >= A_COEF &&
        rq_rdata[slot][31:COEF_W] !== {(32 - COEF_W){rq_rdata[slot][COEF_W-1]}})
      miss($sformatf("%s reads %h, not sign-extended", what, rq_rdata[slot]));
  endfunction

  // Sampled 50 ps before each hclk edge: what the responder shows at the edge
  function automatic void ahb_sample();
    s_ready = hready;
    s_resp  = hresp;
    s_rdata = hrdata;
    if (!ahb_checks)
      return;
    if (!hresetn) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        miss($sformatf("hreadyout %b hresp %b while hresetn is low", hreadyout, hresp));
    end else begin
      if (hreadyout && hresp && !(last_resp && !last_ready))
        miss("ERROR response without its first cycle");
      if (last_resp && !last_ready && !(hreadyout && hresp))
        miss($sformatf("second cycle of an ERROR response shows hreadyout %b hresp %b", hreadyout, hresp));
      if ((data_slot < 0 || !rq_sel[data_slot] || rq_trans[data_slot] != 2'b10) && (!hreadyout || hresp))
        miss($sformatf("hreadyout %b hresp %b with no transfer in its data phase", hreadyout, hresp));
      if (hrdata !== '0 && !(hreadyout && !hresp && data_slot >= 0 && rq_sel[data_slot] &&
                             rq_trans[data_slot] == 2'b10 && !rq_write[data_slot]))
        miss($sformatf("hrdata %h outside the last cycle of an OKAY read", hrdata));
    end
    last_ready = hreadyout;
    last_resp  = hresp;
  endfunction

  // Runs 300 ps after each hclk edge
  function automatic void ahb_step();
    if (!h_rst_at_edge || !hresetn) begin
      if (data_slot >= 0) begin
        rq_aborted[data_slot] = 1'b1;
        rq_done[data_slot]    = 1'b1;
        finish_slot(data_slot);
      end
      if (addr_slot >= 0) begin
        rq_aborted[addr_slot] = 1'b1;
        rq_done[addr_slot]    = 1'b1;
        finish_slot(addr_slot);
      end
      data_slot  = -1;
      addr_slot  = -1;
      last_ready = 1'b1;
      last_resp  = 1'b0;
      hsel   = 1'b0;
      htrans = 2'b00;
      return;
    end

    if (foreign_left > 0)
      foreign_left--;

    if (s_ready) begin
      if (data_slot >= 0) begin
        rq_resp[data_slot]  = s_resp;
        rq_rdata[data_slot] = s_rdata;
        rq_done[data_slot]  = 1'b1;
        finish_slot(data_slot);
      end
      data_slot = addr_slot;
      addr_slot = -1;
      if (rq_next != rq_tail) begin
        if (idle_count < rq_gap[rq_next % AHB_SLOTS]) begin
          idle_count++;
        end else begin
          addr_slot  = rq_next % AHB_SLOTS;
          idle_count = 0;
          rq_next++;
        end
      end
    end else if (data_slot >= 0) begin
      rq_waits[data_slot]++;
    end
    foreign_wait = foreign_left > 0;
    drive_bus();
  endfunction

  function automatic void drive_bus();
    if (addr_slot >= 0) begin
      hsel   = rq_sel[addr_slot];
      htrans = rq_trans[addr_slot];
      hwrite = rq_write[addr_slot];
      haddr  = rq_addr[addr_slot];
      hsize  = rq_size[addr_slot];
    end else begin
      hsel   = 1'b0;
      htrans = 2'b00;
      hwrite = 1'($urandom);
      haddr  = 8'($urandom);
      hsize  = 3'd2;
    end
    if (data_slot >= 0 && rq_write[data_slot])
      hwdata = rq_wdata[data_slot];
    else
      hwdata = $urandom;
  endfunction

  // Presents the next queued transfer at once, outside the cycle step, for
  // an address phase in the first hclk cycle after hresetn rises.
  function automatic void ahb_kick();
    if (addr_slot < 0 && data_slot < 0 && rq_next != rq_tail) begin
      addr_slot  = rq_next % AHB_SLOTS;
      idle_count = 0;
      rq_next++;
      drive_bus();
    end
  endfunction

  task automatic ahb_wait(input int slot);
    while (!rq_done[slot]) begin
      @(posedge hclk);
      #0.35;
    end
  endtask

  task automatic ahb_drain();
    while (rq_next != rq_tail || addr_slot >= 0 || data_slot >= 0) begin
      @(posedge hclk);
      #0.35;
    end
  endtask

  task automatic ahb_write(input logic [7:0] addr, input logic [31:0] data, input int want = OKAY);
    ahb_wait(ahb_queue(1'b1, addr, data, want));
  endtask

  task automatic ahb_read(input logic [7:0] addr, output logic [31:0] data, input int want = OKAY);
    int slot;
    slot = ahb_queue(1'b0, addr, '0, want);
    ahb_wait(slot);
    data = rq_rdata[slot];
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] want, input logic [31:0] mask = '1);
    int slot;
    slot = ahb_queue(1'b0, addr, '0);
    expect_data(slot, want, mask);
    ahb_wait(slot);
  endtask

  // --------------------------------------------------------------------------
  // Macro accesses
  // --------------------------------------------------------------------------

  // A block of BLOCK_ROWS rows and NB regularization updates
  localparam int     PART_SIZE     = NB / 2;
  localparam longint BLOCK_UPDATES = BLOCK_ROWS + NB;
  localparam longint COV_READS     = BLOCK_UPDATES * (6 * PART_SIZE * PART_SIZE + PART_SIZE);
  localparam longint COV_WRITES    = BLOCK_UPDATES * (2 * PART_SIZE * PART_SIZE + PART_SIZE);
  localparam longint CAP_READS     = BLOCK_ROWS * CAP_RAMS;

  // Longest row of the schedule at either size
  localparam int     SHIFT_ROW_CYCLES = 280;

  // Counts at the last block boundary, kept only while no reset or cleared
  // ADAPT_EN has cut a block short since
  bit     access_marked   = 1'b0;
  longint cov_reads_mark  = 0;
  longint cov_writes_mark = 0;
  longint cap_reads_mark  = 0;

  function automatic void mark_accesses();
    access_marked   = 1'b1;
    cov_reads_mark  = fakeram7_64x28_access::reads;
    cov_writes_mark = fakeram7_64x28_access::writes;
    cap_reads_mark  = fakeregfile_128x64_access::reads;
  endfunction

  always @(negedge dp_rst_n or negedge adp_rst_n or negedge hresetn)
    access_marked = 1'b0;

  function automatic void check_block_accesses(input longint cov_reads, input longint cov_writes,
                                               input longint cap_reads);
    if (access_marked &&
        (cov_reads - cov_reads_mark != COV_READS || cov_writes - cov_writes_mark != COV_WRITES ||
         cap_reads - cap_reads_mark != CAP_READS))
      miss($sformatf("block %0d read the covariance macros %0d times and wrote them %0d times, and read the capture macros %0d times, not %0d, %0d and %0d",
                     blocks_now, cov_reads - cov_reads_mark, cov_writes - cov_writes_mark,
                     cap_reads - cap_reads_mark, COV_READS, COV_WRITES, CAP_READS));
    access_marked   = 1'b1;
    cov_reads_mark  = cov_reads;
    cov_writes_mark = cov_writes;
    cap_reads_mark  = cap_reads;
  endfunction

  // --------------------------------------------------------------------------
  // Register-level helpers
  // --------------------------------------------------------------------------

  logic [COEF_BITS-1:0] case_lines [0:63];
  logic [31:0]          ctrl_now   = CTRL_RESET;
  logic [COEF_BITS-1:0] shadow_now = '0;
  int                   blocks_now = 0;
  int                   case_blocks = 0;
  logic [15:0]          case_lambda = 16'hFF7C;
  int                   case_init   = 0;
  int                   case_discards = 0;
  bit                   pending_floor = 1'b0;

  function automatic logic [31:0] coef_word(input logic [COEF_BITS-1:0] coefs, input int index);
    return 32'(signed'(coefs[index*COEF_W +: COEF_W]));
  endfunction

  task automatic write_ctrl(input logic [31:0] value);
    if (!value[0])
      access_marked = 1'b0;
    push_corr(value[1]);
    ahb_write(A_CTRL, value);
    ctrl_now = value & 32'h3;
  endtask

  // Each write sends the set as it stands to dp, so the data path may meet
  // every intermediate set in turn. Bits above the code are ignored.
  task automatic write_coefs(input logic [COEF_BITS-1:0] coefs, input bit from_file);
    for (int i = 0; i < NB; i++) begin
      shadow_now[i*COEF_W +: COEF_W] = coefs[i*COEF_W +: COEF_W];
      push_coefs(shadow_now, from_file && i == NB - 1);
      void'(ahb_queue(1'b1, A_COEF + 8'(4 * i), coef_word(coefs, i) ^ {22'($urandom), 10'h0}));
    end
    ahb_drain();
  endtask

  // Polls STATUS until no coefficient load is outstanding
  task automatic wait_load_done();
    logic [31:0] status;
    for (int poll = 0; poll < 50; poll++) begin
      ahb_read(A_STATUS, status);
      if (!status[2])
        return;
    end
    miss("STATUS.LOAD_PENDING stays high");
  endtask

  task automatic read_coefs(output logic [COEF_BITS-1:0] coefs);
    int first;
    first = ahb_queue(1'b0, A_COEF, '0);
    for (int i = 1; i < NB; i++)
      void'(ahb_queue(1'b0, A_COEF + 8'(4 * i), '0));
    ahb_drain();
    for (int i = 0; i < NB; i++)
      coefs[i*COEF_W +: COEF_W] = rq_rdata[(first + i) % AHB_SLOTS][COEF_W-1:0];
  endtask

  function automatic string coef_text(input logic [COEF_BITS-1:0] coefs);
    string text;
    text = "";
    for (int i = 0; i < NB; i++)
      text = {text, $sformatf(" %0d", field_signed(coefs, i))};
    return text;
  endfunction

  // Polls STATUS until `target` blocks have been processed, reading the new
  // coefficient set after each block and checking it against the model.
  // With watch set, every COEF register is read in each poll and must hold
  // the set before or after the block boundary.
  task automatic follow_blocks(input int target, input real limit_us, input bit check_model = 1'b1,
                               input bit watch = 1'b0);
    logic [31:0]          status;
    logic [31:0]          again;
    logic [COEF_BITS-1:0] coefs;
    logic [COEF_BITS-1:0] after;
    real                  deadline;
    int                   blocks;
    longint               cov_reads;
    longint               cov_writes;
    longint               cap_reads;
    deadline = $realtime + limit_us * 1000.0;
    while (blocks_now < target) begin
      if (watch && check_model && blocks_now < case_blocks) begin
        read_coefs(coefs);
        after = case_lines[2 + blocks_now];
        for (int i = 0; i < NB; i++) begin
          if (coefs[i*COEF_W +: COEF_W] !== shadow_now[i*COEF_W +: COEF_W] &&
              coefs[i*COEF_W +: COEF_W] !== after[i*COEF_W +: COEF_W])
            miss($sformatf("COEF[%0d] reads %0d near block %0d, neither the set before (%0d) nor after (%0d)",
                           i, field_signed(coefs, i), blocks_now + 1, field_signed(shadow_now, i), field_signed(after, i)));
        end
      end
      ahb_read(A_STATUS, status);
      cov_reads  = fakeram7_64x28_access::reads;
      cov_writes = fakeram7_64x28_access::writes;
      cap_reads  = fakeregfile_128x64_access::reads;
      blocks = int'(status[31:16]);
      if (blocks != blocks_now) begin
        read_coefs(coefs);
        ahb_read(A_STATUS, again);
        if (again[31:16] != status[31:16])
          continue;
        if (blocks != blocks_now + 1) begin
          miss($sformatf("STATUS counts %0d blocks, expected %0d", blocks, blocks_now + 1));
          access_marked = 1'b0;
        end
        blocks_now = blocks;
        check_block_accesses(cov_reads, cov_writes, cap_reads);
        shadow_now = coefs;
        push_coefs(coefs, 1'b0);
        note($sformatf("block %0d:%s", blocks_now, coef_text(coefs)));
        if (check_model) begin
          if (blocks_now > case_blocks)
            miss($sformatf("block %0d lies beyond the case file", blocks_now));
          else if (coefs !== case_lines[1 + blocks_now])
            miss($sformatf("coefficients after block %0d differ from the model:%s", blocks_now,
                           coef_text(case_lines[1 + blocks_now])));
        end
        // Once the load is acknowledged every later pair uses the new set
        if (!again[2])
          set_floor();
        else
          pending_floor = 1'b1;
      end else if (pending_floor && !status[2]) begin
        set_floor();
        pending_floor = 1'b0;
      end
      if ($realtime > deadline) begin
        miss($sformatf("block %0d not processed within %0.1f us", blocks_now + 1, limit_us));
        break;
      end
      wait_us(0.5);
    end
  endtask

  task automatic load_case(input string name);
    string path;
    path = $sformatf("%s/%s_coef.hex", CASES, name);
    $readmemh(path, case_lines);
    case_lambda   = case_lines[0][COEF_BITS-1  -: 16];
    case_blocks   = int'(case_lines[0][COEF_BITS-17 -: 16]);
    case_discards = int'(case_lines[0][COEF_BITS-33 -: 16]);
    case_init     = int'(case_lines[0][COEF_BITS-65 -: 16]);

    // A file written for another NB is cut or padded by $readmemh without
    // a warning, which leaves LAMBDA or the block count at zero.
    if (case_lambda == 0 || case_blocks == 0)
      miss($sformatf("%s holds LAMBDA %h and %0d blocks, not a case for NB = %0d", path, case_lambda,
                     case_blocks, NB));
  endtask

  task automatic load_stimulus(input string name);
    $readmemh($sformatf("%s/%s_stim.hex", CASES, name), stim_file);
  endtask

  task automatic load_expected(input string name);
    $readmemh($sformatf("%s/%s_cor.hex", CASES, name), cor_file);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Asserts the chosen resets together and releases each after its own
  // length. The bench's expectations of each domain follow the release.
  task automatic pulse_resets(input bit dp, input bit adp, input bit h,
                              input real dp_ns = DP_RESET_NS, input real adp_ns = ADP_RESET_NS,
                              input real h_ns = H_RESET_NS);
    real start;
    bit  dp_open;
    bit  adp_open;
    bit  h_open;
    clear_of_edges();
    start = $realtime;
    if (dp) begin
      dp_rst_n = 1'b0;
      push_coefs('0, 1'b0);
      push_corr(1'b1);
      if (check_from < 0)
        check_from = dp_edges + 3;
    end
    if (adp) begin
      adp_rst_n = 1'b0;
      push_coefs('0, 1'b0);
      shadow_now  = '0;
      blocks_now  = 0;
    end
    if (h)
      hresetn = 1'b0;
    dp_open  = dp;
    adp_open = adp;
    h_open   = h;
    while (dp_open || adp_open || h_open) begin
      #0.05;
      clear_of_edges();
      if (dp_open && $realtime - start >= dp_ns) begin
        last_release = $realtime;
        dp_rst_n = 1'b1;
        dp_open  = 1'b0;

        // The window counter restarts: with R the first edge that samples
        // dp_rst_n high, the pair captured at R - 5 opens a block.
        block_origin = dp_edges + 1 - 5;
        push_corr(h ? 1'b1 : ctrl_now[1]);
        push_coefs(adp ? '0 : shadow_now, 1'b0);
      end
      if (adp_open && $realtime - start >= adp_ns) begin
        last_release = $realtime;
        adp_rst_n = 1'b1;
        adp_open  = 1'b0;
      end
      if (h_open && $realtime - start >= h_ns) begin
        last_release = $realtime;
        hresetn  = 1'b1;
        h_open   = 1'b0;
        ctrl_now = CTRL_RESET;
        push_corr(1'b1);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Start of every run
  // --------------------------------------------------------------------------

  task automatic choose_phases();
    real table_dp  [4] = '{0.000, 0.305, 0.733, 0.120};
    real table_adp [4] = '{0.410, 0.000, 0.957, 0.611};
    real table_h   [4] = '{1.130, 2.070, 0.000, 0.480};
    dp_offset  = table_dp[phase % 4];
    adp_offset = table_adp[phase % 4];
    h_offset   = table_h[phase % 4];
  endtask

  task automatic power_up(input real dp_ns = 60.0, input real adp_ns = 60.0, input real h_ns = 60.0);
    for (int age = 0; age < 5; age++)
      history_b10[age] = '0;
    for (int i = 0; i < 3; i++)
      history_idx[i] = -1;
    for (int i = 0; i < RING; i++) begin
      ring_valid[i] = 1'b0;
      ring_edge[i]  = -1;
      ring_file_ok[i] = 1'b0;
    end
    coef_set[0]  = '0;
    coef_file[0] = 1'b0;
    corr_list[0] = 1'b1;

    choose_phases();
    scan_clk_on = test_name != "workload" && test_name != "idle";
    clocks_on = 1'b1;
    #5.0;
    ahb_checks = 1'b1;
    pulse_resets(1'b1, 1'b1, 1'b1, dp_ns, adp_ns, h_ns);
    h_cycles(8);
  endtask

  task automatic finish_run();
    gap_force = 1'b1;
    dp_cycles(SPEC_LATENCY + 4);
    flush_pending();
    dp_cycles(2);
    if (pend_head != pend_tail)
      miss($sformatf("%0d corrected pairs match no coefficient set read back", pend_tail - pend_head));
    if (latency_seen >= 0)
      $display("FIGURE latency_cycles %0d", latency_seen);
    note($sformatf("%0d corrected pairs checked, %0d of them against the model's file, %0d misses",
                   outputs_valid, file_checked, misses));
    if (misses == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d misses in run %s", misses, test_name);
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Figures
  // --------------------------------------------------------------------------

  task automatic report_row_cycles();
    logic [31:0] rowcyc;
    ahb_read(A_ROWCYC, rowcyc);
    if (rowcyc[31:16] == 0 || rowcyc[15:0] == 0)
      miss($sformatf("ROWCYC reads %h after adaptation ran", rowcyc));
    if (rowcyc[15:0] > rowcyc[31:16])
      miss($sformatf("ROWCYC last row %0d above its maximum %0d", rowcyc[15:0], rowcyc[31:16]));
    $display("FIGURE row_cycles %0d", rowcyc[31:16]);
  endtask

  task automatic report_throughput();
    real cycles;
    if (thr_first < 0) begin
      miss("no corrected sample for the throughput figure");
      return;
    end
    cycles = real'(thr_last - thr_first + 1);
    $display("FIGURE samples_per_cycle %0.4f", 2.0 * real'(thr_pairs) / cycles);
  endtask

  // --------------------------------------------------------------------------
  // Common steps
  // --------------------------------------------------------------------------

  task automatic check_reset_values();
    expect_read(A_ID, ID_VALUE);
    expect_read(A_CTRL, CTRL_RESET);
    expect_read(A_LAMBDA, LAMBDA_RESET);
    expect_read(A_CMD, 32'h0);
    expect_read(A_STATUS, 32'h0, 32'hFFFF_0000);
    for (int i = 0; i < NB; i += 5)
      expect_read(A_COEF + 8'(4 * i), 32'h0);
  endtask

  // Back-to-back writes, so the engine's copy must end with the last value
  // untorn for the blocks to match the model
  task automatic write_lambda_burst(input logic [15:0] value);
    void'(ahb_queue(1'b1, A_LAMBDA, {16'($urandom), ~value}));
    void'(ahb_queue(1'b1, A_LAMBDA, {16'h0, 16'($urandom)}));
    void'(ahb_queue(1'b1, A_LAMBDA, {16'($urandom), value}));
    expect_data(ahb_queue(1'b0, A_LAMBDA, '0), {16'h0, value});
    ahb_drain();
  endtask

  task automatic start_adaptation();
    sets_known = 1'b0;
    mark_accesses();
    write_ctrl(CTRL_ADAPT | CTRL_CORR);
  endtask

  // Waits until the capture buffer has handed over `count` blocks
  task automatic wait_captured(input int count, input real limit_us);
    logic [31:0] capstat;
    real         deadline;
    deadline = $realtime + limit_us * 1000.0;
    forever begin
      ahb_read(A_CAPSTAT, capstat);
      if (int'(capstat[31:16]) >= count)
        break;
      if ($realtime > deadline) begin
        miss($sformatf("block %0d not captured within %0.1f us", count, limit_us));
        break;
      end
      wait_us(0.25);
    end
  endtask

  // An access right after a domain leaves reset may end with ERROR while
  // the flag of that reset is still passing to hclk. It then succeeds.
  task automatic read_after_reset(input logic [7:0] addr, input logic [31:0] want, input bit check_value);
    int slot;
    int errors;
    errors = 0;
    forever begin
      slot = ahb_queue(1'b0, addr, '0, EITHER);
      if (check_value)
        expect_data(slot, want);
      ahb_kick();
      ahb_wait(slot);
      if (rq_resp[slot] == OKAY || rq_aborted[slot])
        break;
      errors++;
      if (errors > 8) begin
        miss($sformatf("%s still ends with ERROR %0d accesses after the reset", reg_name(addr), errors));
        break;
      end
    end
    note($sformatf("first access to %s after the reset: %0d ERROR responses first", reg_name(addr), errors));
  endtask

  // --------------------------------------------------------------------------
  // Run: sustained workload
  // --------------------------------------------------------------------------

  task automatic run_workload();
    watchdog_us = 160.0;
    load_stimulus("tone");
    load_case("zero");
    power_up();
    expect_read(A_ID, ID_VALUE);
    count_throughput = 1'b1;
    stim_mode = STIM_FILE;
    ahb_write(A_LAMBDA, 32'(case_lambda));
    start_adaptation();
    follow_blocks(1, 120.0);
    report_row_cycles();
    count_throughput = 1'b0;
    report_throughput();
  endtask

  // --------------------------------------------------------------------------
  // Run: idle
  // --------------------------------------------------------------------------

  task automatic run_idle();
    logic [31:0] status;
    watchdog_us = 30.0;
    load_stimulus("tone");
    load_expected("tone");
    load_case("tone");
    power_up();
    write_coefs(case_lines[1], 1'b1);
    file_compare = 1'b1;
    stim_mode = STIM_FILE;
    dp_cycles(700);
    stim_mode = STIM_NONE;
    dp_cycles(2 * SPEC_LATENCY);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    wait_us(12.0);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    ahb_read(A_STATUS, status);
    if (status[0] || status[31:16] != 0)
      miss($sformatf("STATUS %h in the idle run", status));
    expect_read(A_CAPSTAT, 32'h0, 32'hFFFF_0000);
  endtask

  // --------------------------------------------------------------------------
  // Run: coefficient convergence
  // --------------------------------------------------------------------------

  task automatic run_converge();
    logic [31:0]          status;
    logic [31:0]          capstat;
    logic [COEF_BITS-1:0] coefs;
    logic [COEF_BITS-1:0] whole;
    watchdog_us = 300.0;
    load_stimulus("tone");
    load_expected("tone");
    load_case("tone");
    power_up();
    write_lambda_burst(case_lambda);
    write_coefs(case_lines[1], 1'b1);
    file_compare = 1'b1;
    stim_mode = STIM_FILE;
    dp_cycles(BLOCK_CYCLES);
    start_adaptation();

    // INIT between blocks restarts Q and lambda^n and keeps w
    follow_blocks(case_init, 55.0 * case_init, 1'b1, 1'b1);
    ahb_write(A_CMD, 32'h1);
    for (int poll = 0; poll < 20; poll++) begin
      ahb_read(A_STATUS, status);
      if (!status[0])
        break;
      wait_us(0.2);
    end
    expect_read(A_ROWCYC, 32'h0, 32'hFFFF_0000);
    follow_blocks(case_blocks - 1, 55.0 * (case_blocks - 1 - case_init), 1'b1, 1'b1);
    report_row_cycles();

    // ADAPT_EN cleared during the last block: it stops at a row boundary, so
    // its result differs from the model's whole block, and a COEF write made
    // meanwhile holds its code through the final send.
    ahb_read(A_CAPSTAT, capstat);
    wait_captured(int'(capstat[31:16]) + 1, 8.0);
    gap_force = 1'b1;
    wait_us(3.0);
    write_ctrl(CTRL_CORR);
    ahb_write(A_COEF + 8'(4 * 3), 32'h0000_0123);

    // One row, the regularization and the send take under 6 us
    for (int poll = 0; poll < 20; poll++) begin
      ahb_read(A_STATUS, status);
      if (!status[0] && !status[2])
        break;
      wait_us(0.5);
    end
    if (status[0] || status[2])
      miss($sformatf("STATUS %h: the engine still runs 10 us after ADAPT_EN was cleared", status));
    read_coefs(coefs);
    if (coefs[3*COEF_W +: COEF_W] !== 10'h123)
      miss($sformatf("COEF[3] reads %0d after the stopped block, the write gave 291", field_signed(coefs, 3)));
    whole = case_lines[1 + case_blocks];
    whole[3*COEF_W +: COEF_W] = 10'h123;
    if (coefs === whole)
      miss("the block ran to its end after ADAPT_EN was cleared");
    shadow_now = coefs;
    push_coefs(coefs, 1'b0);
    set_floor();
    gap_force = 1'b0;
    dp_cycles(300);
  endtask

  // --------------------------------------------------------------------------
  // Run: smallest forgetting factor
  // --------------------------------------------------------------------------

  task automatic run_lambda_min();
    watchdog_us = 200.0;
    load_stimulus("tone");
    load_case("lmin");
    power_up();
    write_lambda_burst(case_lambda);
    stim_mode = STIM_FILE;
    start_adaptation();
    follow_blocks(case_blocks, 55.0 * case_blocks);
    report_row_cycles();
    first_row_carry();
  endtask

  // In the carry case the first row after an adp reset forms x just below a
  // power of two, where the rounded mantissa must saturate at 2^27 - 1.
  task automatic first_row_carry();
    write_ctrl(CTRL_CORR);
    settle_engine();
    load_stimulus("carry");
    load_case("carry");
    pulse_resets(1'b0, 1'b1, 1'b0);
    read_after_reset(A_STATUS, 32'h0, 1'b0);
    write_lambda_burst(case_lambda);
    dp_cycles(BLOCK_CYCLES);
    start_adaptation();
    follow_blocks(case_blocks, 55.0 * case_blocks);
  endtask

  // --------------------------------------------------------------------------
  // Run: gaps in adc_valid
  // --------------------------------------------------------------------------

  task automatic run_gaps();
    logic [31:0] capstat;
    watchdog_us = 160.0;
    load_stimulus("gaps");
    load_expected("gaps");
    load_case("gaps");
    power_up();
    write_lambda_burst(case_lambda);
    write_coefs(case_lines[1], 1'b1);
    file_compare = 1'b1;
    stim_mode = STIM_FILE;
    dp_cycles(2 * BLOCK_CYCLES);

    // First block: windows with a pair of low history are discarded
    start_adaptation();
    wait_captured(1, 6.0);
    ahb_read(A_CAPSTAT, capstat);
    if (int'(capstat[15:0]) != case_discards)
      miss($sformatf("CAPSTAT counts %0d discarded windows in the first block, the model %0d",
                     capstat[15:0], case_discards));

    // The coefficient update arrives while adc_valid is low. The gap ends in
    // the last window of a period, which its history discards, so the next
    // block holds the same windows whenever its capture started.
    gap_force = 1'b1;
    follow_blocks(1, 60.0);
    dp_cycles(64);
    while (stim_index(dp_edges + 1) != BLOCK_CYCLES - WINDOW_CYCLES)
      @(posedge dp_clk);
    #0.2;
    gap_force = 1'b0;

    // The next block is captured on the new coefficients
    follow_blocks(2, 60.0);
    report_row_cycles();
  endtask

  // --------------------------------------------------------------------------
  // Run: full-scale codes
  // --------------------------------------------------------------------------

  task automatic run_fullscale();
    watchdog_us = 90.0;
    load_stimulus("full");
    load_expected("full");
    load_case("full");
    power_up();
    ahb_write(A_LAMBDA, 32'(case_lambda));
    write_coefs(case_lines[1], 1'b1);

    // Every pairing of the extreme codes on both lanes
    code_list[0] = 12'h7FF;
    code_list[1] = 12'h800;
    code_list[2] = 12'h801;
    code_list[3] = 12'h7FE;
    code_list[4] = 12'h000;
    code_list[5] = 12'hFFF;
    code_count = 6;
    stim_mode = STIM_CODES;
    dp_cycles(1500);
    write_ctrl(32'h0);
    dp_cycles(300);
    write_ctrl(CTRL_CORR);

    // Every coefficient at its negative limit drives x - s past both ends
    write_coefs({NB{10'h200}}, 1'b0);
    wait_load_done();
    dp_cycles(400);
    write_coefs(case_lines[1], 1'b1);

    // Random codes, whose rare rounding cases the largest coefficients expose
    stim_mode = STIM_RANDOM;
    random_valid_pct = 100;
    dp_cycles(20000);

    // The model's stream of full-scale codes
    file_compare = 1'b1;
    stim_mode = STIM_FILE;
    dp_cycles(2 * BLOCK_CYCLES);
    start_adaptation();
    follow_blocks(case_blocks, 60.0);
    unprocessed_block();
  endtask

  // Waits until the engine is idle, then takes the applied set from COEF
  task automatic settle_engine();
    logic [31:0]          status;
    logic [COEF_BITS-1:0] coefs;
    for (int poll = 0; poll < 40; poll++) begin
      ahb_read(A_STATUS, status);
      if (!status[0] && !status[2])
        break;
      wait_us(0.5);
    end
    read_coefs(coefs);
    shadow_now = coefs;
    push_coefs(coefs, 1'b0);
    set_floor();
    flush_pending();
  endtask

  // A full block that adp finds with ADAPT_EN low is released unprocessed.
  // ADAPT_EN is cleared a set time after the last but one window's rows are
  // written, so that the adp leg lands before block_ready and the dp leg
  // after the last row. A try that lands early aborts the capture, and one
  // that lands late runs a short block, so the delay moves for the next try.
  task automatic unprocessed_block();
    logic [31:0]          status;
    logic [31:0]          capstat;
    logic [COEF_BITS-1:0] coefs;
    longint               writes;
    longint               cov_reads;
    int                   captured;
    int                   delay;
    bit                   found;
    write_ctrl(CTRL_CORR);
    settle_engine();
    delay = 12;
    found = 1'b0;
    for (int attempt = 0; attempt < 8 && !found; attempt++) begin
      ahb_read(A_CAPSTAT, capstat);
      captured  = int'(capstat[31:16]);
      writes    = fakeregfile_128x64_access::writes;
      cov_reads = fakeram7_64x28_access::reads;
      sets_known = 1'b0;
      write_ctrl(CTRL_ADAPT | CTRL_CORR);
      while (fakeregfile_128x64_access::writes - writes < CAP_RAMS * (BLOCK_ROWS - 2))
        @(posedge dp_clk);
      dp_cycles(delay);
      write_ctrl(CTRL_CORR);
      wait_us(1.0);
      ahb_read(A_STATUS, status);
      ahb_read(A_CAPSTAT, capstat);
      if (int'(capstat[31:16]) == captured) begin
        delay += 6;
      end else if (int'(status[31:16]) != blocks_now || status[0]) begin
        delay -= 4;
      end else begin
        found = 1'b1;
        read_coefs(coefs);
        if (coefs !== shadow_now)
          miss("COEF changed although the block was found with ADAPT_EN low");
        if (fakeram7_64x28_access::reads != cov_reads)
          miss("the engine read the covariance macros for a block found with ADAPT_EN low");
        note($sformatf("block released unprocessed, ADAPT_EN cleared %0d dp_clk cycles after row %0d", delay,
                       BLOCK_ROWS - 3));
      end
      settle_engine();
      blocks_now = int'(status[31:16]);
    end
    if (!found)
      miss("no full block was found with ADAPT_EN low in 8 tries");

    // The released buffer takes the next block
    write_ctrl(CTRL_ADAPT | CTRL_CORR);
    wait_captured(captured + 2, 6.0);
  endtask

  // --------------------------------------------------------------------------
  // Run: AHB-Lite registers
  // --------------------------------------------------------------------------

  task automatic run_ahb();
    logic [31:0]          lambda_now;
    logic [COEF_BITS-1:0] coefs;
    int                   slots [3];
    watchdog_us = 80.0;
    load_stimulus("tone");
    load_expected("tone");
    load_case("tone");
    power_up();
    stim_mode = STIM_RANDOM;
    random_valid_pct = 90;
    check_reset_values();
    expect_read(A_ROWCYC, 32'h0);
    expect_read(A_CAPSTAT, 32'h0, 32'hFFFF_0000);

    // Read and write every register
    ahb_write(A_LAMBDA, 32'hFFFF_1234);
    expect_read(A_LAMBDA, 32'h0000_1234);
    ahb_write(A_LAMBDA, 32'(case_lambda));
    lambda_now = 32'(case_lambda);
    write_coefs(case_lines[1], 1'b1);
    wait_load_done();
    read_coefs(coefs);
    if (coefs !== case_lines[1])
      miss($sformatf("COEF reads%s after writing%s", coef_text(coefs), coef_text(case_lines[1])));
    write_ctrl(32'hFFFF_FFFC);
    expect_read(A_CTRL, 32'h0);
    write_ctrl(CTRL_CORR);
    expect_read(A_CTRL, CTRL_CORR);

    // Writes to read-only registers are ignored
    ahb_write(A_ID, 32'h0);
    ahb_write(A_STATUS, 32'hFFFF_FFFF);
    ahb_write(A_ROWCYC, 32'hFFFF_FFFF);
    ahb_write(A_CAPSTAT, 32'hFFFF_FFFF);
    expect_read(A_ID, ID_VALUE);
    expect_read(A_ROWCYC, 32'h0);
    ahb_write(A_CMD, 32'h0000_0001);
    expect_read(A_CMD, 32'h0);

    // Illegal sizes and alignments, unmapped addresses
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      void'(ahb_queue(1'b1, A_LAMBDA, 32'h0000_8888, ERROR, 0, 3'(size)));
      void'(ahb_queue(1'b0, A_LAMBDA, '0, ERROR, 0, 3'(size)));
      void'(ahb_queue(1'b0, A_ID, '0, ERROR, 0, 3'(size)));
    end
    for (int offset = 1; offset < 4; offset++) begin
      void'(ahb_queue(1'b1, A_LAMBDA + 8'(offset), 32'h0000_9999, ERROR));
      void'(ahb_queue(1'b0, A_COEF + 8'(offset), '0, ERROR));
    end
    for (int addr = 'h1C; addr < 'h100; addr += 4) begin
      if (addr >= A_COEF && addr < A_COEF + 4 * NB)
        continue;
      void'(ahb_queue(1'b1, 8'(addr), 32'hFFFF_FFFF, ERROR));
      void'(ahb_queue(1'b0, 8'(addr), '0, ERROR));
    end
    ahb_drain();
    expect_read(A_LAMBDA, lambda_now);

    // Idle transfers and transfers to another responder
    slots[0] = ahb_queue(1'b1, A_LAMBDA, 32'h0000_7777, OKAY, 0, 3'd2, 1'b1, 2'b00);
    slots[1] = ahb_queue(1'b1, A_LAMBDA, 32'h0000_6666, OKAY, 0, 3'd2, 1'b0, 2'b10);
    slots[2] = ahb_queue(1'b0, A_LAMBDA, '0, OKAY, 0, 3'd2, 1'b0, 2'b10);
    ahb_drain();
    for (int i = 0; i < 3; i++) begin
      if (rq_resp[slots[i]] != OKAY || rq_waits[slots[i]] != 0)
        miss($sformatf("transfer not for this responder got %s after %0d waits",
                       rq_resp[slots[i]] ? "ERROR" : "OKAY", rq_waits[slots[i]]));
    end
    expect_read(A_LAMBDA, lambda_now);

    // An address phase held while another responder waits
    foreign_left = 4;
    void'(ahb_queue(1'b1, A_LAMBDA, 32'h0000_A5A5));
    expect_data(ahb_queue(1'b0, A_LAMBDA, '0), 32'h0000_A5A5);
    ahb_drain();
    lambda_now = 32'h0000_A5A5;

    // Back-to-back writes, then a read at once, from every hclk phase
    for (int round = 0; round < 24; round++) begin
      logic [31:0] second;
      logic [9:0]  code;
      logic [31:0] old;
      int          index;
      second = {16'h0, 16'($urandom)};
      code   = 10'($urandom);
      index  = $urandom_range(NB - 1);
      old    = coef_word(shadow_now, index);
      shadow_now[index*COEF_W +: COEF_W] = code;
      push_coefs(shadow_now, 1'b0);
      push_corr((round % 2) != 0);
      void'(ahb_queue(1'b1, A_LAMBDA, {16'h0, 16'($urandom)}, OKAY, round % 3));
      void'(ahb_queue(1'b1, A_LAMBDA, second));
      expect_data(ahb_queue(1'b0, A_LAMBDA, '0), second);
      void'(ahb_queue(1'b1, A_COEF + 8'(4 * index), {22'($urandom), code}));
      expect_either(ahb_queue(1'b0, A_COEF + 8'(4 * index), '0), 32'(signed'(code)), old);
      void'(ahb_queue(1'b1, A_CTRL, (round % 2) ? CTRL_CORR : 32'h0));
      void'(ahb_queue(1'b0, A_CAPSTAT, '0));
      expect_data(ahb_queue(1'b0, A_CTRL, '0), (round % 2) ? CTRL_CORR : 32'h0);
      ahb_drain();
      wait_load_done();
      expect_read(A_COEF + 8'(4 * index), 32'(signed'(code)));
      ctrl_now   = (round % 2) ? CTRL_CORR : 32'h0;
      lambda_now = second;
      h_cycles($urandom_range(5));
      #(real'($urandom_range(999)) / 1000.0);
    end

    // A coefficient write while adaptation runs is refused
    write_ctrl(CTRL_ADAPT | CTRL_CORR);
    ahb_write(A_COEF, 32'h0000_0155, ERROR);
    write_ctrl(CTRL_CORR);
    expect_read(A_COEF, coef_word(shadow_now, 0));

    // An ERROR response followed at once by a good transfer
    void'(ahb_queue(1'b0, 8'h80, '0, ERROR));
    void'(ahb_queue(1'b1, A_LAMBDA, 32'h0000_C3C3));
    void'(ahb_queue(1'b0, 8'h84, '0, ERROR, 0, 3'd1));
    expect_data(ahb_queue(1'b0, A_LAMBDA, '0), 32'h0000_C3C3);
    ahb_drain();

    // INIT leaves the applied coefficients alone
    ahb_write(A_CMD, 32'h1);
    read_coefs(coefs);
    if (coefs !== shadow_now)
      miss("COEF changed after INIT");
  endtask

  // --------------------------------------------------------------------------
  // Run: dp_rst_n alone
  // --------------------------------------------------------------------------

  task automatic run_reset_dp();
    watchdog_us = 160.0;
    load_stimulus("tone");
    load_case("zero");
    power_up();
    ahb_write(A_LAMBDA, 32'(case_lambda));
    stim_mode = STIM_FILE;
    start_adaptation();
    follow_blocks(1, 60.0);

    // Mid-traffic, while the next block is being captured
    wait_us(1.0);
    pulse_resets(1'b1, 1'b0, 1'b0);
    read_after_reset(A_CAPSTAT, 32'h0, 1'b0);
    expect_read(A_CTRL, CTRL_ADAPT | CTRL_CORR);

    // A reset while the engine works on the block leaves the buffer alone
    wait_captured(1, 8.0);
    wait_us(5.0);
    pulse_resets(1'b1, 1'b0, 1'b0);
    expect_read(A_STATUS, 32'h1, 32'h0000_0001);

    // Coefficients return to dp and adaptation goes on
    follow_blocks(2, 60.0);
    report_row_cycles();
    dp_reset_in_ctrl();
  endtask

  // A dp reset during the adp leg of a CTRL write refuses the dp leg. CTRL
  // keeps the new value and dp takes it from the resend.
  task automatic dp_reset_in_ctrl();
    logic [31:0]          value;
    logic [31:0]          status;
    logic [COEF_BITS-1:0] coefs;
    int                   slot;

    // The stopped block sends its own set, read back once it is applied
    write_ctrl(CTRL_CORR);
    for (int poll = 0; poll < 40; poll++) begin
      ahb_read(A_STATUS, status);
      if (!status[0] && !status[2])
        break;
      wait_us(0.5);
    end
    read_coefs(coefs);
    shadow_now = coefs;
    push_coefs(coefs, 1'b0);
    set_floor();
    flush_pending();

    for (int offset = 0; offset < 8; offset++) begin
      value = (offset % 2) ? CTRL_CORR : 32'h0;
      push_corr(value[1]);
      slot = ahb_queue(1'b1, A_CTRL, value, EITHER);
      while (!(data_slot == slot && !s_ready)) begin
        @(posedge hclk);
        #0.35;
      end
      #(0.5 * real'(offset) * h_period);
      ctrl_now = value;
      pulse_resets(1'b1, 1'b0, 1'b0);
      ahb_wait(slot);
      read_after_reset(A_CAPSTAT, 32'h0, 1'b0);
      expect_read(A_CTRL, value);
      dp_cycles(200);
      flush_pending();
      dp_cycles(2);
      if (corr_list[corr_now % SETS] != value[1])
        miss($sformatf("dp does not apply CORR_EN %0d after the CTRL write met a dp reset", value[1]));
    end
  endtask

  // --------------------------------------------------------------------------
  // Run: adp_rst_n alone
  // --------------------------------------------------------------------------

  task automatic run_reset_adp();
    watchdog_us = 160.0;
    load_stimulus("tone");
    load_case("zero");
    power_up();
    adp_reset_with_dp_stopped();
    ahb_write(A_LAMBDA, 32'(case_lambda));
    stim_mode = STIM_FILE;
    start_adaptation();

    // Mid-block in the engine
    wait_captured(1, 6.0);
    wait_us(8.0);
    pulse_resets(1'b0, 1'b1, 1'b0);
    read_after_reset(A_STATUS, 32'h0, 1'b0);
    expect_read(A_STATUS, 32'h0, 32'hFFFF_0000);
    expect_read(A_COEF, 32'h0);
    expect_read(A_LAMBDA, 32'(case_lambda));
    adp_reset_in_flight();

    // The engine starts over and adapts from its reset state
    follow_blocks(1, 70.0);
    report_row_cycles();
    quiet_before_boundary();
  endtask

  // With dp_clk stopped, dp never sees the adp reset and keeps the
  // acknowledge of the power-up load, so the resend waits for dp_clk. A
  // second adp reset, seen by both sides, then restores the block handshake.
  task automatic adp_reset_with_dp_stopped();
    settle_engine();
    dp_clk_held = 1'b1;
    #(2.0 * dp_period);
    pulse_resets(1'b0, 1'b1, 1'b0);
    read_after_reset(A_STATUS, 32'h0, 1'b0);
    wait_us(1.0);
    expect_read(A_STATUS, 32'h0000_0005, 32'hFFFF_0007);

    clear_of_edges();
    dp_clk_held = 1'b0;
    settle_engine();
    expect_read(A_STATUS, 32'h0, 32'hFFFF_0007);
    if (shadow_now !== '0)
      miss($sformatf("COEF reads%s after the adp reset that dp missed", coef_text(shadow_now)));

    pulse_resets(1'b0, 1'b1, 1'b0);
    read_after_reset(A_STATUS, 32'h0, 1'b0);
  endtask

  // A LAMBDA write in flight ends with ERROR or OKAY, and a resend in flight
  // is sent again. Either way adp ends with the value that LAMBDA reads,
  // which the next block shows.
  task automatic adp_reset_in_flight();
    int slot;
    for (int offset = 0; offset < 8; offset++) begin
      ahb_write(A_LAMBDA, 32'h0000_8123);
      slot = ahb_queue(1'b1, A_LAMBDA, 32'(case_lambda), EITHER);
      while (!(data_slot == slot && !s_ready)) begin
        @(posedge hclk);
        #0.35;
      end
      #(0.4 * real'(offset) * h_period);
      pulse_resets(1'b0, 1'b1, 1'b0);
      read_after_reset(A_STATUS, 32'h0, 1'b0);
      expect_read(A_LAMBDA, 32'(case_lambda));
    end
    for (int delay = 0; delay < 8; delay++) begin
      pulse_resets(1'b0, 1'b1, 1'b0);
      #(4.0 + 2.0 * real'(delay));
      pulse_resets(1'b0, 1'b1, 1'b0);
      read_after_reset(A_STATUS, 32'h0, 1'b0);
    end
    expect_read(A_LAMBDA, 32'(case_lambda));
    expect_read(A_CTRL, CTRL_ADAPT | CTRL_CORR);
  endtask

  // --------------------------------------------------------------------------
  // Coefficient quiet time before a capture
  // --------------------------------------------------------------------------

  // An adp reset makes the engine send zeros and then release the buffer,
  // and its release time sets where that send lands in the block. Each try
  // aims the change at the first two of the 14 quiet cycles before a
  // boundary, where the release still arrives before the decision but the
  // quiet rule forbids a start. The first pair that leaves with zeros has
  // the index, within its block, of the cycle in which coef_changed is high.
  localparam int QUIET_CYCLES = COEF_QUIET_CYCLES;

  task automatic quiet_before_boundary();
    logic [31:0]          capstat;
    logic [COEF_BITS-1:0] coefs;
    longint               release_edge;
    longint               first;
    longint               boundary;
    int                   delay;
    int                   change;
    int                   target;
    int                   sensitive;
    int                   slot;

    // Codes far from zero, so every pair tells the sets apart
    code_list[0] = 12'h5DC;
    code_list[1] = 12'hA24;
    code_list[2] = 12'h708;
    code_list[3] = 12'h8F8;
    code_count = 4;
    stim_mode = STIM_CODES;
    coefs = '0;
    for (int i = 0; i < NB; i++)
      if (i / TAPS == 0 || i / TAPS == 2)
        coefs[i*COEF_W +: COEF_W] = 10'(60 + 7 * i);
    delay     = -1;
    sensitive = 0;

    // Start from an idle engine, so that clearing ADAPT_EN sends nothing
    pulse_resets(1'b0, 1'b1, 1'b0);
    flush_pending();
    read_after_reset(A_STATUS, 32'h0, 1'b0);

    for (int attempt = 0; attempt < 5; attempt++) begin
      write_ctrl(CTRL_CORR);
      write_coefs(coefs, 1'b0);
      wait_load_done();
      set_floor();
      write_ctrl(CTRL_ADAPT | CTRL_CORR);

      // The delay from the release to the change comes from the try before
      target = BLOCK_CYCLES - QUIET_CYCLES + (attempt % 2);
      clear_of_edges();
      adp_rst_n = 1'b0;
      release_edge = dp_edges + longint'(ADP_RESET_NS / dp_period) + 2;
      if (delay >= 0)
        release_edge += longint'((target - stim_index(release_edge + delay) + BLOCK_CYCLES) % BLOCK_CYCLES);
      while (dp_edges < release_edge)
        @(posedge dp_clk);
      clear_of_edges();
      adp_rst_n    = 1'b1;
      last_release = $realtime;
      push_coefs('0, 1'b0);
      shadow_now = '0;
      blocks_now = 0;
      slot = (coef_count - 1) % SETS;

      // The zero set reaches the east ports within a block
      for (int wait_cycle = 0; wait_cycle < BLOCK_CYCLES && set_first[slot] < 0; wait_cycle++)
        @(posedge dp_clk);
      first = set_first[slot];
      if (first < 0) begin
        miss("the zero set after an adp reset never reached the east ports");
        break;
      end
      delay    = int'(first - release_edge);
      change   = stim_index(first);
      boundary = first + longint'((BLOCK_CYCLES - change) % BLOCK_CYCLES);
      read_after_reset(A_STATUS, 32'h0, 1'b0);
      ahb_read(A_CAPSTAT, capstat);
      note($sformatf("adp released at dp edge %0d, zero set from pair %0d of its block", release_edge, change));

      // A change in the quiet time defers the start by a whole block, so
      // CAPSTAT may not count a block soon after the first boundary
      if (change >= BLOCK_CYCLES - QUIET_CYCLES) begin
        sensitive++;
        while (dp_edges < boundary + BLOCK_CYCLES + 200)
          @(posedge dp_clk);
        expect_read(A_CAPSTAT, capstat, 32'hFFFF_0000);
      end
    end
    write_ctrl(CTRL_CORR);
    if (sensitive == 0)
      miss("no change landed in the quiet time before a boundary");
  endtask

  // --------------------------------------------------------------------------
  // Run: hresetn alone
  // --------------------------------------------------------------------------

  // Starts an access, pulses hresetn while it waits, and presents another
  // transfer in the first hclk cycle after hresetn rises.
  task automatic reset_during(input bit write, input logic [7:0] addr, input logic [31:0] after_value);
    int  slot;
    int  next;
    real start;
    slot = ahb_queue(write, addr, 32'h0000_4321);
    rq_may_abort[slot] = 1'b1;
    while (!(data_slot == slot && !s_ready)) begin
      @(posedge hclk);
      #0.35;
      if (rq_done[slot]) begin
        miss($sformatf("%s %s finished without a wait state", write ? "write" : "read", reg_name(addr)));
        return;
      end
    end
    #0.5;
    clear_of_edges();
    hresetn = 1'b0;
    #0.02;
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      miss($sformatf("hreadyout %b hresp %b just after hresetn fell", hreadyout, hresp));
    start = $realtime;
    while ($realtime - start < H_RESET_NS) begin
      #0.05;
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        miss($sformatf("hreadyout %b hresp %b while hresetn is low", hreadyout, hresp));
    end
    clear_of_edges();
    hresetn  = 1'b1;
    last_release = $realtime;
    ctrl_now = CTRL_RESET;
    push_corr(1'b1);
    next = ahb_queue(1'b1, A_LAMBDA, after_value);
    ahb_kick();
    ahb_wait(next);
    expect_read(A_LAMBDA, after_value);
    expect_read(A_CTRL, CTRL_RESET);
  endtask

  task automatic run_reset_h();
    logic [31:0] status;
    watchdog_us = 120.0;
    load_stimulus("tone");
    load_case("zero");
    power_up();
    stim_mode = STIM_FILE;
    ahb_write(A_LAMBDA, 32'h0000_9000);
    write_ctrl(CTRL_CORR);
    reset_during(1'b0, A_STATUS, 32'h0000_F000);
    write_ctrl(32'h0);
    reset_during(1'b1, A_LAMBDA, 32'h0000_F111);
    write_ctrl(32'h0);
    reset_during(1'b0, A_CAPSTAT, 32'h0000_F222);
    ahb_write(A_LAMBDA, 32'h0000_9999);
    reset_during(1'b1, A_CTRL, 32'h0000_F333);

    // Adaptation after the reset
    ahb_write(A_LAMBDA, 32'(case_lambda));
    start_adaptation();
    follow_blocks(1, 60.0);
    report_row_cycles();
  endtask

  // --------------------------------------------------------------------------
  // Run: all resets together from a random start
  // --------------------------------------------------------------------------

  // Resets at their minimum lengths, starting `offset` hclk cycles after the
  // address phase of a transfer that crosses to adp and dp.
  task automatic reset_in_transfer(input logic [7:0] addr, input logic [31:0] value, input int offset,
                                   input real fraction);
    int slot;
    if (addr == A_CTRL) begin
      push_corr(value[1]);
    end else begin
      shadow_now[((addr - A_COEF) / 4)*COEF_W +: COEF_W] = value[COEF_W-1:0];
      push_coefs(shadow_now, 1'b0);
    end
    slot = ahb_queue(1'b1, addr, value, EITHER);
    rq_may_abort[slot] = 1'b1;
    while (!(addr_slot == slot || data_slot == slot || rq_done[slot])) begin
      @(posedge hclk);
      #0.35;
    end
    h_cycles(offset);
    #(fraction * h_period);
    pulse_resets(1'b1, 1'b1, 1'b1);
    h_cycles(2);
    check_reset_values();
    dp_cycles(40);
    write_coefs(case_lines[1], 1'b1);

    // COEF reads the applied set, which trails the last write by its load
    wait_load_done();
    expect_read(A_COEF + 8'(4 * (offset % NB)), coef_word(case_lines[1], offset % NB));
  endtask

  task automatic run_reset_all();
    int slot;
    watchdog_us = 80.0;
    load_stimulus("tone");
    load_case("tone");
    power_up(DP_RESET_NS, ADP_RESET_NS, H_RESET_NS);
    stim_mode = STIM_RANDOM;
    random_valid_pct = 80;
    check_reset_values();
    write_coefs(case_lines[1], 1'b1);

    // Each cycle of a control word and of a coefficient load
    for (int offset = 0; offset < 20; offset++)
      reset_in_transfer(A_CTRL, 32'h0000_0000, offset, 0.13 * (offset % 7));
    for (int offset = 0; offset < 20; offset++)
      reset_in_transfer(A_COEF + 8'(4 * (offset % NB)), 32'h0000_0111, offset, 0.17 * (offset % 5));

    // During capture and block hand-over
    stim_mode = STIM_FILE;
    for (int round = 0; round < 4; round++) begin
      ahb_write(A_LAMBDA, 32'(case_lambda));
      start_adaptation();
      wait_us(0.6 * round + real'($urandom_range(2000)) / 1000.0);
      pulse_resets(1'b1, 1'b1, 1'b1);
      flush_pending();
      h_cycles(2);
      check_reset_values();
      if (round < 3)
        write_coefs(case_lines[1], 1'b1);
    end

    shift_during_block();

    // The coefficients are zero from the last reset, so cor equals x
    capture_pulses();
  endtask

  // --------------------------------------------------------------------------
  // Scan shift during a block
  // --------------------------------------------------------------------------

  // In shift every domain runs on scan_clk, and the engine goes on with its
  // rows, fetching one every row time. The wrappers must keep both macro
  // groups idle throughout.
  task automatic shift_during_block();
    longint cap_reads;
    longint cap_writes;
    longint cov_reads;
    longint cov_writes;
    ahb_write(A_LAMBDA, 32'(case_lambda));
    start_adaptation();
    wait_captured(1, 6.0);
    cap_reads = fakeregfile_128x64_access::reads;
    wait_us(1.0);
    if (fakeregfile_128x64_access::reads == cap_reads)
      miss("the engine fetched no row within 1 us of a block");

    // The AHB checks pause from the shift until hresetn falls, because the
    // responder's flops hold scan data over that time and drive the bus.
    checker_on = 1'b0;
    ahb_checks = 1'b0;
    stim_mode  = STIM_NONE;
    clear_of_edges();
    test_mode  = 1'b1;
    scan_en    = 1'b1;
    cap_reads  = fakeregfile_128x64_access::reads;
    cap_writes = fakeregfile_128x64_access::writes;
    cov_reads  = fakeram7_64x28_access::reads;
    cov_writes = fakeram7_64x28_access::writes;
    #(3 * SHIFT_ROW_CYCLES * scan_period);
    if (fakeregfile_128x64_access::reads != cap_reads || fakeregfile_128x64_access::writes != cap_writes ||
        fakeram7_64x28_access::reads != cov_reads || fakeram7_64x28_access::writes != cov_writes)
      miss($sformatf("scan shift during a block: %0d capture reads, %0d capture writes, %0d covariance reads and %0d covariance writes",
                     fakeregfile_128x64_access::reads - cap_reads, fakeregfile_128x64_access::writes - cap_writes,
                     fakeram7_64x28_access::reads - cov_reads, fakeram7_64x28_access::writes - cov_writes));

    clear_of_edges();
    test_mode = 1'b0;
    scan_en   = 1'b0;
    dp_cycles(4);
    fork
      pulse_resets(1'b1, 1'b1, 1'b1);
      begin
        wait (!hresetn);
        ahb_checks = 1'b1;
      end
    join
    flush_pending();
    checker_on = 1'b1;
    h_cycles(2);
    check_reset_values();
  endtask

  // --------------------------------------------------------------------------
  // Capture-mode pulses
  // --------------------------------------------------------------------------

  // In capture mode each fall of scan_en gives dp_clk exactly two pulses.
  // Seven windows move a pattern of pairs through the twelve-edge pipeline,
  // so the east ports show whether each window had two pulses.
  task automatic capture_pulses();
    bit          pattern [16];
    logic [11:0] samples [16];
    int          window;
    stim_mode = STIM_NONE;
    dp_cycles(3 * SPEC_LATENCY);
    scan_clk_on = 1'b0;
    #(scan_period);
    checker_on = 1'b0;
    for (int i = 0; i < 16; i++) begin
      pattern[i] = (i % 3) != 1;
      samples[i] = 12'($urandom);
    end
    clear_of_edges();
    scan_en   = 1'b1;
    test_mode = 1'b1;
    test_occ_dp = 1'b1;
    dp_cycles(8);
    stim_mode = STIM_HOLD;
    for (window = 0; window < 14; window++) begin
      gap_force = 1'b0;
      hold_word = {pattern[window], ~samples[window], samples[window]};
      dp_cycles(4);
      scan_en = 1'b0;
      dp_cycles(40);
      scan_en = 1'b1;
      dp_cycles(4);
      if (window >= 6) begin
        if (cor_valid !== pattern[window - 6])
          miss($sformatf("after capture window %0d cor_valid is %b, expected %b", window, cor_valid, pattern[window - 6]));
        else if (cor_valid && (cor_sample0 !== 13'(signed'(samples[window - 6])) ||
                               cor_sample1 !== 13'(signed'(~samples[window - 6]))))
          miss($sformatf("after capture window %0d cor samples %h %h", window, cor_sample0, cor_sample1));
      end
    end
    test_occ_dp = 1'b0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_clk_on = 1'b1;
    dp_cycles(4);
    pulse_resets(1'b1, 1'b1, 1'b1);
    checker_on = 1'b1;
    h_cycles(2);
    check_reset_values();
    capture_resend();
    stim_mode = STIM_RANDOM;
    dp_cycles(200);
  endtask

  // A dp reset in capture mode clears the applied coefficients, and only adp
  // can send them again. With scan_clk stopped adp runs on nothing but its
  // own two pulses per fall of scan_en, so the east ports show whether they
  // came.
  task automatic capture_window();
    dp_cycles(4);
    scan_en = 1'b0;
    dp_cycles(40);
    scan_en = 1'b1;
    dp_cycles(4);
  endtask

  task automatic capture_resend();
    localparam int   RESEND_WINDOWS = 40;
    localparam logic [11:0] LEVEL   = 12'h5A3;

    // Least resend time with two pulses per domain and window, dp pulsing
    // before adp. dp leaves reset at its 2nd edge and adp's flag falls at its
    // 2nd. rls_req and the g_adp_rls enable register take two more edges and
    // the send one edge per entry, so the request toggles at adp edge NB + 5
    // or later. dp loads at the third edge after it and shows the set
    // SPEC_LATENCY - 5 edges on. A controller that fires more pulses is faster.
    localparam int   TOGGLE_WINDOW  = (NB + 6) / 2;
    localparam int   LOAD_EDGE      = 2 * TOGGLE_WINDOW + 3;
    localparam int   RESEND_LEAST   = (LOAD_EDGE + SPEC_LATENCY - 5 + 1) / 2;

    logic [NB*BASIS_F_W-1:0] basis;
    logic [4*BASIS_F_W-1:0]  level_b10;
    logic [COR_W-1:0]        plain;
    logic [COR_W-1:0]        want;
    int                      arrived;

    write_coefs(case_lines[1], 1'b1);
    wait_load_done();
    level_b10 = sample_b10(longint'(signed'(LEVEL)));
    for (int k = 0; k < ORDERS; k++)
      for (int m = 0; m < TAPS; m++)
        basis[((k*TAPS)+m)*BASIS_F_W +: BASIS_F_W] = level_b10[k*BASIS_F_W +: BASIS_F_W];
    plain = 13'(signed'(LEVEL));
    want  = corrected(longint'(signed'(LEVEL)), basis, case_lines[1], 1'b1);
    if (want == plain)
      miss("bench limit: the resend level is not changed by the coefficients");

    stim_mode = STIM_HOLD;
    hold_word = {1'b1, LEVEL, LEVEL};
    dp_cycles(3 * SPEC_LATENCY);
    scan_clk_on = 1'b0;
    #(scan_period);
    checker_on = 1'b0;
    clear_of_edges();
    scan_en      = 1'b1;
    test_mode    = 1'b1;
    test_occ_dp  = 1'b1;
    test_occ_adp = 1'b1;
    dp_cycles(8);

    // dp reset over three windows
    clear_of_edges();
    dp_rst_n = 1'b0;
    push_coefs('0, 1'b0);
    for (int window = 0; window < 3; window++)
      capture_window();
    clear_of_edges();
    dp_rst_n = 1'b1;
    push_coefs(case_lines[1], 1'b0);

    // The level settles within ten windows, the resend takes a few more
    arrived = -1;
    for (int window = 0; window < RESEND_WINDOWS; window++) begin
      capture_window();
      if (cor_valid && cor_sample0 === want && cor_sample1 === want) begin
        if (arrived < 0)
          arrived = window;
      end else if (arrived >= 0) begin
        miss($sformatf("capture window %0d after the dp reset shows cor_valid %b, cor samples %h %h, not %h",
                       window, cor_valid, cor_sample0, cor_sample1, want));
      end else if (window >= 10 && !(cor_valid && cor_sample0 === plain && cor_sample1 === plain)) begin
        miss($sformatf("capture window %0d after the dp reset shows cor_valid %b, cor samples %h %h, not %h or %h",
                       window, cor_valid, cor_sample0, cor_sample1, plain, want));
      end
    end
    if (arrived < 0)
      miss($sformatf("coefficients not resent to dp within %0d capture windows after a dp reset",
                     RESEND_WINDOWS));
    else if (arrived + 1 < RESEND_LEAST)
      miss($sformatf("coefficients resent after %0d capture windows, fewer than the %0d that two pulses per window allow",
                     arrived + 1, RESEND_LEAST));
    else
      note($sformatf("coefficients resent after %0d capture windows", arrived + 1));

    test_occ_adp = 1'b0;
    test_occ_dp  = 1'b0;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_clk_on  = 1'b1;
    dp_cycles(4);
    pulse_resets(1'b1, 1'b1, 1'b1);
    checker_on = 1'b1;
    h_cycles(2);
    check_reset_values();
  endtask

  // --------------------------------------------------------------------------
  // Run: adaptation after the covariance has lost positive definiteness
  // --------------------------------------------------------------------------

  localparam int  RESIDUAL_PAIRS = 1024;

  // Zero coefficients leave the cubic term's 2 f1 - f2 product at fs/4,
  // 0.75 x 800^2 x 900 x 0.08 / 2048^2 = 8.24 codes.
  localparam real RESIDUAL_CUBIC = 8.24;

  // After the earlier tone blocks a working engine takes about a third off
  // the residual in each block from zero coefficients, which leaves near a
  // quarter after four blocks. A stuck engine leaves all of it.
  localparam int  ZERO_BLOCKS    = 4;
  localparam real ZERO_SHARE     = 0.5;

  function automatic void watchdog_from_now(input real budget_us);
    watchdog_us = $realtime / (1000.0 * WATCHDOG_SCALE) + budget_us;
  endfunction

  // Amplitude of the fs/4 bin of the corrected output, in codes, over a whole
  // number of tone periods with one coefficient set
  task automatic measure_residual(output real amplitude);
    dp_cycles(2 * SPEC_LATENCY + 8);
    residual_re    = 0;
    residual_im    = 0;
    residual_pairs = 0;
    residual_on    = 1'b1;
    while (residual_pairs < RESIDUAL_PAIRS)
      @(posedge dp_clk);
    residual_on = 1'b0;
    amplitude = $sqrt(real'(residual_re) ** 2 + real'(residual_im) ** 2) / real'(residual_pairs);
  endtask

  task automatic sync_blocks();
    logic [31:0] status;
    ahb_read(A_STATUS, status);
    blocks_now = int'(status[31:16]);
  endtask

  // Blocks of the tones at the reset LAMBDA, with the residual after each.
  // With every_block set, each block must move the set.
  task automatic tone_blocks(input string start, input int count, input bit every_block, inout real residual);
    logic [COEF_BITS-1:0] previous;
    start_adaptation();
    for (int block = 1; block <= count; block++) begin
      previous = shadow_now;
      follow_blocks(blocks_now + 1, 36.0 * WATCHDOG_SCALE, 1'b0);
      if (every_block && shadow_now === previous)
        miss($sformatf("block %0d from the %s left every coefficient as it was, with %0.3f codes at fs/4", block,
                       start, residual));
      measure_residual(residual);
      note($sformatf("block %0d from the %s: fs/4 residual %0.3f codes", block, start, residual));
    end
    write_ctrl(CTRL_CORR);
    settle_engine();
    sync_blocks();
  endtask

  task automatic rls_restart();
    real start;
    real residual;
    watchdog_from_now(60.0 + 36.0 * (ZERO_BLOCKS + 8));

    // Start values and zero coefficients
    write_ctrl(CTRL_CORR);
    settle_engine();
    pulse_resets(1'b0, 1'b1, 1'b0);
    read_after_reset(A_STATUS, 32'h0, 1'b0);

    // Two blocks of random codes at the smallest lambda. Each block is the
    // same draw, so the rows follow the model whatever ran before.
    load_stimulus("restart");
    load_case("restart");
    write_lambda_burst(case_lambda);
    stim_mode = STIM_FILE;
    dp_cycles(BLOCK_CYCLES);
    start_adaptation();
    follow_blocks(case_blocks, 72.0 * WATCHDOG_SCALE);

    // Normal lambda and the tones. The random blocks leave most coefficients
    // at a limit that the tones push against, where a working engine need
    // not lower the residual, so these blocks are not judged.
    write_ctrl(CTRL_CORR);
    ahb_write(A_LAMBDA, 32'(LAMBDA_RESET));
    load_stimulus("cubic");
    settle_engine();
    sync_blocks();
    measure_residual(start);
    residual = start;
    note($sformatf("fs/4 residual %0.3f codes from the random blocks' set", start));
    tone_blocks("random blocks' set", 3, 1'b0, residual);

    // Adaptation from zero coefficients. A COEF write sets w and dw alone,
    // so it cannot repair Q.
    write_coefs('0, 1'b0);
    wait_load_done();
    set_floor();
    measure_residual(start);
    residual = start;
    note($sformatf("fs/4 residual %0.3f codes from zero coefficients", start));
    if (start < 0.95 * RESIDUAL_CUBIC || start > 1.05 * RESIDUAL_CUBIC)
      miss($sformatf("bench limit: zero coefficients leave %0.3f codes at fs/4, not %0.2f", start, RESIDUAL_CUBIC));
    tone_blocks("zero set", ZERO_BLOCKS, 1'b1, residual);
    if (residual > ZERO_SHARE * start)
      miss($sformatf("fs/4 residual %0.3f codes after %0d blocks from zero coefficients, above %0.2f of the %0.3f at the start",
                     residual, ZERO_BLOCKS, ZERO_SHARE, start));
  endtask

  task automatic run_rls_restart();
    power_up();
    rls_restart();
  endtask

  // --------------------------------------------------------------------------
  // Run: back-to-back COEF writes
  // --------------------------------------------------------------------------

  localparam int ORDER_BURSTS = 400;

  // The bursts come from a generator of the bench's own, so they repeat
  // whatever seed the simulator has
  int unsigned order_state = 32'h2545_F491;

  function automatic int order_draw(input int low, input int high);
    order_state ^= order_state << 13;
    order_state ^= order_state >> 17;
    order_state ^= order_state << 5;
    return low + int'(order_state % 32'(high - low + 1));
  endfunction

  // Every corrected pair must match the start set with a prefix of the
  // burst applied, a later prefix than the pairs before it, and once
  // LOAD_PENDING reads 0 the whole burst. Full-range samples in every cycle
  // give each basis value enough weight to show a missing write.
  task automatic coef_order();
    logic [COEF_BITS-1:0] coefs;
    longint               writes;
    int                   failed;
    watchdog_from_now(40.0 + 0.5 * ORDER_BURSTS);
    stim_mode = STIM_RANDOM;
    random_valid_pct = 100;
    gap_force = 1'b0;
    write_ctrl(CTRL_CORR);
    settle_engine();

    // Nonzero start set
    for (int i = 0; i < NB; i++)
      coefs[i*COEF_W +: COEF_W] = 10'(order_draw(1, 1023));
    write_coefs(coefs, 1'b0);
    wait_load_done();
    set_floor();

    writes = 0;
    failed = 0;
    for (int burst = 0; burst < ORDER_BURSTS; burst++) begin
      int    count;
      int    before_burst;
      string text;
      count = order_draw(3, 16);
      before_burst = misses;
      text = "";
      for (int write = 0; write < count; write++) begin
        int          index;
        logic [9:0]  code;
        index = order_draw(0, NB - 1);
        code  = 10'(order_draw(0, 1023));
        shadow_now[index*COEF_W +: COEF_W] = code;
        push_coefs(shadow_now, 1'b0);
        void'(ahb_queue(1'b1, A_COEF + 8'(4 * index), {22'(order_draw(0, 1023)), code}, OKAY,
                        (write == 0) ? order_draw(0, 40) : 0));
        text = {text, $sformatf(" %0d:%0d", index, signed'(code))};
      end
      writes += count;
      ahb_drain();
      wait_load_done();
      set_floor();
      if (misses != before_burst) begin
        failed++;
        if (failed <= 4)
          note($sformatf("burst %0d (index:code%s) gave pairs that no prefix of it explains", burst, text));
      end
    end

    read_coefs(coefs);
    if (coefs !== shadow_now)
      miss($sformatf("COEF reads%s after the bursts, the writes give%s", coef_text(coefs), coef_text(shadow_now)));
    note($sformatf("%0d bursts of %0d COEF writes, %0d of them with a set out of bus order", ORDER_BURSTS, writes,
                   failed));
    dp_cycles(4 * SPEC_LATENCY);
  endtask

  task automatic run_coef_order();
    power_up();
    coef_order();
  endtask

  `include "reset_sweep.svh"

  // --------------------------------------------------------------------------
  // Run selection
  // --------------------------------------------------------------------------

  task automatic run_selected();
    string next_test;
    case (test_name)
      "workload":   run_workload();
      "idle":       run_idle();
      "converge":   run_converge();
      "lambda_min": run_lambda_min();
      "gaps":       run_gaps();
      "fullscale":  run_fullscale();
      "ahb":        run_ahb();
      "reset_dp":   run_reset_dp();
      "reset_adp":  run_reset_adp();
      "reset_h":    run_reset_h();
      "reset_all":  run_reset_all();
      "reset_sweep": run_reset_sweep();
      "rls_restart": run_rls_restart();
      "coef_order": run_coef_order();
      default:      miss($sformatf("unknown run %s", test_name));
    endcase
    sweep_after_run();

    // +then runs another test from the state that the first one leaves
    if ($value$plusargs("then=%s", next_test)) begin
      case (next_test)
        "rls_restart": rls_restart();
        "coef_order":  coef_order();
        default:       miss($sformatf("unknown test %s after %s", next_test, test_name));
      endcase
    end
    finish_run();
  endtask

  // A test that follows another moves the limit on
  initial begin : watchdog
    #1;
    while ($realtime < watchdog_us * WATCHDOG_SCALE * 1000.0)
      #(watchdog_us * WATCHDOG_SCALE * 1000.0 - $realtime);
    $display("BENCH FAIL: watchdog after %0.0f us in run %s", watchdog_us * WATCHDOG_SCALE, test_name);
    $finish;
  end

  initial begin : main
    real period;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("phase=%d", phase))
      ;
    if ($value$plusargs("period_ns=%f", period))
      dp_period = period;
    note($sformatf("run %s, phase %0d, dp_clk %0.3f ns", test_name, phase, dp_period));
    run_selected();
  end

endmodule
