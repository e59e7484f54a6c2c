# ============================================================================
# outline.tcl : die size and pin anchors of each block
# ============================================================================

# maribor_hdc's outline of 168.48 x 112.32 um (1.5:1) gave 53% of the core
# to cells, taps and macros at its frozen RTL's first synthesis. The SoC
# floorplans with release 1.0's abstract, so the west and east pins stay
# centred on release 1.0's data path band (41.018 um), and adp_clk where
# release 1.0's capture row put it (108.576 um), whatever a later netlist
# gives. Run R12's band of 40.721 um moved them by one pitch.
switch -- $::env(DESIGN_NAME) {
  maribor_hdc {
    set die_w      168.480
    set die_h      112.320
    set pin_band_h 41.018
    set engine_x   108.576
  }
  maribor_hdc16 {
    set die_w      178.200
    set die_h      118.800
  }
  default {
    error "outline.tcl: no outline for $::env(DESIGN_NAME)"
  }
}
