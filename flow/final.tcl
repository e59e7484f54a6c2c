# ============================================================================
# final.tcl : filler cells and the final database, DEF and netlist
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage [file join $::env(BUILD_DIR) 8_fix.odb]

# ---- Fill ----
# Fillers only: decap cells placed after routing can break the spacing to
# wires that already pass over them.
set fillers [lsearch -all -inline -not $::env(FILL_CELLS) DECAP*]
filler_placement $fillers
global_connect
check_placement -verbose

# ---- Views ----
save_stage [file join $::env(BUILD_DIR) final.odb]
write_def $::env(FINAL_DEF)
write_verilog [file join $::env(BUILD_DIR) final.v]
file copy -force [file join $::env(BUILD_DIR) 8_fix.spef] [file join $::env(BUILD_DIR) final.spef]
