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
# ---- Model ----
set lib   $::env(VIEW_LIB)
set early $::env(VIEW_LIB_EARLY)
set design $::env(DESIGN_NAME)
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $lib.tmp

# ---- Output arcs ----
# write_timing_model builds each clock-to-output table from the output
# driver's own table and leaves out the wire to the port, whose delay grows
# with the load. In run R09 an output with a long wire came out 14 ps early
# at the slow corner. It also writes one table for both analyses, so a top
# would check hold at the outputs against the latest arrival.
# Every clock-to-output and combinational table is therefore measured on
# the routed block at each load of its axis. The model takes the latest
# arrival and the early model, which a top reads for hold, the earliest.
set handle [open $lib.tmp]
set lines [split [read $handle] \n]
close $handle

# The tool's delay at a port is not monotonic in its load: in run R12 the
# slow arrival at cor_sample0[4] was 443.7 ps from 0 to 10 fF and 438.6 ps
# at 11.52 fF, so a table interpolated between 5.76 and 11.52 fF read 3.7 ps
# low at the specification's 10 fF. Each measured table therefore carries
# the specification's load as a point of its own, where the model is the
# block's own figure.
set spec_load 10.0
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
  if {$kind in {rising_edge combinational} && [regexp {^\s*index_1\("([^"]+)"\)} $line -> index]} {
    set axis [split [string map {" " ""} $index] ,]
    if {[lsearch -real $axis $spec_load] < 0} {
      lappend axis $spec_load
    }
    dict set tables [list $pin $related $kind $table] [lsort -real $axis]
  }
}

set arcs  [dict create]
set loads {}
dict for {key index} $tables {
  lassign $key pin related kind
  dict set arcs [list $pin $related $kind] {}
  lappend loads {*}$index
}

# Every path from hresetn is false for hold in the functional constraints,
# so the exception is lifted to find the earliest reset arc.
set inputs {}
dict for {arc unused} $arcs {
  lassign $arc pin related kind
  if {$kind eq "rising_edge"} {
    set_output_delay 0 -add_delay -clock [get_clocks $related] [get_ports $pin]
  } elseif {$related ni $inputs} {
    unset_path_exceptions -hold -from [get_ports $related]
    lappend inputs $related
  }
}

proc arrival {pin related kind edge delay} {
  if {$kind eq "rising_edge"} {
    set start [list -from [get_clocks $related] -path_group $related]
  } else {
    set start [list -from [get_ports $related] -unconstrained]
  }
  set ends [find_timing_paths {*}$start -${edge}_to [get_ports $pin] -path_delay $delay \
              -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "no $delay path from $related to $edge at $pin"
  }
  expr {[[lindex $ends 0] data_arrival_time] * 1e12}
}

set outputs [lsort -unique [lmap arc [dict keys $arcs] { lindex $arc 0 }]]
set measured [dict create]
foreach load [lsort -real -unique $loads] {
  set_load $load [get_ports $outputs]
  dict for {arc unused} $arcs {
    lassign $arc pin related kind
    foreach edge {rise fall} {
      foreach delay {max min} {
        dict set measured [list {*}$arc cell_$edge $load $delay] [arrival $pin $related $kind $edge $delay]
        dict set measured [list {*}$arc ${edge}_transition $load $delay] [get_property [get_ports $pin] slew_${delay}_$edge]
      }
    }
  }
}

# ---- Area and supplies ----
# The model gives the sum of the instance areas. The top's area reports count
# the block by its footprint, so the area is set to the die's.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [format %.3f [expr {[$die dx] * [$die dy] / double($dbu * $dbu)}]]

# ---- Late and early models ----
# Both carry the same pins, arcs and checks, and differ only in the name of
# the library and in the measured tables.
# Output pins get no capacitance. The tool gives each the wire capacitance
# of its port net (up to 18 fF at cor_sample0 and cor_sample1), which a top
# adds to the load of the pin's own arcs, and the measured tables already
# hold that wire.
foreach {path delay library} [list $lib max ${design}_$corner $early min ${design}_${corner}_early] {
  set pin ""
  set direction ""
  set related ""
  set kind ""
  set table ""
  set replaced 0
  set edited {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set direction ""
    }
    regexp {^\s*direction\s*:\s*(\w+)} $line -> direction
    if {$direction eq "output"} {
      regsub {^(\s*capacitance\s*:\s*)[0-9.]+} $line {\10.0000} line
    }
    regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
    regexp {^\s*timing_type\s*:\s*([a-z_]+)} $line -> kind
    regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table
    set key [list $pin $related $kind $table]
    if {[dict exists $tables $key] && [regexp {^(\s*index_1\(")[^"]+("\);.*)$} $line -> head tail]} {
      set line "$head[join [lmap load [dict get $tables $key] { format %.5f $load }] {, }]$tail"
    }
    if {[dict exists $tables $key] && [regexp {^(\s*values\(")[^"]+("\);.*)$} $line -> head tail]} {
      set values [lmap load [dict get $tables $key] {
        format %.5f [dict get $measured [list {*}$key $load $delay]]
      }]
      set line "$head[join $values {,}]$tail"
      incr replaced
    }
    lappend edited $line
  }
  if {$replaced != [dict size $tables]} {
    error "$path: $replaced of [dict size $tables] output tables replaced"
  }
  puts "$library: [dict size $arcs] output arcs, $replaced tables measured on the block ($delay)"
  set text [join $edited \n]

  if {[regsub -line "^library \\(${design}_$corner\\)" $text "library ($library)" text] != 1} {
    error "$path: no library ${design}_$corner"
  }
  if {[regsub -all -line {^(\s*area\s*:\s*)[0-9.]+\s*;?\s*$} $text "\\1$area;" text] != 1} {
    error "$path: not exactly one area line"
  }

  # The model writes VDD and VSS as plain inputs. They become supply pins, as
  # in the kit's cells, so that they pair with the abstract's supply pins.
  if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
    error "$path: no nominal voltage"
  }
  regsub -line {^(\s*nom_voltage\s*:.*)$} $text "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);" text
  foreach {supply type} {VDD primary_power VSS primary_ground} {
    set plain "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    set pg "pg_pin(\"$supply\") {\n      pg_type : $type;\n      voltage_name : \"$supply\";\n    }"
    if {[regsub $plain $text $pg text] != 1} {
      error "$path: no plain input pin $supply"
    }
  }

  set handle [open $path.tmp w]
  puts -nonewline $handle $text
  close $handle
}
puts "model area set to the die's $area um2, VDD and VSS written as supply pins at $voltage V"

file rename -force $lib.tmp $lib
file rename -force $early.tmp $early
