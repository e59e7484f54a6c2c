# ============================================================================
# views_lib.tcl : Liberty timing model of one corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# ---- Liberty ----
# Only the view's own corner is loaded. With both corners in one session,
# generated clock latency mixes them, and the fast model gets the slow
# clock-to-output delays.
set corner $::env(VIEW_CORNER)
set files [dict create \
  slow $::env(LIB_FILES) \
  fast [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]]
if {![dict exists $files $corner]} {
  error "VIEW_CORNER is '$corner', not slow or fast"
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners $corner
foreach path [dict get $files $corner] {
  read_liberty -corner $corner [mended_liberty $path]
}

read_db $::env(VIEW_ODB)
read_spef -corner $corner $::env(VIEW_SPEF)

# ---- Constraints ----
# The model is written from a copy of the functional constraints without
# drivers, loads, port delays or derates. A driving cell on the clock ports
# would be counted into every arc, and the top adds its own drivers.
# write_timing_model sets loads and derates aside for the setup and hold
# margins, but takes the clock-to-output delays from the arrivals of the
# last full timing update and adds its own load table to them, so the timing
# is brought up to date without them before the model is written.
set folder [file join $::env(VIEW_DIR) model_sdc_$corner]
file mkdir $folder
set pattern {^\s*(set_driving_cell|set_load|set_input_delay|set_output_delay|set_timing_derate)\s.*$}
set removed 0
foreach source [list $::env(SDC_FUNC) [file join [file dirname $::env(SDC_FUNC)] maribor_hdc_environment.sdc]] {
  set handle [open $source]
  set text [read $handle]
  close $handle
  incr removed [regsub -all -line $pattern $text {} text]
  set handle [open [file join $folder [file tail $source]] w]
  puts -nonewline $handle $text
  close $handle
}
puts "driver, load, port delay and derate lines left out of the model's constraints: $removed"

set ::clock_tree_built 1
read_constraints [file join $folder [file tail $::env(SDC_FUNC)]]

# The clocks are asynchronous and every path between them is bounded by
# set_max_delay, so the timer's search for a common period only warns.
suppress_message STA 1010

report_worst_slack -max

# ---- Model ----
set lib $::env(VIEW_LIB)
write_timing_model -scene $corner -library_name maribor_hdc_$corner -cell_name maribor_hdc $lib.tmp

# ---- Clock to output ----
# write_timing_model builds each clock-to-output table from the output
# driver's own table and leaves out the wire to the port, whose delay grows
# with the load. In run R09 an output with a long wire came out 14 ps early
# at the slow corner. Every such table is therefore measured on the routed
# block at each load of its axis, the delay as the latest arrival from the
# related clock and the transition as the slew at the port.
set handle [open $lib.tmp]
set lines [split [read $handle] \n]
close $handle

set tables [dict create]
set pin ""
set related ""
set kind ""
set table ""
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
  regexp {^\s*timing_type\s*:\s*([a-z_]+)} $line -> kind
  regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table
  if {$kind eq "rising_edge" && [regexp {^\s*index_1\("([^"]+)"\)} $line -> index]} {
    dict set tables [list $pin $related $table] [split [string map {" " ""} $index] ,]
  }
}

set outputs [dict create]
set loads   {}
dict for {key index} $tables {
  lassign $key pin related
  dict set outputs $pin $related
  lappend loads {*}$index
}
dict for {pin related} $outputs {
  set_output_delay 0 -add_delay -clock [get_clocks $related] [get_ports $pin]
}

set measured [dict create]
foreach load [lsort -real -unique $loads] {
  set_load $load [get_ports [dict keys $outputs]]
  dict for {pin related} $outputs {
    foreach edge {rise fall} {
      set ends [find_timing_paths -from [get_clocks $related] -${edge}_to [get_ports $pin] -path_delay max \
                  -path_group $related -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        error "no path from $related to $edge at $pin"
      }
      dict set measured [list $pin $related cell_$edge $load] [expr {[[lindex $ends 0] data_arrival_time] * 1e12}]
      dict set measured [list $pin $related ${edge}_transition $load] [get_property [get_ports $pin] slew_max_$edge]
    }
  }
}

set pin ""
set related ""
set kind ""
set table ""
set replaced 0
set edited {}
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
  regexp {^\s*timing_type\s*:\s*([a-z_]+)} $line -> kind
  regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table
  if {$kind eq "rising_edge" && [dict exists $tables [list $pin $related $table]]
      && [regexp {^(\s*values\(")[^"]+("\);.*)$} $line -> head tail]} {
    set values [lmap load [dict get $tables [list $pin $related $table]] {
      format %.5f [dict get $measured [list $pin $related $table $load]]
    }]
    set line "$head[join $values {,}]$tail"
    incr replaced
  }
  lappend edited $line
}
if {$replaced != [dict size $tables]} {
  error "$lib.tmp: $replaced of [dict size $tables] clock-to-output tables replaced"
}
set handle [open $lib.tmp w]
puts -nonewline $handle [join $edited \n]
close $handle
puts "clock-to-output tables measured on the block: $replaced"

# ---- Area and supplies ----
# The model gives the sum of the instance areas. The top's area reports count
# the block by its footprint, so the area is set to the die's.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [format %.3f [expr {[$die dx] * [$die dy] / double($dbu * $dbu)}]]
set handle [open $lib.tmp]
set text [read $handle]
close $handle
if {[regsub -all -line {^(\s*area\s*:\s*)[0-9.]+\s*;?\s*$} $text "\\1$area;" text] != 1} {
  error "$lib.tmp: not exactly one area line"
}
puts "model area set to the die's $area um2"

# The model writes VDD and VSS as plain inputs. They become supply pins, as
# in the kit's cells, so that they pair with the abstract's supply pins.
if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
  error "$lib.tmp: no nominal voltage"
}
regsub -line {^(\s*nom_voltage\s*:.*)$} $text "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);" text
foreach {pin type} {VDD primary_power VSS primary_ground} {
  set plain "pin\\(\"$pin\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set supply "pg_pin(\"$pin\") {\n      pg_type : $type;\n      voltage_name : \"$pin\";\n    }"
  if {[regsub $plain $text $supply text] != 1} {
    error "$lib.tmp: no plain input pin $pin"
  }
}
puts "VDD and VSS written as supply pins at $voltage V"

set handle [open $lib.tmp w]
puts -nonewline $handle $text
close $handle
file rename -force $lib.tmp $lib
