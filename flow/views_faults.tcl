# ============================================================================
# views_faults.tcl : broken views for the self-test of the view checks
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set folder $::env(VIEW_FAULTS)

# ---- Strap that is no pin ----
# An M9 strap of VDD in the west margin, without a pin shape. It is removed
# again before the next fault is written.
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set strap [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $strap [[[ord::get_db] getTech] findLayer M9] \
  [expr {$dbu / 2}] [expr {10 * $dbu}] [expr {3 * $dbu / 2}] [expr {100 * $dbu}] STRIPE
write_db [file join $folder stray_strap.odb]
odb::dbSWire_destroy $strap

# ---- Pin off its edge ----
# cor_valid moves from the east edge on M4 to the north edge on M5.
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

# ---- Early clock to output off ----
# The falling clock-to-output table of cor_valid in the fast early model
# drops by 20 ps.
set path $::env(VIEW_LIB_FAST_EARLY)
set handle [open $path]
set lines [split [read $handle] \n]
close $handle
set pin ""
set table ""
set changed 0
set edited {}
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*(rise_transition|fall_transition|cell_rise|cell_fall)\(} $line -> table
  if {!$changed && $pin eq "cor_valid" && $table eq "cell_fall"
      && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail]} {
    set values [lmap value [split $values ,] { format %.5f [expr {$value - 20}] }]
    set line "$head[join $values ,]$tail"
    set changed 1
  }
  lappend edited $line
}
if {!$changed} {
  error "$path: no falling clock-to-output table at cor_valid"
}
set handle [open [file join $folder [file tail $path]] w]
puts -nonewline $handle [join $edited \n]
close $handle

# ---- Early model with the late arcs ----
# The slow model under the early model's library name, as a top would see
# the block without an early model
set path $::env(VIEW_LIB_SLOW)
set handle [open $path]
set text [read $handle]
close $handle
set design $::env(DESIGN_NAME)
if {[regsub -line "^library \\(${design}_slow\\)" $text "library (${design}_slow_early)" text] != 1} {
  error "$path: no library ${design}_slow"
}
set handle [open [file join $folder ${design}_slow_early.lib] w]
puts -nonewline $handle $text
close $handle

# ---- Port in the wrong direction ----
# The netlist declares the output cor_valid as an input.
set path $::env(VIEW_NETLIST)
set handle [open $path]
set text [read $handle]
close $handle
if {[regsub -line {^(\s*)output cor_valid;} $text {\1input cor_valid;} text] != 1} {
  error "$path: no output cor_valid"
}
set handle [open [file join $folder [file tail $path]] w]
puts -nonewline $handle $text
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
