// ============================================================================
// reset_tb.sv : Four-state reset of the netlist, outputs known
// ============================================================================

`ifndef HDC_TOP
`define HDC_TOP maribor_hdc
`endif

`timescale 1ns/1ps

module netsim_reset_tb;
  import hdc_pkg::*;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  reg                    dp_clk    = 1'b0;
  reg                    adp_clk   = 1'b0;
  reg                    hclk      = 1'b0;
  reg                    dp_rst_n  = 1'b0;
  reg                    adp_rst_n = 1'b0;
  reg                    hresetn   = 1'b0;
  reg                    hsel      = 1'b0;
  reg  [7:0]             haddr     = 8'd0;
  reg  [1:0]             htrans    = 2'b00;
  reg                    hwrite    = 1'b0;
  reg  [2:0]             hsize     = 3'd2;
  wire [SCAN_CHAINS-1:0] scan_out;
  wire [COR_W-1:0]       cor_sample0;
  wire [COR_W-1:0]       cor_sample1;
  wire                   cor_valid;
  wire [31:0]            hrdata;
  wire                   hreadyout;
  wire                   hresp;
  wire                   hready;

  // The block is the only responder on the bus, so its own hreadyout is the
  // bus hready and an unknown one reaches the address phase flops.
  assign hready = hreadyout;

  `HDC_TOP dut (
    .dp_clk       (dp_clk),
    .dp_rst_n     (dp_rst_n),
    .adc_sample0  ({SAMPLE_W{1'b0}}),
    .adc_sample1  ({SAMPLE_W{1'b0}}),
    .adc_valid    (1'b0),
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
    .hwdata       (32'd0),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .scan_clk     (1'b0),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .test_occ_dp  (1'b0),
    .test_occ_adp (1'b0),
    .scan_in      ({SCAN_CHAINS{1'b0}}),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    #0.100;
    forever begin
      dp_clk = 1'b1;
      #0.470 dp_clk = 1'b0;
      #0.471;
    end
  end

  initial begin
    #0.250;
    forever begin
      adp_clk = 1'b1;
      #0.588 adp_clk = 1'b0;
      #0.588;
    end
  end

  initial begin
    #0.400;
    forever begin
      hclk = 1'b1;
      #1.250 hclk = 1'b0;
      #1.250;
    end
  end

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------

  // hrdata is left out while a read is in its data phase.
  localparam int OUTPUTS = 7;

  reg          checking  = 1'b0;
  reg          read_busy = 1'b0;
  realtime     first_x [0:OUTPUTS-1];
  reg [8*12:1] output_name [0:OUTPUTS-1];
  integer      output_width [0:OUTPUTS-1];
  reg [OUTPUTS-1:0] unknown;
  integer      item;

  initial begin
    output_name[0] = "hreadyout";   output_width[0] = 1;
    output_name[1] = "hresp";       output_width[1] = 1;
    output_name[2] = "cor_valid";   output_width[2] = 1;
    output_name[3] = "scan_out";    output_width[3] = SCAN_CHAINS;
    output_name[4] = "cor_sample0"; output_width[4] = COR_W;
    output_name[5] = "cor_sample1"; output_width[5] = COR_W;
    output_name[6] = "hrdata";      output_width[6] = 32;
    for (item = 0; item < OUTPUTS; item = item + 1)
      first_x[item] = -1.0;
  end

  task sample;
    begin
      unknown[0] = ^hreadyout === 1'bx;
      unknown[1] = ^hresp === 1'bx;
      unknown[2] = ^cor_valid === 1'bx;
      unknown[3] = ^scan_out === 1'bx;
      unknown[4] = ^cor_sample0 === 1'bx;
      unknown[5] = ^cor_sample1 === 1'bx;
      unknown[6] = !read_busy && ^hrdata === 1'bx;
      for (item = 0; item < OUTPUTS; item = item + 1)
        if (unknown[item] && first_x[item] < 0.0)
          first_x[item] = $realtime;
    end
  endtask

  always @(negedge dp_clk) if (checking) sample();
  always @(negedge hclk)   if (checking) sample();

  // --------------------------------------------------------------------------
  // AHB reads
  // --------------------------------------------------------------------------

  integer misses = 0;

  task ahb_read(input [8*8:1] name, input [7:0] address);
    integer cycles;
    reg     good;
    begin
      @(negedge hclk);
      hsel      = 1'b1;
      haddr     = address;
      htrans    = 2'b10;
      hwrite    = 1'b0;
      hsize     = 3'd2;
      read_busy = 1'b1;
      cycles    = 0;
      @(posedge hclk);
      while (hready !== 1'b1 && cycles < 400) begin
        @(posedge hclk);
        cycles = cycles + 1;
      end
      @(negedge hclk);
      hsel   = 1'b0;
      htrans = 2'b00;
      @(posedge hclk);
      cycles = cycles + 1;
      while (hready !== 1'b1 && cycles < 400) begin
        @(posedge hclk);
        cycles = cycles + 1;
      end
      good = cycles < 400 && (hresp === 1'b0 || hresp === 1'b1);
      if (!good)
        misses = misses + 1;
      $display("READ %0s address 0x%02h cycles %0d hresp %b hrdata %h %0s", name, address, cycles,
               hresp, hrdata, good ? "ok" : "MISS");
      read_busy = 1'b0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  `include "state.vh"

  integer  reset_ps;
  realtime release_time;

  initial begin
    if (!$value$plusargs("reset_ps=%d", reset_ps))
      reset_ps = 20000;
    if ($test$plusargs("fault_hreset"))
      hresetn = 1'b1;

    // All three pins low together from time zero with the clocks running
    #(reset_ps / 1000.0);
    dp_rst_n     = 1'b1;
    adp_rst_n    = 1'b1;
    hresetn      = 1'b1;
    release_time = $realtime;
    checking     = 1'b1;
    sample();

    // Idle bus while hclk resends CTRL and LAMBDA, then one local and two
    // crossing reads
    #200;
    ahb_read("ID", 8'h00);
    ahb_read("STATUS", 8'h10);
    ahb_read("CAPSTAT", 8'h18);
    #100;
    sample();

    for (item = 0; item < OUTPUTS; item = item + 1) begin
      if (first_x[item] >= 0.0)
        misses = misses + 1;
      if (first_x[item] >= 0.0)
        $display("CHECK %0s width %0d first_x %0.3f MISS", output_name[item], output_width[item], first_x[item]);
      else
        $display("CHECK %0s width %0d first_x none ok", output_name[item], output_width[item]);
    end
    $display("RELEASE %0.3f ns checked from %0.3f ns to %0.3f ns", release_time, release_time, $realtime);
    $display("PORT hready %b", hready);
    dump_state();
    $display("RESULT misses %0d", misses);
    $finish;
  end

  initial begin
    #5000;
    $display("RESULT timeout");
    $finish;
  end

endmodule
