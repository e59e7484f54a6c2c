# ============================================================================
# shift_repair.tcl : hold repair in scan shift mode
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

# In shift mode every flop runs on scan_clk, whose branches differ by up to
# 200 ps between the domains, and the timer keeps the functional D paths of
# the scan flops because the Liberty's checks on D do not depend on SE. The
# hold misses of this mode are repaired in a session of its own, after the
# functional repair, since one session holds one mode.
set stage $::env(STAGE)
load_corner_stage [file join $::env(BUILD_DIR) $::env(STAGE_IN)]
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_flow_constraints $::env(SDC_SHIFT)
set parasitics [estimate_stage_parasitics]
report_corner_timing [file join $::env(BUILD_DIR) reports ${stage}_shift_timing_before.txt] shift

# ---- Repair ----
set cells_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set cells_before [$inst getName] 1
}
repair_timing -hold -hold_margin 10 -max_utilization 62
if {$parasitics eq "global_routing"} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion
} else {
  detailed_placement
}
check_placement -verbose
global_connect
estimate_stage_parasitics

# ---- Record ----
# The functional check of the stage times the added cells (flow/mode_check.tcl).
set handle [open [file join $::env(BUILD_DIR) ${stage}_shift_added.txt] w]
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    puts $handle [$inst getName]
  }
}
close $handle
report_corner_timing [file join $::env(BUILD_DIR) reports ${stage}_shift_timing.txt] shift
report_clock_tree [file join $::env(BUILD_DIR) reports ${stage}_shift_tree.txt] scan_clk

save_stage [file join $::env(BUILD_DIR) $::env(STAGE_OUT)]
