// ============================================================================
// hdc_pkg.sv : Maribor-HDC sizes, formats and pipeline constants
// ============================================================================

`ifndef HDC_TAPS
`define HDC_TAPS 3
`endif

package hdc_pkg;

  // Sizing
  // maribor_hdc16 is built with HDC_TAPS set to 4.
  localparam int TAPS        = `HDC_TAPS;
  localparam int ORDERS      = 4;
  localparam int NB          = ORDERS * TAPS;

  // Sample and coefficient formats
  localparam int SAMPLE_W    = 12;
  localparam int COR_W       = 13;
  localparam int POWER_W     = 16;
  localparam int BASIS_W     = 14;
  localparam int BASIS_F_W   = 10;
  localparam int COEF_W      = 10;
  localparam int ERROR_W     = 16;

  // Data path pipeline, in dp_clk edges from the input register
  localparam int LATENCY     = 12;
  localparam int BASIS_EDGE  = 6;
  localparam int ERROR_DELAY = LATENCY - BASIS_EDGE;

  // Observation windows and capture blocks
  localparam int WINDOW_CYCLES     = 32;
  localparam int BLOCK_WINDOWS     = 64;
  localparam int BLOCK_ROWS        = 2 * BLOCK_WINDOWS;
  localparam int ROW_ADDR_W        = 7;
  localparam int CAP_WORD_W        = 64;
  localparam int CAP_RAMS          = 4;
  localparam int ROW_W             = CAP_RAMS * CAP_WORD_W;
  localparam int COEF_QUIET_CYCLES = 14;

  // RLS engine
  localparam int MANT_W      = 28;
  localparam int ACC_W       = 64;
  localparam int COV_ADDR_W  = 6;
  localparam int LAMBDA_W    = 16;

  // Scan
  localparam int SCAN_CHAINS = 36;

endpackage
