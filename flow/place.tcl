# ============================================================================
# place.tcl : port buffers, timing-driven placement and design repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage [file join $::env(BUILD_DIR) 3_scan.odb]
read_constraints $::env(SDC_FUNC)
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $dont_use_cells

# ---- Port buffers ----
# buffer_ports leaves out the clocks and the inputs that the functional mode
# holds by case analysis. The test pins switch in the test modes, so they get
# their buffer by hand. Clock ports get theirs from the tree.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
foreach port [get_ports {scan_clk test_mode test_occ_dp test_occ_adp scan_in[*]}] {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  if {[llength [$net getITerms]]} {
    set label [string map {[ _ ] {}} [get_full_name $port]]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name input_$label -net_name ${label}_buffered
  }
}

# ---- Scan enable ----
# Every mode holds test_mode, so shift_en looks constant to the timer and
# repair_design would leave its fanout of every scan flop unbuffered. The flow
# frees test_mode, so the scan enable gets a tree like any other net.
unset_case_analysis [get_ports test_mode]

# ---- Global placement ----
global_placement -timing_driven -routability_driven -density 0.62

# ---- Design repair ----
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H

# ---- Detailed placement ----
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# ---- Record ----
report_timing_summary [file join $::env(BUILD_DIR) reports place_timing.txt]

save_stage [file join $::env(BUILD_DIR) 4_place.odb]
