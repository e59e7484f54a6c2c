# ============================================================================
# views_faults.tcl : broken views for the self-test of the view checks
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set folder $::env(VIEW_FAULTS)

# ---- Pin off its edge ----
# cor_valid moves from the east edge on M4 to the north edge on M5.
read_db $::env(VIEW_ODB)
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
place_pin -pin_name cor_valid -layer M5 -location [list 80.016 [expr {[$die yMax] / double($dbu)}]] \
  -pin_size {0.024 0.240} -force_to_die_boundary
write_db [file join $folder moved_pin.odb]

# ---- Setup value off ----
# The rising setup value of adc_valid against dp_clk grows by 20 ps.
set path $::env(VIEW_LIB_SLOW)
set handle [open $path]
set lines [split [read $handle] \n]
close $handle
set pin ""
set kind ""
set table ""
set changed 0
set edited {}
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*timing_type\s*:\s*([a-z_]+)} $line -> kind
  regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(} $line -> table
  if {!$changed && $pin eq "adc_valid" && $kind eq "setup_rising" && $table eq "rise_constraint"
      && [regexp {^(\s*values\(")([-0-9.]+)("\);.*)$} $line -> head value tail]} {
    set line [format "%s%.5f%s" $head [expr {$value + 20}] $tail]
    set changed 1
  }
  lappend edited $line
}
if {!$changed} {
  error "$path: no rising setup value at adc_valid"
}
set handle [open [file join $folder [file tail $path]] w]
puts -nonewline $handle [join $edited \n]
close $handle

# ---- Port that does not exist ----
set path $::env(VIEW_MODE_SDC)
set handle [open $path]
set text [read $handle]
close $handle
if {![regsub -all {get_ports \{adc_valid\}} $text {get_ports {adc_valld}} text]} {
  error "$path: adc_valid is not constrained"
}
set handle [open [file join $folder [file tail $path]] w]
puts -nonewline $handle $text
close $handle

puts "broken views written to $folder"
