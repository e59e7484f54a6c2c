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

set reports [file join $::env(BUILD_DIR) reports]
report_clock_tree [file join $reports final_tree.txt] {dp_clk adp_clk hclk}
report_cell_summary [file join $reports final_cells.txt]
report_corner_timing [file join $reports final_timing.txt] func
