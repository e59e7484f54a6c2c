# ============================================================================
# route.tcl : detailed routing, extraction and routed timing
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corner_stage [file join $::env(BUILD_DIR) 6_grt.odb]
set ::clock_tree_built 1
read_flow_constraints $::env(SDC_FUNC)
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

if {![grt::have_routes]} {
  error "6_grt.odb holds no global routes"
}

# ---- Detailed routing ----
# The router's violation count after each pass goes to the log, and the
# last one is the stage's. ROUTE_END_ITER, where the Makefile sets it, ends
# the router's passes there (see the Makefile); maribor_hdc sets none.
set end_iter {}
if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
  set end_iter [list -droute_end_iter $::env(ROUTE_END_ITER)]
}
tee -variable route_log [concat [list detailed_route \
  -output_drc [file join $::env(BUILD_DIR) reports route_drc.rpt] \
  -drc_report_iter_step 5 \
  -verbose 1] $end_iter]
set violations [regexp -all -inline {Number of violations = ([0-9]+)} $route_log]
if {![llength $violations]} {
  error "the router reported no violation count"
}
set drc_count [lindex $violations end]

# ---- Extraction ----
# The database is written first, because extraction drops the router's
# patches. The kit has one extraction model, which both corners read.
save_stage [file join $::env(BUILD_DIR) 7_route.odb]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(BUILD_DIR) 7_route.spef]
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set parasitics extraction

# ---- Record ----
set report [open [file join $::env(BUILD_DIR) reports route_drc.txt] w]
puts $report [format "%-22s %d" drc_violations $drc_count]
puts $report [format "%-22s %s" unrouted_nets [expr {[design_is_routed] ? 0 : "some"}]]
close $report
report_corner_timing [file join $::env(BUILD_DIR) reports route_timing.txt] func
report_clock_tree [file join $::env(BUILD_DIR) reports route_tree.txt] {dp_clk adp_clk hclk}
report_timing_summary [file join $::env(BUILD_DIR) reports route_paths.txt]
report_cell_summary [file join $::env(BUILD_DIR) reports route_cells.txt]
