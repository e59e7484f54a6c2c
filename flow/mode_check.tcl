# ============================================================================
# mode_check.tcl : functional timing of a stage's final database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

set stage $::env(STAGE)
load_corner_stage [file join $::env(BUILD_DIR) $::env(STAGE_OUT)]
set ::clock_tree_built 1
read_flow_constraints $::env(SDC_FUNC)
estimate_stage_parasitics

# ---- Shift repair guard ----
# The cells that the stage's shift repair added are timed here in func, and
# any on a functional path under 20 ps of setup, or on a D input, goes.
set added_list [file join $::env(BUILD_DIR) ${stage}_shift_added.txt]
if {![file exists $added_list]} {
  error "$added_list not found"
}
set handle [open $added_list]
set added [lsearch -all -inline -not -exact [split [read $handle] \n] ""]
close $handle
if {$::parasitics eq "global_routing"} {
  global_route -start_incremental
}
set removed [guard_test_cells $added shift 20 [file join $::env(BUILD_DIR) reports ${stage}_shift_guard.txt] \
               "stage $stage, $::parasitics"]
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
