# ============================================================================
# grt.tcl : global routing and repair on its parasitics
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corner_stage [file join $::env(BUILD_DIR) 5_cts.odb]
set ::clock_tree_built 1
read_flow_constraints $::env(SDC_FUNC)
source $::env(SET_RC_TCL)
set_dont_use $dont_use_cells

# ---- Layers ----
# Signals on M2 to M7 and clocks on M4 to M7. M8 and M9 carry the supply
# straps only.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.25

# ---- Routing ----
# Each route that prints a congestion table keeps it, and the last one is
# the stage's.
set congestion {}
set congestion_route ""
proc route {args} {
  tee -variable ::route_log -quiet [concat global_route -allow_congestion -verbose $args]
  set table {}
  set inside 0
  foreach line [split $::route_log \n] {
    if {[string match *GRT-0096* $line]} {
      set inside 1
      set table {}
    }
    if {$inside} {
      lappend table $line
      if {[string match Total* $line]} {
        set inside 0
      }
    }
  }
  if {[llength $table]} {
    set ::congestion $table
    set ::congestion_route [concat global_route $args]
  }
}

pin_access
route -congestion_report_file [file join $::env(BUILD_DIR) reports grt_congestion.rpt]
estimate_parasitics -global_routing
set parasitics global_routing
report_corner_timing [file join $::env(BUILD_DIR) reports grt_timing_before.txt] func

# ---- Repair ----
# Slew and capacitance first, then setup and hold with the tree's margins,
# each followed by an incremental route of the nets that changed.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

repair_timing -setup -hold -setup_margin 10 -hold_margin 5 -repair_tns 100 -max_utilization 62
global_route -start_incremental
detailed_placement
route -end_incremental -congestion_report_file [file join $::env(BUILD_DIR) reports grt_congestion_repair.rpt]
check_placement -verbose
global_connect

# ---- Record ----
set report [open [file join $::env(BUILD_DIR) reports grt_overflow.txt] w]
puts $report "congestion table of: $congestion_route"
puts $report [join $congestion \n]
close $report
set total [lindex [split [lindex $congestion end]] end]
if {![string is integer -strict $total]} {
  error "no overflow figure in the congestion table"
}

estimate_parasitics -global_routing
report_corner_timing [file join $::env(BUILD_DIR) reports grt_timing.txt] func
report_clock_tree [file join $::env(BUILD_DIR) reports grt_tree.txt] {dp_clk adp_clk hclk}
report_timing_summary [file join $::env(BUILD_DIR) reports grt_paths.txt]
set slvt_share [report_cell_summary [file join $::env(BUILD_DIR) reports grt_cells.txt]]
if {$slvt_share > 35.0} {
  error [format "SLVT cells are %.1f%% of all cells, over the limit of 35%%" $slvt_share]
}

write_guides [file join $::env(BUILD_DIR) 6_1_grt.guide]
save_stage [file join $::env(BUILD_DIR) 6_1_grt.odb]
