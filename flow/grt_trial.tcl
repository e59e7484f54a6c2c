# ============================================================================
# grt_trial.tcl : trial global route of the placed database
# ============================================================================

# The placed database is routed globally with the global route stage's
# layers and adjustments, before any clock tree, so that congestion and
# the timing of long data paths are read at placement. Clocks stay ideal.
# Nothing is saved: the stage's database is not changed.

source [file join [file dirname [info script]] common.tcl]

load_stage [file join $::env(BUILD_DIR) 4_place.odb]
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports {test_mode scan_in[*]}]
source $::env(SET_RC_TCL)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.25

set reports [file join $::env(BUILD_DIR) reports]
tee -file [file join $reports grt_trial_congestion.txt] \
  [list global_route -allow_congestion -verbose -congestion_report_file [file join $reports grt_trial_congestion.rpt]]
estimate_parasitics -global_routing

# ---- Timing ----
# Worst setup of each clock at SS with the global route's parasitics, then
# the worst path of each clock in full.
set handle [open [file join $reports grt_trial_timing.txt] w]
puts $handle "trial global route of 4_place.odb, func mode, setup at SS (ps), ideal clocks"
foreach clock {dp_clk adp_clk} {
  set path [find_timing_paths -path_delay max -group_path_count 1 -path_group $clock]
  if {[llength $path] == 0} {
    close $handle
    error "no setup path of $clock"
  }
  puts $handle [format "%-8s worst setup %8.1f  end %s" $clock [sta::time_sta_ui [$path slack]] \
                  [get_full_name [$path pin]]]
}
# The filter's coefficient broadcast ends at the product_sum registers of
# edge 7, and its first tree level at the group_sum registers of edge 8.
foreach {label pattern} {product_sum u_filter.*product_sum* group_sum u_filter.*group_sum*} {
  set ends {}
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet $pattern]] {
    if {[string match */D [get_full_name $pin]]} {
      lappend ends $pin
    }
  }
  if {[llength $ends] == 0} {
    close $handle
    error "no register matches $pattern"
  }
  set path [find_timing_paths -path_delay max -to $ends -group_path_count 1]
  puts $handle [format "%-12s worst setup %8.1f  end %s (%d endpoints)" $label [sta::time_sta_ui [$path slack]] \
                  [get_full_name [$path pin]] [llength $ends]]
}
close $handle
foreach clock {dp_clk adp_clk} {
  report_checks -path_delay max -path_group $clock -format full_clock_expanded -digits 1 \
    >> [file join $reports grt_trial_timing.txt]
}
puts [exec cat [file join $reports grt_trial_timing.txt]]
