// ============================================================================
// maribor_hdc.sv : Harmonic-distortion canceller, top level
// ============================================================================

module maribor_hdc
  import hdc_pkg::*;
`include "hdc_top.svh"
endmodule
