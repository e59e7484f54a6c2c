// ============================================================================
// reset_sweep.svh : resets swept over each clock-crossing transfer
// ============================================================================

  // --------------------------------------------------------------------------
  // Sweep plan
  // --------------------------------------------------------------------------

  // The step is below every clock period and shares no factor with them, so
  // each cycle of every domain is hit at several phases.
  localparam real SWEEP_STEP_NS = 0.43;

  string       sweep_plan [$];
  string       sweep_kind    = "";
  string       sweep_set     = "";
  string       sweep_fault   = "";
  bit          sweep_dp      = 1'b0;
  bit          sweep_adp     = 1'b0;
  bit          sweep_h       = 1'b0;
  int          sweep_stride  = 1;
  int          sweep_cases   = 0;
  int          sweep_missed  = 0;
  logic [31:0] sweep_lambda  = LAMBDA_RESET;
  logic [31:0] sweep_capstat = '0;

  // Outcomes of the block cases, one entry per case
  int          block_captured  [$];
  int          block_processed [$];

  // +sweep_transfer takes one transfer or a list separated by commas
  function automatic bit sweep_parse();
    string resets;
    string list;
    int    from;
    if (!$value$plusargs("sweep_transfer=%s", list))
      return 1'b0;
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        sweep_plan.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
    if (!$value$plusargs("sweep_reset=%s", resets)) begin
      case (test_name)
        "reset_dp":  resets = "dp";
        "reset_adp": resets = "adp";
        "reset_h":   resets = "h";
        default:     resets = "all";
      endcase
    end
    if ($value$plusargs("sweep_stride=%d", sweep_stride) && sweep_stride < 1)
      sweep_stride = 1;
    void'($value$plusargs("sweep_fault=%s", sweep_fault));
    sweep_set = resets;
    sweep_dp  = resets == "dp" || resets == "all";
    sweep_adp = resets == "adp" || resets == "all";
    sweep_h   = resets == "h" || resets == "all";
    if (!(sweep_dp || sweep_adp || sweep_h))
      miss($sformatf("unknown reset set %s", resets));
    return 1'b1;
  endfunction

  // Offsets of the reset's falling edge: for register transfers from the
  // hclk edge that takes the address phase, for a block from the edge that
  // sends the block-full toggle, for a release from the rise of the
  // adp_rst_n pulse whose resend and release the sweep hits.
  function automatic bit sweep_window(output real from_ns, output real to_ns);
    case (sweep_kind)
      "lambda", "coef_read", "capstat": begin from_ns = -14.0; to_ns = 24.0; end
      "ctrl":                           begin from_ns = -14.0; to_ns = 42.0; end
      "coef_load":                      begin from_ns = -14.0; to_ns = 56.0; end
      "block_full":                     begin from_ns = -15.0; to_ns = 15.0; end
      "release":                        begin from_ns =   0.0; to_ns = 55.0; end
      default: begin
        miss($sformatf("unknown sweep transfer %s", sweep_kind));
        return 1'b0;
      end
    endcase
    return 1'b1;
  endfunction

  function automatic bit block_kind();
    return sweep_kind == "block_full" || sweep_kind == "release";
  endfunction

  // --------------------------------------------------------------------------
  // Common steps
  // --------------------------------------------------------------------------

  // Polls STATUS until the engine is idle, holds no block and has no load
  // outstanding
  task automatic sweep_settle(input real limit_us);
    logic [31:0] status;
    real         deadline;
    deadline = $realtime + limit_us * 1000.0;
    forever begin
      ahb_read(A_STATUS, status);
      if (status[2:0] == 3'b000)
        break;
      if ($realtime > deadline) begin
        miss($sformatf("STATUS %h: the engine is not idle %0.1f us after the case", status, limit_us));
        break;
      end
      #(20.0);
    end
  endtask

  // Presents an access in the first free hclk cycle and repeats it while
  // hclk refuses it for a domain that it still sees in reset
  task automatic sweep_access(input bit write, input logic [7:0] addr, input logic [31:0] value,
                              input bit check, input logic [31:0] want, input logic [31:0] mask,
                              output logic [31:0] data, output int errors);
    int slot;
    errors = 0;
    forever begin
      slot = ahb_queue(write, addr, value, EITHER);
      if (check)
        expect_data(slot, want, mask);
      ahb_kick();
      ahb_wait(slot);
      if (rq_resp[slot] == OKAY)
        break;

      // After hresetn the responder may hold the refused access two cycles
      if (rq_waits[slot] != WAIT_REFUSED && !(sweep_h && rq_waits[slot] <= WAIT_REFUSED + 2))
        miss($sformatf("%s after the reset refused after %0d wait states", reg_name(addr), rq_waits[slot]));
      errors++;
      if (errors > 8) begin
        miss($sformatf("%s still ends with ERROR %0d accesses after the reset", reg_name(addr), errors));
        break;
      end
    end
    data = rq_rdata[slot];
  endtask

  // The first access after the reset goes to a domain that was reset
  task automatic sweep_probe();
    logic [31:0] data;
    int          errors;
    if (sweep_dp) begin
      sweep_access(1'b0, A_CAPSTAT, '0, 1'b1, 32'h0, '1, data, errors);
      sweep_capstat = '0;
    end else if (sweep_adp) begin
      sweep_access(1'b0, A_STATUS, '0, 1'b1, 32'h0, 32'hFFFF_0000, data, errors);
    end else begin
      sweep_lambda = {16'h0, 16'($urandom)};
      sweep_access(1'b1, A_LAMBDA, {16'($urandom), sweep_lambda[15:0]}, 1'b0, '0, '0, data, errors);
    end
  endtask

  // Pairs captured after the call must all use this set and CORR_EN
  task automatic sweep_expect_settled(input logic [COEF_BITS-1:0] coefs, input bit corr_en);
    localparam int PAIRS = 40;
    longint           first;
    int               slot;
    int               wrong;
    logic [COR_W-1:0] want0;
    logic [COR_W-1:0] want1;
    string            example;
    first = dp_edges + 1;
    while (dp_edges < first + PAIRS + SPEC_LATENCY + 1)
      @(posedge dp_clk);
    #0.2;
    wrong = 0;
    for (longint capture_edge = first; capture_edge < first + PAIRS; capture_edge++) begin
      slot = int'(capture_edge % RING);
      if (ring_edge[slot] != capture_edge || !ring_valid[slot])
        continue;
      want0 = corrected(ring_x0[slot], ring_b0[slot], coefs, corr_en);
      want1 = corrected(ring_x1[slot], ring_b1[slot], coefs, corr_en);
      if (want0 !== ring_out0[slot] || want1 !== ring_out1[slot]) begin
        if (wrong == 0)
          example = $sformatf("pair of dp edge %0d is %h %h, not %h %h", capture_edge,
                              ring_out0[slot], ring_out1[slot], want0, want1);
        wrong++;
      end
    end
    if (wrong > 0)
      miss($sformatf("settled data path: %0d pairs do not use the resent set with CORR_EN %0d, %s",
                     wrong, corr_en, example));
    sweep_checker_moves_on();
  endtask

  // Every later pair uses the newest setting. The checker matches a setting
  // at its first place in the list, so it is moved on to the last place, or
  // the list would grow by a reset's settings in every case.
  function automatic void sweep_checker_moves_on();
    if (pend_head != pend_tail)
      return;
    coef_now = coef_count - 1;
    corr_now = corr_count - 1;
    set_floor();
  endfunction

  // --------------------------------------------------------------------------
  // Start state
  // --------------------------------------------------------------------------

  // Stops adaptation, takes over the set that the engine holds, and loads a
  // random set for register cases or the zero set for block cases. Block
  // cases run on zero samples, so their rows and outputs are zero and the
  // engine moves no coefficient.
  task automatic sweep_prepare();
    logic [COEF_BITS-1:0] coefs;
    logic [31:0]          capstat;
    stim_mode        = STIM_RANDOM;
    random_valid_pct = 90;
    gap_force        = 1'b0;
    write_ctrl(CTRL_CORR);
    sweep_settle(40.0);
    read_coefs(coefs);
    shadow_now = coefs;
    push_coefs(coefs, 1'b0);
    flush_pending();
    flush_pending();
    ahb_read(A_LAMBDA, sweep_lambda);

    if (block_kind()) begin
      write_coefs('0, 1'b0);
      wait_load_done();
      set_floor();
      stim_mode = STIM_HOLD;
      hold_word = {1'b1, 24'h0};
      return;
    end

    for (int i = 0; i < NB; i++)
      coefs[i*COEF_W +: COEF_W] = 10'($urandom);
    write_coefs(coefs, 1'b0);
    wait_load_done();
    set_floor();

    // One block captured on zero samples, so CAPSTAT reads non-zero
    if (sweep_kind == "capstat") begin
      stim_mode = STIM_HOLD;
      hold_word = {1'b1, 24'h0};
      write_ctrl(CTRL_ADAPT | CTRL_CORR);
      wait_captured(1, 6.0);
      write_ctrl(CTRL_CORR);
      sweep_settle(40.0);
      stim_mode = STIM_RANDOM;
    end
    ahb_read(A_CAPSTAT, capstat);
    sweep_capstat = capstat;
  endtask

  // --------------------------------------------------------------------------
  // Register transfers
  // --------------------------------------------------------------------------

  // A register after the case holds `kept` if the write under test had no
  // lasting effect (0), `written` if it had (1), and either where the
  // specification leaves it open (2).
  // The result names the value found where the outcome is open.
  function automatic string sweep_expect_register(input string name, input logic [31:0] got,
                                                  input logic [31:0] kept, input logic [31:0] written,
                                                  input int effect);
    if (effect == 0 && got !== kept)
      miss($sformatf("%s reads %h after the case, expected %h", name, got, kept));
    if (effect == 1 && got !== written)
      miss($sformatf("%s reads %h after the case, expected the written %h", name, got, written));
    if (effect == 2 && got !== kept && got !== written)
      miss($sformatf("%s reads %h after the case, expected %h or %h", name, got, kept, written));
    if (effect != 2)
      return "";
    return (got === written) ? $sformatf(", %s holds the written value", name)
                             : $sformatf(", %s keeps its value", name);
  endfunction

  task automatic sweep_register_case(input real offset);
    bit                   write;
    logic [7:0]           addr;
    logic [31:0]          value;
    logic [31:0]          prior;
    logic [31:0]          cleared;
    logic [31:0]          got;
    logic [31:0]          ctrl_before;
    logic [31:0]          lambda_before;
    logic [COEF_BITS-1:0] shadow_before;
    logic [COEF_BITS-1:0] coefs;
    logic [COEF_BITS-1:0] want_coefs;
    bit                   to_adp;
    bit                   to_dp;
    bit                   aimed;
    bit                   later;
    int                   index;
    int                   lead;
    int                   slot;
    int                   effect;
    int                   held_effect;
    int                   coef_effect;
    real                  reference;
    real                  asserted;
    real                  released;
    real                  data_start;
    string                outcome;
    string                open_text;

    // Outputs wait for the set read back after the case, because a write
    // cut by a reset may or may not reach dp
    ahb_drain();
    h_cycles($urandom_range(3));
    sets_known    = 1'b0;
    ctrl_before   = ctrl_now;
    lambda_before = sweep_lambda;
    shadow_before = shadow_now;
    index  = $urandom_range(NB - 1);
    to_adp  = 1'b1;
    to_dp   = 1'b0;
    value   = '0;
    prior   = '0;
    cleared = '0;
    write   = 1'b0;
    case (sweep_kind)
      "lambda": begin
        write = 1'b1;
        addr  = A_LAMBDA;
        value = {16'($urandom), 16'($urandom)};
      end
      "coef_read": begin
        addr    = A_COEF + 8'(4 * index);
        prior   = coef_word(shadow_now, index);
        cleared = sweep_adp ? 32'h0 : prior;
      end
      "ctrl": begin
        write = 1'b1;
        addr  = A_CTRL;
        value = {30'($urandom), ~ctrl_now[1], 1'b0};
        to_dp = 1'b1;
        push_corr(value[1]);
      end
      "capstat": begin
        addr    = A_CAPSTAT;
        to_adp  = 1'b0;
        to_dp   = 1'b1;
        prior   = sweep_capstat;
        cleared = sweep_dp ? 32'h0 : prior;
      end
      default: begin
        write = 1'b1;
        addr  = A_COEF + 8'(4 * index);
        value = {22'($urandom), 10'($urandom)};
        shadow_now[index*COEF_W +: COEF_W] = value[COEF_W-1:0];
        push_coefs(shadow_now, 1'b0);
      end
    endcase
    aimed = (sweep_adp && to_adp) || (sweep_dp && to_dp);

    // The address phase is taken `lead` hclk edges after this one
    @(posedge hclk);
    #0.35;
    lead       = 2 + ((offset < 0.0) ? int'($ceil(-offset / h_period)) : 0);
    reference  = last_h_edge + real'(lead) * h_period;
    data_start = -1.0;
    fork
      begin
        #(real'(lead - 2) * h_period);
        slot = ahb_queue(write, addr, value, aimed ? EITHER : OKAY);
        rq_may_abort[slot] = sweep_h;
        while (!rq_done[slot] && data_slot != slot) begin
          @(posedge hclk);
          #0.35;
        end
        if (data_slot == slot)
          data_start = last_h_edge;
      end
      begin
        #(reference + offset - $realtime);
        clear_of_edges();
        asserted = $realtime;
        pulse_resets(sweep_dp, sweep_adp, sweep_h);
        released = $realtime;
      end
    join
    sweep_probe();
    ahb_wait(slot);

    // A transfer held through hresetn is performed after every reset
    later = data_start >= released;
    if (!write && rq_resp[slot] == OKAY && !rq_aborted[slot] && rq_rdata[slot] !== (later ? cleared : prior))
      miss($sformatf("%s reads %h, expected %h %s the reset", reg_name(addr), rq_rdata[slot],
                     later ? cleared : prior, later ? "after" : "from before"));
    outcome = rq_aborted[slot] ? "cut" : (rq_resp[slot] == OKAY ? "OKAY" : "ERROR");

    sweep_settle(40.0);

    // Effect of the write: 0 none, 1 made, 2 open. hresetn clears a write
    // made before it to CTRL or LAMBDA, an adp reset one made to COEF.
    if (!write)
      effect = 0;
    else if (rq_resp[slot] == OKAY && !rq_aborted[slot])
      effect = 1;
    else
      effect = 2;
    held_effect = (sweep_h && !later) ? 0 : effect;
    coef_effect = (sweep_adp && !later) ? 0 : effect;

    // CTRL and LAMBDA, which hclk holds and resends
    ahb_read(A_CTRL, got);
    open_text = sweep_expect_register("CTRL", got, sweep_h ? CTRL_RESET : ctrl_before,
                                      value & 32'h3, sweep_kind == "ctrl" ? held_effect : 0);
    ctrl_now = got;
    push_corr(got[1]);
    ahb_read(A_LAMBDA, got);
    if (sweep_h && !sweep_dp && !sweep_adp)
      void'(sweep_expect_register("LAMBDA", got, sweep_lambda, sweep_lambda, 0));
    else
      open_text = {open_text, sweep_expect_register("LAMBDA", got, sweep_h ? LAMBDA_RESET : lambda_before,
                                                    {16'h0, value[15:0]}, sweep_kind == "lambda" ? held_effect : 0)};
    sweep_lambda = got;

    // The shadow: zero after an adp reset, unless the write came after it
    read_coefs(coefs);
    want_coefs = sweep_adp ? '0 : shadow_before;
    for (int i = 0; i < NB; i++)
      open_text = {open_text, sweep_expect_register($sformatf("COEF[%0d]", i), 32'(coefs[i*COEF_W +: COEF_W]),
                                                    32'(want_coefs[i*COEF_W +: COEF_W]), 32'(value[COEF_W-1:0]),
                                                    (sweep_kind == "coef_load" && i == index) ? coef_effect : 0)};
    shadow_now = coefs;
    push_coefs(coefs, 1'b0);
    flush_pending();

    if (sweep_fault == "no_resend" && sweep_dp)
      sweep_expect_settled('0, ctrl_now[1]);
    else
      sweep_expect_settled(shadow_now, ctrl_now[1]);

    note($sformatf("case %0d: %s reset at %0.2f ns of %s %s, %s after %0d wait states%s", sweep_cases,
                   sweep_set, asserted - reference, write ? "write" : "read", reg_name(addr), outcome,
                   rq_waits[slot], open_text));
  endtask

  // --------------------------------------------------------------------------
  // Coefficient load
  // --------------------------------------------------------------------------

  // Without a reset: the edge at which dp loads the set of a COEF write,
  // counted from the hclk edge that takes the write's address phase
  task automatic sweep_calibrate_load();
    logic [31:0] code;
    int          index;
    int          slot;
    int          set_slot;
    real         reference;
    longint      load_edge;
    ahb_drain();
    @(posedge hclk);
    #0.35;
    index = $urandom_range(NB - 1);
    code  = {22'h0, 10'($urandom)};
    shadow_now[index*COEF_W +: COEF_W] = code[COEF_W-1:0];
    push_coefs(shadow_now, 1'b0);
    set_slot  = (coef_count - 1) % SETS;
    reference = last_h_edge + 2.0 * h_period;
    slot = ahb_queue(1'b1, A_COEF + 8'(4 * index), code);
    ahb_wait(slot);
    wait_load_done();
    dp_cycles(2 * SPEC_LATENCY);
    if (set_first[set_slot] < 0) begin
      note("load calibration: the new set met no valid pair");
      return;
    end

    // The first pair to meet the new set is captured at edge A - 5
    load_edge = set_first[set_slot] + 5;
    note($sformatf("load calibration: dp loads the written set about %0.1f ns after the address phase",
                   real'(load_edge - dp_edges) * dp_period + (last_dp_edge - reference)));
  endtask

  // --------------------------------------------------------------------------
  // Block-full toggle
  // --------------------------------------------------------------------------

  // First pair of the next block whose capture edge is at least `from`
  function automatic longint sweep_next_boundary(input longint from);
    longint blocks;
    blocks = (from - block_origin + BLOCK_CYCLES - 1) / BLOCK_CYCLES;
    return block_origin + blocks * BLOCK_CYCLES;
  endfunction

  // Enables adaptation so that the capture starts at the next boundary, and
  // returns the dp edge that sends its block-full toggle
  task automatic sweep_start_capture(output longint full_edge, output int captured, output int processed);
    longint      boundary;
    logic [31:0] data;
    boundary = sweep_next_boundary(dp_edges + 200);
    while (dp_edges < boundary - 160)
      @(posedge dp_clk);
    ahb_read(A_CAPSTAT, data);
    captured = int'(data[31:16]);
    ahb_read(A_STATUS, data);
    processed = int'(data[31:16]);
    write_ctrl(CTRL_ADAPT | CTRL_CORR);
    if (dp_edges > boundary - 20)
      miss("bench limit: adaptation enabled too close to the block boundary");

    // The first pair reaches the basis output at n0, and the toggle is sent
    // in cycle n0 + 2,056
    full_edge = boundary + BASIS_EDGE + BLOCK_CYCLES + 8;
  endtask

  // Without a reset: CAPSTAT polled back to back around the predicted edge
  task automatic sweep_calibrate_block();
    longint      full_edge;
    int          captured;
    int          processed;
    logic [31:0] capstat;
    real         full_time;
    real         seen_low;
    real         seen_high;
    sweep_start_capture(full_edge, captured, processed);
    while (dp_edges < full_edge - 40)
      @(posedge dp_clk);
    full_time = last_dp_edge + 40.0 * dp_period;
    seen_low  = -1000.0;
    seen_high = 1000.0;
    while ($realtime < full_time + 60.0) begin
      ahb_read(A_CAPSTAT, capstat);
      if (int'(capstat[31:16]) == captured)
        seen_low = last_h_edge - full_time;
      else begin
        seen_high = last_h_edge - full_time;
        break;
      end
    end
    write_ctrl(CTRL_CORR);
    sweep_settle(40.0);
    if (seen_high > 100.0)
      miss("block calibration: no block captured near the predicted edge");
    else
      note($sformatf("block calibration: CAPSTAT counts the block between %0.1f and %0.1f ns of the predicted edge",
                     seen_low, seen_high));
  endtask

  task automatic sweep_block_case(input real offset);
    longint      full_edge;
    int          captured_before;
    int          processed_before;
    int          captured;
    int          processed;
    int          errors;
    logic [31:0] data;
    real         full_time;
    real         asserted;

    sweep_start_capture(full_edge, captured_before, processed_before);
    while (dp_edges < full_edge - 20)
      @(posedge dp_clk);
    full_time = last_dp_edge + 20.0 * dp_period;
    if (full_time + offset > $realtime)
      #(full_time + offset - $realtime);
    clear_of_edges();
    asserted = $realtime - full_time;
    pulse_resets(sweep_dp, sweep_adp, sweep_h);

    // Adaptation stops in the first hclk cycle after the reset, so that a
    // block taken by the engine ends after its first row
    sweep_access(1'b1, A_CTRL, CTRL_CORR, 1'b0, '0, '0, data, errors);
    push_corr(1'b1);
    ctrl_now = CTRL_CORR;
    sweep_settle(40.0);

    ahb_read(A_CAPSTAT, data);
    captured = sweep_dp ? -1 : int'(data[31:16]) - captured_before;
    ahb_read(A_STATUS, data);
    processed = sweep_adp ? int'(data[31:16]) : int'(data[31:16]) - processed_before;
    sweep_checker_moves_on();
    block_captured.push_back(captured);
    block_processed.push_back(processed);

    if (processed > 1)
      miss($sformatf("one block processed %0d times", processed));
    if (processed < 0 || (captured >= 0 && processed > captured))
      miss($sformatf("STATUS counts %0d blocks processed of %0d captured", processed, captured));
    if (captured > 1)
      miss($sformatf("CAPSTAT counts %0d blocks in one capture", captured));
    if (!sweep_dp && !sweep_adp && captured != 1)
      miss($sformatf("hresetn alone stopped the capture (%0d blocks)", captured));
    if (sweep_adp && processed != 0)
      miss($sformatf("the engine processed %0d blocks across its own reset", processed));
    if (sweep_fault == "lost_block" && !sweep_dp && !sweep_adp && processed != 0)
      miss($sformatf("the engine processed a block that hresetn must drop (%0d)", processed));

    note($sformatf("case %0d: %s reset at %0.2f ns of the block-full toggle, %0d captured, %0d processed",
                   sweep_cases, sweep_set, asserted, captured, processed));
  endtask

  // --------------------------------------------------------------------------
  // Buffer release
  // --------------------------------------------------------------------------

  // Without a second reset: the edge at which dp loads the zero set that
  // the engine resends after adp_rst_n rises. The release follows its
  // acknowledge. Random samples and a random set make the load visible.
  task automatic sweep_calibrate_release();
    logic [COEF_BITS-1:0] coefs;
    int                   zero_slot;
    real                  risen;
    longint               load_edge;
    stim_mode = STIM_RANDOM;
    for (int i = 0; i < NB; i++)
      coefs[i*COEF_W +: COEF_W] = 10'($urandom);
    write_coefs(coefs, 1'b0);
    wait_load_done();
    pulse_resets(1'b0, 1'b1, 1'b0);
    zero_slot = (coef_count - 1) % SETS;
    risen     = last_release;
    dp_cycles(100);
    if (set_first[zero_slot] < 0) begin
      miss("release calibration: the zero set resent after adp_rst_n never reached the east ports");
    end else begin
      load_edge = set_first[zero_slot] + 5;
      note($sformatf("release calibration: dp loads the resent set %0.1f ns after adp_rst_n rises",
                     real'(load_edge - dp_edges) * dp_period + last_dp_edge - risen));
    end
    sweep_settle(40.0);
    stim_mode = STIM_HOLD;
  endtask

  task automatic sweep_release_case(input real offset);
    logic [31:0] data;
    int          captured;
    real         risen;
    real         asserted;
    real         deadline;

    // The resend and release of this adp reset are the transfer under test
    pulse_resets(1'b0, 1'b1, 1'b0);
    risen = last_release;
    if (risen + offset > $realtime)
      #(risen + offset - $realtime);
    clear_of_edges();
    asserted = $realtime - risen;
    pulse_resets(sweep_dp, sweep_adp, sweep_h);
    sweep_probe();
    sweep_settle(40.0);

    // A released buffer takes the next block
    ahb_read(A_CAPSTAT, data);
    captured = int'(data[31:16]);
    write_ctrl(CTRL_ADAPT | CTRL_CORR);
    deadline = $realtime + real'(2 * BLOCK_CYCLES + 200) * dp_period;
    forever begin
      ahb_read(A_CAPSTAT, data);
      if (int'(data[31:16]) > captured)
        break;
      if ($realtime > deadline) begin
        miss($sformatf("no block captured after a %s reset at %0.2f ns of the release", sweep_set, asserted));
        break;
      end
      #(100.0);
    end
    write_ctrl(CTRL_CORR);
    sweep_checker_moves_on();

    note($sformatf("case %0d: %s reset at %0.2f ns of adp_rst_n rising, next block captured",
                   sweep_cases, sweep_set, asserted));
  endtask

  // --------------------------------------------------------------------------
  // Sweep
  // --------------------------------------------------------------------------

  task automatic sweep_run(input string kind);
    real from_ns;
    real to_ns;
    int  count;
    int  first;
    int  start_misses;
    int  seen [2];

    sweep_kind  = kind;
    sweep_cases = 0;
    block_captured.delete();
    block_processed.delete();
    if (!sweep_window(from_ns, to_ns))
      return;
    start_misses = misses;
    sweep_prepare();
    count = int'($floor((to_ns - from_ns) / SWEEP_STEP_NS)) + 1;
    first = (sweep_stride > 1) ? int'($urandom_range(sweep_stride - 1)) : 0;
    note($sformatf("sweep of %s under %s resets: offsets %0.2f to %0.2f ns in steps of %0.2f ns, every %0d",
                   sweep_kind, sweep_set, from_ns, to_ns, SWEEP_STEP_NS, sweep_stride));

    case (sweep_kind)
      "coef_load":  sweep_calibrate_load();
      "block_full": sweep_calibrate_block();
      "release":    sweep_calibrate_release();
      default:      ;
    endcase

    for (int step = first; step < count; step += sweep_stride) begin
      real offset;
      offset = from_ns + real'(step) * SWEEP_STEP_NS;
      case (sweep_kind)
        "block_full": sweep_block_case(offset);
        "release":    sweep_release_case(offset);
        default:      sweep_register_case(offset);
      endcase
      sweep_cases++;
    end

    // A whole block sweep must show both outcomes of the crossing
    if (sweep_kind == "block_full" && sweep_stride == 1 && sweep_set != "all" && sweep_set != "h") begin
      seen = '{0, 0};
      for (int i = 0; i < block_processed.size(); i++) begin
        int outcome;
        outcome = (sweep_set == "dp") ? block_processed[i] : block_captured[i];
        if (outcome == 0 || outcome == 1)
          seen[outcome]++;
      end
      if (seen[0] == 0 || seen[1] == 0)
        miss($sformatf("the sweep did not cross the block handshake: %0d cases without and %0d with the block",
                       seen[0], seen[1]));
      else
        note($sformatf("block handshake crossed: %0d cases without and %0d with the block", seen[0], seen[1]));
    end

    sweep_missed = misses - start_misses;
    $display("SWEEP %s reset=%s cases=%0d misses=%0d", sweep_kind, sweep_set, sweep_cases, sweep_missed);
  endtask

  // Run: the sweep alone, after power-up from the start state
  task automatic run_reset_sweep();
    watchdog_us = 2500.0;
    power_up();
    if (!sweep_parse()) begin
      miss("reset_sweep needs +sweep_transfer");
      return;
    end
    foreach (sweep_plan[i])
      sweep_run(sweep_plan[i]);
  endtask

  // A part of the sweep at the end of another run, for CI
  task automatic sweep_after_run();
    if (test_name == "reset_sweep" || !sweep_parse())
      return;
    foreach (sweep_plan[i])
      sweep_run(sweep_plan[i]);
  endtask
