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

set slow [read_model $::env(VIEW_LIB_SLOW)]
set fast [read_model $::env(VIEW_LIB_FAST)]
set failures {}

if {[dict get $slow area] eq "" || [dict get $slow area] != [dict get $fast area]} {
  lappend failures "cell area [dict get $slow area] slow against [dict get $fast area] fast"
}
if {![dict size [dict get $slow arcs]]} {
  lappend failures "no delay arc in the slow model"
}

# ---- Delays ----
# Every delay of the fast model must lie below the slow model's.
set slower 0
set values 0
dict for {arc delays} [dict get $slow arcs] {
  if {![dict exists $fast arcs $arc]} {
    lappend failures "arc $arc missing from the fast model"
    continue
  }
  foreach slow_delay $delays fast_delay [dict get $fast arcs $arc] {
    incr values
    if {$fast_delay eq "" || $slow_delay eq "" || $fast_delay >= $slow_delay} {
      incr slower
    }
  }
}
if {[dict size [dict get $fast arcs]] != [dict size [dict get $slow arcs]]} {
  lappend failures "[dict size [dict get $fast arcs]] delay tables in the fast model, [dict size [dict get $slow arcs]] in the slow one"
}
if {$slower} {
  lappend failures "$slower of $values fast delays not below the slow ones"
}

# ---- Record ----
puts [format "%-26s %12s %12s" "" slow fast]
puts [format "%-26s %12s %12s" "cell area (um2)" [dict get $slow area] [dict get $fast area]]
puts [format "%-26s %12d %12d" "delay tables" [dict size [dict get $slow arcs]] [dict size [dict get $fast arcs]]]
set sample [split $::env(VIEW_SAMPLE_ARC) /]
foreach table {cell_rise cell_fall} {
  set arc [list {*}$sample rising_edge $table]
  if {![dict exists $slow arcs $arc] || ![dict exists $fast arcs $arc]} {
    lappend failures "no $table arc from [lindex $sample 1] to [lindex $sample 0]"
    continue
  }
  puts [format "%-26s %12.1f %12.1f" "[lindex $sample 1] to [lindex $sample 0] $table" \
          [lindex [dict get $slow arcs $arc] 0] [lindex [dict get $fast arcs $arc] 0]]
}
puts "Delays in ps at the least load of each table."

# ---- Port arcs against the block ----
# Each corner's model must give the port timing that the routed block shows
# in a session of its own, within the tolerance. The model has one clock to
# output arc, the late one, so the early arrival is only recorded.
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

set kinds [dict create setup setup_rising hold hold_rising clock_to_output rising_edge clock_to_output_min rising_edge]
set tables [dict create \
  setup,rise rise_constraint setup,fall fall_constraint \
  hold,rise rise_constraint hold,fall fall_constraint \
  clock_to_output,rise cell_rise clock_to_output,fall cell_fall \
  clock_to_output_min,rise cell_rise clock_to_output_min,fall cell_fall]
set worst    [dict create]
set compared [dict create]

foreach {corner model ports} [list slow $slow $::env(VIEW_PORTS_SLOW) fast $fast $::env(VIEW_PORTS_FAST)] {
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
    set key [list $port $clock [dict get $kinds $arc] [dict get $tables $arc,$edge]]
    set group [expr {[string match *_constraint [lindex $key 3]] ? "checks" : "arcs"}]
    set found [dict exists $model $group $key]
    if {$value eq "none"} {
      if {$found} {
        lappend failures "$corner: the model has $arc $edge at $port on $clock, the block has no such path"
      }
      continue
    }
    if {!$found} {
      lappend failures "$corner: no $arc $edge arc at $port on $clock in the model"
      continue
    }
    set table  [dict get $model $group $key]
    set index  [expr {$group eq "arcs" ? [dict get $model index $key] : {}}]
    set difference [expr {[at_load $index $table $load] - $value}]
    set entry [list $corner $arc]
    if {$arc eq "clock_to_output_min"} {
      set entry [list $corner "early output [expr {[string match cor_* $port] ? "east" : "north"}]"]
    }
    dict incr compared $entry
    if {![dict exists $worst $entry] || abs($difference) > abs([lindex [dict get $worst $entry] 0])} {
      dict set worst $entry [list $difference "$port $edge"]
    }
    if {$arc ne "clock_to_output_min" && abs($difference) > $tolerance} {
      lappend failures [format "%s: %s %s at %s on %s is %.2f ps in the model, %.2f ps in the block" \
                          $corner $arc $edge $port $clock [expr {$value + $difference}] $value]
    }
  }
  close $handle
}

puts ""
puts [format "%-6s %-20s %6s %12s  %s" corner arc values worst_ps port]
dict for {entry record} $worst {
  lassign $entry corner arc
  lassign $record difference where
  puts [format "%-6s %-20s %6d %12.2f  %s" $corner $arc [dict get $compared $entry] $difference $where]
}
puts "Model less block in ps, outputs at $load fF. The tolerance of $tolerance ps holds for every arc but the"
puts "early outputs, where the model's late clock to output stands against the block's earliest arrival."

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "PASS $values fast delays below the slow ones, every port arc within $tolerance ps of the block"
