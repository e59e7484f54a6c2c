# ============================================================================
# views_compare.tcl : timing models against each other and the block
# ============================================================================

# Cell area, then the delay tables and the scalar check values of every
# arc, each under its pin, related pin, timing type and table
proc read_model {path} {
  set handle [open $path]
  set model [dict create area "" arcs [dict create] index [dict create] checks [dict create]]
  set pin ""
  set related ""
  set kind ""
  set table ""
  set index ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*area\s*:\s*([0-9.]+)} $line -> area]} {
      dict set model area $area
    } elseif {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
      set related ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*([a-z_]+)} $line -> kind]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> table]} {
      set index ""
    } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]+)"\)} $line -> found]} {
      set index [split [string map {" " ""} $found] ,]
    } elseif {$table ne "" && [regexp {^\s*values\("([^"]+)"\)} $line -> values]} {
      set key [list $pin $related $kind $table]
      set values [split [string map {" " ""} $values] ,]
      if {[string match *_constraint $table]} {
        dict set model checks $key $values
      } else {
        dict set model arcs $key $values
        dict set model index $key $index
      }
      set table ""
    }
  }
  close $handle
  return $model
}

set models [dict create]
foreach {name variable} {slow VIEW_LIB_SLOW fast VIEW_LIB_FAST slow_early VIEW_LIB_SLOW_EARLY fast_early VIEW_LIB_FAST_EARLY} {
  dict set models $name [read_model $::env($variable)]
}
set slow [dict get $models slow]
set fast [dict get $models fast]
set failures {}

dict for {name model} $models {
  if {[dict get $model area] eq "" || [dict get $model area] != [dict get $slow area]} {
    lappend failures "cell area [dict get $model area] in the $name model, [dict get $slow area] in the slow one"
  }
}
if {![dict size [dict get $slow arcs]]} {
  lappend failures "no delay arc in the slow model"
}

# ---- Delays ----
# Every delay of a fast model must lie below the slow model's.
set values 0
foreach {slow_model fast_model} {slow fast slow_early fast_early} {
  set slower 0
  set count 0
  dict for {arc delays} [dict get $models $slow_model arcs] {
    if {![dict exists $models $fast_model arcs $arc]} {
      lappend failures "arc $arc missing from the $fast_model model"
      continue
    }
    foreach slow_delay $delays fast_delay [dict get $models $fast_model arcs $arc] {
      incr count
      if {$fast_delay eq "" || $slow_delay eq "" || $fast_delay >= $slow_delay} {
        incr slower
      }
    }
  }
  if {[dict size [dict get $models $fast_model arcs]] != [dict size [dict get $models $slow_model arcs]]} {
    lappend failures "[dict size [dict get $models $fast_model arcs]] delay tables in the $fast_model model, [dict size [dict get $models $slow_model arcs]] in the $slow_model one"
  }
  if {$slower} {
    lappend failures "$slower of $count $fast_model delays not below the $slow_model ones"
  }
  incr values $count
}

# ---- Early models ----
# An early model has its late model's arcs and checks. Its output tables
# lie at or below the late ones, and every other value is the same.
set output_kinds {rising_edge combinational}
set later 0
set outputs 0
foreach corner {slow fast} {
  set late  [dict get $models $corner]
  set early [dict get $models ${corner}_early]
  foreach group {arcs checks} {
    if {[lsort [dict keys [dict get $late $group]]] ne [lsort [dict keys [dict get $early $group]]]} {
      lappend failures "the ${corner}_early model's $group differ in their pins or arcs from the $corner model's"
      continue
    }
    dict for {key late_values} [dict get $late $group] {
      set early_values [dict get $early $group $key]
      if {$group eq "arcs" && [lindex $key 2] in $output_kinds} {
        foreach late_value $late_values early_value $early_values {
          incr outputs
          if {$early_value > $late_value} {
            incr later
          }
        }
      } elseif {$early_values ne $late_values} {
        lappend failures "${corner}_early: $group $key is $early_values, $late_values in the $corner model"
      }
    }
  }
}
if {$later} {
  lappend failures "$later of $outputs early output delays above the late ones"
}

# ---- Record ----
puts [format "%-32s %12s %12s %12s %12s" "" slow fast slow_early fast_early]
puts [format "%-32s %12s %12s %12s %12s" "cell area (um2)" {*}[lmap name [dict keys $models] { dict get $models $name area }]]
puts [format "%-32s %12d %12d %12d %12d" "delay tables" {*}[lmap name [dict keys $models] { dict size [dict get $models $name arcs] }]]
set sample [split $::env(VIEW_SAMPLE_ARC) /]
foreach table {cell_rise cell_fall} {
  set arc [list {*}$sample rising_edge $table]
  set row {}
  dict for {name model} $models {
    if {![dict exists $model arcs $arc]} {
      lappend failures "no $table arc from [lindex $sample 1] to [lindex $sample 0] in the $name model"
      lappend row -
      continue
    }
    lappend row [format %.1f [lindex [dict get $model arcs $arc] 0]]
  }
  puts [format "%-32s %12s %12s %12s %12s" "[lindex $sample 1] to [lindex $sample 0] $table" {*}$row]
}
puts "Delays in ps at the least load of each table."

