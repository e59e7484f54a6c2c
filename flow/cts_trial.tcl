# ============================================================================
# cts_trial.tcl : trial clock tree and insertion delay per domain
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage [file join $::env(BUILD_DIR) 4_place.odb]
read_constraints $::env(SDC_FUNC)
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $dont_use_cells

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5,
# which has 19, so the trial estimates it there.
set_wire_rc -clock -layer M5

# ---- Tree ----
# SLVT buffers only, since the 350 ps insertion budget leaves the tree 230 ps
# at the slow corner.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -balance_levels

detailed_placement
global_connect
estimate_parasitics -placement

# Port budgets count from the mean clock arrival once a tree exists, so the
# constraints are read again with the tree in place.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

# ---- Insertion delay ----
# Latency from the port at the slow corner, at each stage of the clock path:
# the controller's output OR, the root gates and the sinks. Every flop and
# macro clock pin of the domain counts as a sink.
proc stage_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

set report [open [file join $::env(BUILD_DIR) reports cts_trial.txt] w]
foreach {clock controller} {dp_clk u_dp_ctrl adp_clk u_adp_ctrl} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend sinks [get_property $pin arrival_max_rise]
  }
  set sinks [lsort -real $sinks]
  set mean  [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}]

  puts $report "$clock"
  puts $report [format "  %-34s %8.1f ps" "controller output" [stage_arrival $controller.u_clock_or/Y]]
  foreach gate [get_cells -filter "ref_name =~ ICG*" u_g_[string map {_clk {}} $clock]_*] {
    puts $report [format "  %-34s %8.1f ps" "[get_full_name $gate] output" [stage_arrival [get_full_name $gate]/GCLK]]
  }
  puts $report [format "  %-34s %8d"      "sinks" [llength $sinks]]
  puts $report [format "  %-34s %8.1f ps" "earliest sink" [lindex $sinks 0]]
  puts $report [format "  %-34s %8.1f ps" "mean sink" $mean]
  puts $report [format "  %-34s %8.1f ps" "insertion (latest sink)" [lindex $sinks end]]
  puts $report [format "  %-34s %8.1f ps" "skew" [expr {[lindex $sinks end] - [lindex $sinks 0]}]]
}
close $report
report_clock_latency -clocks {dp_clk adp_clk hclk} > [file join $::env(BUILD_DIR) reports cts_trial_latency.txt]

report_timing_summary [file join $::env(BUILD_DIR) reports cts_trial_timing.txt]

save_stage [file join $::env(BUILD_DIR) 5_cts_trial.odb]
