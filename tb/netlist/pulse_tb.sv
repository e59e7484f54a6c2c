// ============================================================================
// pulse_tb.sv : Capture pulse count of both clock controllers
// ============================================================================

`ifndef HDC_TOP
`define HDC_TOP maribor_hdc
`endif

`timescale 1ns/100fs

module netsim_pulse_tb;
  import hdc_pkg::*;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  reg                    dp_clk       = 1'b0;
  reg                    adp_clk      = 1'b0;
  reg                    hclk         = 1'b0;
  reg                    scan_clk     = 1'b0;
  reg                    scan_en      = 1'b1;
  reg                    test_mode    = 1'b1;
  reg                    test_occ_dp  = 1'b0;
  reg                    test_occ_adp = 1'b0;
  reg  [SCAN_CHAINS-1:0] scan_in      = '0;
  wire [SCAN_CHAINS-1:0] scan_out;
  wire [COR_W-1:0]       cor_sample0;
  wire [COR_W-1:0]       cor_sample1;
  wire                   cor_valid;
  wire [31:0]            hrdata;
  wire                   hreadyout;
  wire                   hresp;

  `HDC_TOP dut (
    .dp_clk       (dp_clk),
    .dp_rst_n     (1'b0),
    .adc_sample0  ({SAMPLE_W{1'b0}}),
    .adc_sample1  ({SAMPLE_W{1'b0}}),
    .adc_valid    (1'b0),
    .cor_sample0  (cor_sample0),
    .cor_sample1  (cor_sample1),
    .cor_valid    (cor_valid),
    .hclk         (hclk),
    .hresetn      (1'b0),
    .adp_clk      (adp_clk),
    .adp_rst_n    (1'b0),
    .hsel         (1'b0),
    .haddr        (8'd0),
    .htrans       (2'd0),
    .hwrite       (1'b0),
    .hsize        (3'd0),
    .hwdata       (32'd0),
    .hready       (1'b1),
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
  // Clocks
  // --------------------------------------------------------------------------

  // Fast and hclk edges sit half a picosecond off the whole-picosecond grid
  // of scan_clk and the test pins. No two sources of one domain then share a
  // time step, so every edge at a leaf is told apart by its time alone.
  localparam real DP_PERIOD  = 0.941;
  localparam real ADP_PERIOD = 1.176;

  realtime scan_rise = -1.0;
  realtime fast_rise [0:2];

  initial begin
    fast_rise[0] = -1.0;
    fast_rise[1] = -1.0;
    fast_rise[2] = -1.0;
  end

  initial begin
    #0.0005;
    forever begin
      fast_rise[0] = $realtime;
      dp_clk = 1'b1;
      #0.4700 dp_clk = 1'b0;
      #0.4710;
    end
  end

  initial begin
    #0.3005;
    forever begin
      fast_rise[1] = $realtime;
      adp_clk = 1'b1;
      #0.5880 adp_clk = 1'b0;
      #0.5880;
    end
  end

  initial begin
    #0.7005;
    forever begin
      fast_rise[2] = $realtime;
      hclk = 1'b1;
      #1.25 hclk = 1'b0;
      #1.25;
    end
  end

  // --------------------------------------------------------------------------
  // Edge counters
  // --------------------------------------------------------------------------

  reg [8*12:1] gate_name   [0:7];
  integer      gate_domain [0:7];
  integer      gate_gated  [0:7];

  `include "probes.vh"

  integer  probe_gate  [0:PROBES-1];
  integer  probe_root  [0:PROBES-1];
  integer  fast_count  [0:PROBES-1];
  integer  scan_count  [0:PROBES-1];
  integer  other_count [0:PROBES-1];
  integer  x_count     [0:PROBES-1];
  realtime first_fast  [0:PROBES-1];
  realtime second_fast [0:PROBES-1];

  task count_edge(input integer index, input value);
    begin
      if (value !== 1'b1) begin
        x_count[index] = x_count[index] + 1;
      end else if ($realtime == scan_rise) begin
        scan_count[index] = scan_count[index] + 1;
      end else if ($realtime == fast_rise[gate_domain[probe_gate[index]]]) begin
        fast_count[index] = fast_count[index] + 1;
        if (fast_count[index] == 1)
          first_fast[index] = $realtime;
        if (fast_count[index] == 2)
          second_fast[index] = $realtime;
      end else begin
        other_count[index] = other_count[index] + 1;
      end
    end
  endtask

  `include "probe_map.vh"

  // --------------------------------------------------------------------------
  // Phases
  // --------------------------------------------------------------------------

  integer  phases = 0;
  integer  misses = 0;
  integer  seed   = 7;
  integer  index;
  integer  gate;
  realtime fall_time;

  task clear_counts;
    begin
      for (index = 0; index < PROBES; index = index + 1) begin
        fast_count[index]  = 0;
        scan_count[index]  = 0;
        other_count[index] = 0;
        x_count[index]     = 0;
        first_fast[index]  = -1.0;
        second_fast[index] = -1.0;
      end
    end
  endtask

  task shift(input integer cycles, input integer random);
    begin
      repeat (cycles) begin
        #5;
        scan_rise = $realtime;
        scan_clk  = 1'b1;
        #5;
        scan_clk  = 1'b0;
        scan_in   = random ? {$random(seed), $random(seed)} : '0;
      end
    end
  endtask

  // A gated root gate is judged only in shift, where its test enable holds it
  // open. Outside shift its enable register holds whatever the chains left.
  task judge(input [8*16:1] phase, input integer fast_dp, input integer fast_adp,
             input integer scan_dp, input integer scan_adp, input integer scan_h,
             input integer shifting);
    integer leaves, fast_min, fast_max, scan_min, scan_max, root_fast, root_scan;
    integer others, unknowns, expect_fast, expect_scan, strict, good;
    real    launch, capture, period;
    begin
      phases = phases + 1;
      for (gate = 0; gate < GATES; gate = gate + 1) begin
        leaves    = 0;
        fast_min  = 1 << 30;
        fast_max  = 0;
        scan_min  = 1 << 30;
        scan_max  = 0;
        root_fast = 0;
        root_scan = 0;
        others    = 0;
        unknowns  = 0;
        for (index = 0; index < PROBES; index = index + 1) begin
          if (probe_gate[index] == gate) begin
            others   = others + other_count[index];
            unknowns = unknowns + x_count[index];
            if (probe_root[index]) begin
              root_fast = fast_count[index];
              root_scan = scan_count[index];
              if (fast_count[index] == 2) begin
                period  = gate_domain[gate] == 0 ? DP_PERIOD : ADP_PERIOD;
                launch  = (first_fast[index] - fall_time) / period;
                capture = (second_fast[index] - fall_time) / period;
              end
            end else begin
              leaves = leaves + 1;
              if (fast_count[index] < fast_min) fast_min = fast_count[index];
              if (fast_count[index] > fast_max) fast_max = fast_count[index];
              if (scan_count[index] < scan_min) scan_min = scan_count[index];
              if (scan_count[index] > scan_max) scan_max = scan_count[index];
            end
          end
        end

        case (gate_domain[gate])
          0:       begin expect_fast = fast_dp;  expect_scan = scan_dp;  end
          1:       begin expect_fast = fast_adp; expect_scan = scan_adp; end
          default: begin expect_fast = 0;        expect_scan = scan_h;   end
        endcase
        strict = shifting || !gate_gated[gate];
        good = fast_min == expect_fast && fast_max == expect_fast && root_fast == expect_fast
            && scan_min == expect_scan && scan_max == expect_scan && root_scan == expect_scan
            && others == 0 && unknowns == 0;
        if (strict && !good)
          misses = misses + 1;
        $display("PHASE %0s %0s leaves %0d fast %0d %0d scan %0d %0d root %0d %0d other %0d x %0d expect %0d %0d %0s",
                 phase, gate_name[gate], leaves, fast_min, fast_max, scan_min, scan_max,
                 root_fast, root_scan, others, unknowns, expect_fast, expect_scan,
                 !strict ? "info" : good ? "ok" : "MISS");

        // Launch S+16 and capture S+17, with S the second or third fast edge
        // after the pin falls, so 17 to 18 and 18 to 19 periods after it.
        if (strict && expect_fast == 2 && root_fast == 2) begin
          good = launch > 17.0 && launch <= 18.0 && capture - launch > 0.999 && capture - launch < 1.001;
          if (!good)
            misses = misses + 1;
          $display("TIMING %0s %0s launch %0.3f capture %0.3f %0s", phase, gate_name[gate],
                   launch, capture, good ? "ok" : "MISS");
        end
      end
    end
  endtask

  // One capture window: shift, select the pulsing domains while scan_en is
  // still high, drop scan_en for 40 ns, then shift again. The fault plusarg
  // keeps test_occ_dp low while the expectations stay as they are.
  task window(input [8*16:1] phase, input integer occ_dp, input integer occ_adp,
              input integer scan_pulses);
    begin
      clear_counts();
      shift(8, 1);
      judge({phase, "_shift"}, 0, 0, 8, 8, 8, 1);

      #5;
      test_occ_dp  = occ_dp && !$test$plusargs("fault_occ");
      test_occ_adp = occ_adp;
      #5;
      clear_counts();
      fall_time = $realtime;
      scan_en   = 1'b0;
      #3;
      repeat (scan_pulses) begin
        #4;
        scan_rise = $realtime;
        scan_clk  = 1'b1;
        #4;
        scan_clk  = 1'b0;
      end
      #(37 - 8 * scan_pulses);
      scan_en = 1'b1;
      #15;
      test_occ_dp  = 1'b0;
      test_occ_adp = 1'b0;
      #5;
      judge(phase, occ_dp ? 2 : 0, occ_adp ? 2 : 0,
            occ_dp ? 0 : scan_pulses, occ_adp ? 0 : scan_pulses, scan_pulses, 0);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    // The controller flops have no reset and leave X within three fast edges
    // of scan_en high, so nothing is counted before 40 ns.
    #40;

    // Chain load with zeros, so that every scan flop is known before the
    // first window. Random data here would toggle half the netlist on
    // every edge and multiply the run time.
    clear_counts();
    shift(360, 0);
    judge("load", 0, 0, 360, 360, 360, 1);

    window("window1", 1, 1, 0);
    window("window2", 1, 0, 0);
    window("window3", 0, 1, 3);
    window("window4", 1, 1, 0);

    // Capture on scan_clk alone, both test_occ pins low
    clear_counts();
    #5;
    scan_en = 1'b0;
    #20;
    shift(10, 1);
    #20;
    scan_en = 1'b1;
    #20;
    judge("scan_capture", 0, 0, 10, 10, 10, 0);

    clear_counts();
    shift(8, 1);
    judge("final_shift", 0, 0, 8, 8, 8, 1);

    $display("RESULT phases %0d misses %0d", phases, misses);
    $finish;
  end

  initial begin
    #20000;
    $display("RESULT timeout");
    $finish;
  end

endmodule