# ---- Port arcs against the block ----
# Each corner's models must give the port timing that the routed block shows
# in a session of its own, within the tolerance: the late model the latest
# arrival at each output and the early model the earliest.
set tolerance $::env(VIEW_TOLERANCE)

proc at_load {index values load} {
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  set segment 0
  while {$segment < $last && $load > [lindex $index [expr {$segment + 1}]]} {
    incr segment
  }
  lassign [lrange $index $segment [expr {$segment + 1}]] x0 x1
  lassign [lrange $values $segment [expr {$segment + 1}]] y0 y1
  expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}

# Block arc: model, timing type, table of each edge, and the name in the record
set arcs {
  setup               late  setup_rising  rise_constraint fall_constraint "setup"
  hold                early hold_rising   rise_constraint fall_constraint "hold"
  clock_to_output     late  rising_edge   cell_rise       cell_fall       "late clock to output"
  clock_to_output_min early rising_edge   cell_rise       cell_fall       "early clock to output"
  combinational       late  combinational cell_rise       cell_fall       "late reset arc"
  combinational_min   early combinational cell_rise       cell_fall       "early reset arc"
}
set kinds [dict create]
foreach {arc timing kind rise fall label} $arcs {
  dict set kinds $arc [list $timing $kind $rise $fall $label]
}
set worst    [dict create]
set compared [dict create]
set unmatched [dict create]

foreach {corner ports} [list slow $::env(VIEW_PORTS_SLOW) fast $::env(VIEW_PORTS_FAST)] {
  foreach timing {late early} {
    set name [expr {$timing eq "late" ? $corner : "${corner}_early"}]
    dict for {key table} [dict get $models $name arcs] {
      if {[lindex $key 2] in $output_kinds} {
        dict set unmatched [list $name {*}$key] 1
      }
    }
  }
  set handle [open $ports]
  set header [gets $handle]
  if {![regexp {^# corner (\S+) load_ff (\S+)} $header -> measured load] || $measured ne $corner} {
    lappend failures "$ports is not a port record of the $corner corner"
    close $handle
    continue
  }
  while {[gets $handle line] >= 0} {
    lassign $line port clock edge arc value
    if {$port eq "port" || $port eq ""} {
      continue
    }
    if {![dict exists $kinds $arc]} {
      lappend failures "$ports: unknown arc $arc"
      continue
    }
    lassign [dict get $kinds $arc] timing kind rise fall label
    set name  [expr {$timing eq "late" ? $corner : "${corner}_early"}]
    set model [dict get $models $name]
    set key   [list $port $clock $kind [expr {$edge eq "rise" ? $rise : $fall}]]
    set group [expr {[string match *_constraint [lindex $key 3]] ? "checks" : "arcs"}]
    set found [dict exists $model $group $key]
    if {$value eq "none"} {
      if {$found} {
        lappend failures "$corner: the $name model has $arc $edge at $port on $clock, the block has no such path"
      }
      continue
    }
    if {!$found} {
      lappend failures "$corner: no $arc $edge arc at $port on $clock in the $name model"
      continue
    }
    dict unset unmatched [list $name {*}$key]
    set table [dict get $model $group $key]
    set index [expr {$group eq "arcs" ? [dict get $model index $key] : {}}]
    set difference [expr {[at_load $index $table $load] - $value}]
    set entry [list $corner $label]
    dict incr compared $entry
    if {![dict exists $worst $entry] || abs($difference) > abs([lindex [dict get $worst $entry] 0])} {
      dict set worst $entry [list $difference "$port $edge"]
    }
    if {abs($difference) > $tolerance} {
      lappend failures [format "%s: %s %s at %s on %s is %.2f ps in the %s model, %.2f ps in the block" \
                          $corner $arc $edge $port $clock [expr {$value + $difference}] $name $value]
    }
  }
  close $handle
}
dict for {key unused} $unmatched {
  lassign $key name pin related kind table
  lappend failures "$name: the $kind $table arc from $related to $pin has no value from the block"
}

puts ""
puts [format "%-6s %-22s %6s %12s  %s" corner arc values worst_ps port]
dict for {entry record} $worst {
  lassign $entry corner label
  lassign $record difference where
  puts [format "%-6s %-22s %6d %12.2f  %s" $corner $label [dict get $compared $entry] $difference $where]
}
puts "Model less block in ps, outputs at $load fF, tolerance $tolerance ps."

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "PASS $values fast delays below the slow ones, early outputs at or below the late ones, every port arc within $tolerance ps of the block"
