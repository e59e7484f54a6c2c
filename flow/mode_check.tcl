# ============================================================================
# mode_check.tcl : timing of a stage's final database in one mode
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

set stage $::env(STAGE)
set mode  [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
load_corner_stage [file join $::env(BUILD_DIR) $::env(STAGE_OUT)]
set ::clock_tree_built 1
read_flow_constraints constraints/maribor_hdc_$mode.sdc
estimate_stage_parasitics

# ---- Test modes ----
# Each test mode is timed again once every repair and the guard below have
# run, so that a repair in one mode that breaks another shows here. Nothing
# is changed.
if {$mode ne "func"} {
  report_corner_timing [file join $::env(BUILD_DIR) reports ${stage}_${mode}_timing_final.txt] $mode
  report_worst_hold [file join $::env(BUILD_DIR) reports ${stage}_${mode}_hold_final.txt] $mode
  exit
}

# ---- Test repair guard ----
# The cells that the stage's test-mode repairs added are timed here in
# func, and any on a functional path under 20 ps of setup, or a shift
# buffer on a D input, goes.
if {$::parasitics eq "global_routing"} {
  global_route -start_incremental
}
set removed {}
foreach tested $::env(TEST_MODES) {
  set added_list [file join $::env(BUILD_DIR) ${stage}_${tested}_added.txt]
  if {![file exists $added_list]} {
    error "$added_list not found"
  }
  set handle [open $added_list]
  set added [lsearch -all -inline -not -exact [split [read $handle] \n] ""]
  close $handle
  lappend removed {*}[guard_test_cells $added $tested 20 \
                        [file join $::env(BUILD_DIR) reports ${stage}_${tested}_guard.txt] "stage $stage, $::parasitics"]
}
if {$::parasitics eq "global_routing"} {
  global_route -end_incremental -allow_congestion
}
estimate_stage_parasitics

report_corner_timing [file join $::env(BUILD_DIR) reports ${stage}_func_timing.txt] func
report_clock_tree [file join $::env(BUILD_DIR) reports ${stage}_func_tree.txt] {dp_clk adp_clk hclk}
report_timing_summary [file join $::env(BUILD_DIR) reports ${stage}_func_paths.txt]
set slvt_share [report_cell_summary [file join $::env(BUILD_DIR) reports ${stage}_final_cells.txt]]
if {$slvt_share > 35.0} {
  error [format "SLVT cells are %.1f%% of all cells, over the limit of 35%%" $slvt_share]
}

if {[llength $removed]} {
  save_stage [file join $::env(BUILD_DIR) $::env(STAGE_OUT)]
}
