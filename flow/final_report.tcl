# ============================================================================
# final_report.tcl : clock tree and cell figures of the final database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corner_stage [file join $::env(BUILD_DIR) final.odb]
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner [file join $::env(BUILD_DIR) final.spef]
}
set parasitics extraction
read_constraints $::env(SDC_FUNC)

# ---- Cells ----
# Filler cells are left out, so that the figures compare with the ECO's.
# Utilization counts cells, taps and macros over the core.
proc final_cell_summary {file} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cells 0
  set slvt  0
  set area  0.0
  set used  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set used [expr {$used + $size}]
    if {[$master isBlock] || [$master getName] eq $::env(TAP_CELL_NAME)} {
      continue
    }
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

  set report [open $file w]
  puts $report [format "%-14s %10d"       cells $cells]
  puts $report [format "%-14s %10.1f um2" cell_area $area]
  puts $report [format "%-14s %10.1f %%"  utilization [expr {100.0 * $used / $core_area}]]
  puts $report [format "%-14s %10d"       slvt_cells $slvt]
  puts $report [format "%-14s %10.1f %%"  slvt_share [expr {100.0 * $slvt / $cells}]]
  close $report
}

# ---- Reports ----
set reports [file join $::env(BUILD_DIR) reports]
report_clock_tree [file join $reports final_tree.txt] {dp_clk adp_clk hclk}
final_cell_summary [file join $reports final_cells.txt]
report_corner_timing [file join $reports final_timing.txt] func
