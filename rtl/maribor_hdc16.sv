// ============================================================================
// maribor_hdc16.sv : Canceller top level at four taps per order
// ============================================================================

module maribor_hdc16
  import hdc_pkg::*;
`include "hdc_top.svh"
endmodule
