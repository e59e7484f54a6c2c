# ============================================================================
# test_repair.tcl : hold repair in one test mode
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

# One session holds one mode, so each test mode is repaired for hold in a
# session of its own, after the functional repair. In shift every flop runs
# on scan_clk, whose branches differ by up to 200 ps between the domains,
# and the timer keeps the functional D paths of the scan flops because the
# Liberty's checks on D do not depend on SE. In capture and capture_adp the
# fast domain that does not pulse captures on scan_clk on the same edge as
# the hclk flops, so their register links, reset flags and held command
# word are hold paths across those branches.
set stage $::env(STAGE)
set mode  $::env(TEST_MODE)

# A later pass of a mode (TEST_PASS 2) adds its cells to the first pass's
# list and writes its reports beside the first pass's.
set pass   [expr {[info exists ::env(TEST_PASS)] ? $::env(TEST_PASS) : 1}]
set record [expr {$pass == 1 ? "${stage}_${mode}" : "${stage}_${mode}_pass${pass}"}]
load_corner_stage [file join $::env(BUILD_DIR) $::env(STAGE_IN)]
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_flow_constraints constraints/maribor_hdc_$mode.sdc
set parasitics [estimate_stage_parasitics]
report_corner_timing [file join $::env(BUILD_DIR) reports ${record}_timing_before.txt] $mode
report_worst_hold [file join $::env(BUILD_DIR) reports ${record}_hold_before.txt] $mode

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
set handle [open [file join $::env(BUILD_DIR) ${stage}_${mode}_added.txt] [expr {$pass == 1 ? "w" : "a"}]]
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    puts $handle [$inst getName]
  }
}
close $handle
report_corner_timing [file join $::env(BUILD_DIR) reports ${record}_timing.txt] $mode
if {$mode eq "shift"} {
  report_clock_tree [file join $::env(BUILD_DIR) reports ${stage}_shift_tree.txt] scan_clk
}

save_stage [file join $::env(BUILD_DIR) $::env(STAGE_OUT)]
