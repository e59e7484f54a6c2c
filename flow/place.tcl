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

# ---- Clock roots ----
# Each controller, its root gates and the hclk test mux are fixed beside
# their clock port before global placement. Left free, the scan_clk and test
# pin nets pull them to the south edge, and the tree builder then buffers the
# wire from the port and the trunk to the root gates (about 130 ps).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc pin_centre {port} {
  set box [lindex [[lindex [[$::block findBTerm $port] getBPins] 0] getBoxes] 0]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cells go west to east from x into the row at y, past taps and any other
# fixed cell, and are fixed there.
proc fix_in_row {cells x y} {
  set row ""
  foreach candidate [$::block getRows] {
    set bounds [$candidate getBBox]
    if {[$bounds yMin] == $y && [$bounds xMin] <= $x && $x < [$bounds xMax]} {
      set row $candidate
    }
  }
  if {$row eq ""} {
    error "no row at ([expr {$x / double($::dbu)}], [expr {$y / double($::dbu)}]) um"
  }
  set site   [[$row getSite] getWidth]
  set row_x  [[$row getBBox] xMin]
  set cursor [expr {$row_x + (($x - $row_x + $site - 1) / $site) * $site}]
  set taken {}
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] && [$box yMin] < $y + $::row_h && [$box yMax] > $y} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  foreach cell $cells {
    set inst  [sta::sta_to_db_inst $cell]
    set width [[$inst getMaster] getWidth]
    set moved 1
    while {$moved} {
      set moved 0
      foreach span $taken {
        lassign $span low high
        if {$cursor < $high && $cursor + $width > $low} {
          set cursor [expr {$row_x + (($high - $row_x + $site - 1) / $site) * $site}]
          set moved 1
        }
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $cursor $y
    $inst setPlacementStatus FIRM
    lappend taken [list $cursor [expr {$cursor + $width}]]
    set cursor [expr {$cursor + $width}]
  }
}

proc row_width {cells} {
  tcl::mathop::+ 0 {*}[lmap cell $cells { [[sta::sta_to_db_inst $cell] getMaster] getWidth }]
}

proc without {cells removed} {
  set names [lmap cell $removed { get_full_name $cell }]
  set kept {}
  foreach cell $cells {
    if {[get_full_name $cell] ni $names} {
      lappend kept $cell
    }
  }
  return $kept
}

set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
proc row_at {y} {
  expr {[$::core yMin] + (($y - [$::core yMin]) / $::row_h) * $::row_h}
}

# West edge: dp_clk enters the controller gates, then the root gates, in the
# row of the port, so the trunk runs east into the data path. The scan gate
# and the controller's flops take the rows above and below.
lassign [pin_centre dp_clk] port_x port_y
set dp_gates [concat [get_cells u_dp_ctrl.u_fast_gate.u_cell] [get_cells u_dp_ctrl.u_clock_or]]
set dp_roots [get_cells -filter "ref_name =~ ICG*" u_g_dp_*]
set dp_rest  [without [get_cells u_dp_ctrl.*] $dp_gates]
set dp_y     [row_at $port_y]
set half     [expr {([llength $dp_rest] + 1) / 2}]
fix_in_row [concat $dp_gates $dp_roots] [$core xMin] $dp_y
fix_in_row [lrange $dp_rest 0 [expr {$half - 1}]] [$core xMin] [expr {$dp_y + $row_h}]
fix_in_row [lrange $dp_rest $half end] [$core xMin] [expr {$dp_y - $row_h}]

# North edge: adp_clk enters the controller gates in the top row, and the
# root gates sit in the row below them, towards the RLS engine.
lassign [pin_centre adp_clk] port_x port_y
set adp_gates [concat [get_cells u_adp_ctrl.u_fast_gate.u_cell] [get_cells u_adp_ctrl.u_clock_or]]
set adp_roots [get_cells -filter "ref_name =~ ICG*" u_g_adp_*]
set adp_rest  [without [get_cells u_adp_ctrl.*] $adp_gates]
set top_y     [expr {[$core yMax] - $row_h}]
set half      [expr {([llength $adp_rest] + 1) / 2}]
fix_in_row $adp_gates [expr {$port_x - [row_width $adp_gates] / 2}] $top_y
fix_in_row $adp_roots [expr {$port_x - [row_width $adp_roots] / 2}] [expr {$top_y - $row_h}]
foreach part [list [lrange $adp_rest 0 [expr {$half - 1}]] [lrange $adp_rest $half end]] offset {2 3} {
  fix_in_row $part [expr {$port_x - [row_width $part] / 2}] [expr {$top_y - $offset * $row_h}]
}

# North edge: the hclk test mux under its port
lassign [pin_centre hclk] port_x port_y
set hclk_mux [get_cells u_hclk_mux.*]
fix_in_row $hclk_mux [expr {$port_x - [row_width $hclk_mux] / 2}] $top_y

# ---- Global placement ----
global_placement -timing_driven -routability_driven -density 0.62

# ---- Design repair ----
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H

# ---- Timing repair ----
# Setup is repaired to a 50 ps margin, because the trial tree's skew and
# legalization took 30 ps from a 20 ps margin.
repair_timing -setup -setup_margin 50 -repair_tns 100 -max_utilization 60

# ---- Detailed placement ----
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# ---- Record ----
report_timing_summary [file join $::env(BUILD_DIR) reports place_timing.txt]
set slvt_share [report_cell_summary [file join $::env(BUILD_DIR) reports place_cells.txt]]
if {$slvt_share > 35.0} {
  error [format "SLVT cells are %.1f%% of all cells, over the limit of 35%%" $slvt_share]
}

save_stage [file join $::env(BUILD_DIR) 4_place.odb]
