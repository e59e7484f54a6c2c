# ============================================================================
# check_unconstrained.tcl : constraints, macros and supplies of a placement
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

load_stage $::env(CHECK_ODB)

set failures {}

proc fail {group text} {
  lappend ::failures "$group: $text"
}

proc some {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  join $shown ", "
}

# ---- Constraints ----
# A pin held by case analysis, or checked only against a clock that the mode
# stops, has no path to time.
proc idle {pin} {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    return 1
  }
  set checks 0
  set stopped 0
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "setup"} {
        incr checks
        if {[sta::pin_sim_logic_value [$edge from_pin]] in {0 1}} {
          incr stopped
        }
      }
    }
    $edges finish
  }
  expr {$checks && $checks == $stopped}
}

# Scan inputs that nothing drives yet wait for the chains to be stitched.
set unstitched {}

# An endpoint that check_timing lists can still be bounded by set_max_delay
# alone, as the asynchronous inputs are. It counts when a path with a finite
# required time reaches it.
proc live {names} {
  set candidates {}
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      set pin [sta::find_port_pin $name]
    }
    if {$pin eq "NULL"} {
      dict set candidates $name {}
    } elseif {[string match */SI $name] && [$pin net] eq "NULL"} {
      lappend ::unstitched $name
    } elseif {![idle $pin]} {
      dict set candidates $name $pin
    }
  }
  set pins [lsearch -all -inline -not [dict values $candidates] {}]
  if {[llength $pins]} {
    foreach end [find_timing_paths -to $pins -path_delay max -group_path_count [llength $pins] -endpoint_path_count 1] {
      if {abs([$end slack]) < 1e-6} {
        dict unset candidates [get_full_name [$end pin]]
      }
    }
  }
  dict keys $candidates
}

set mode [file rootname [file tail $::env(CHECK_SDC)]]
if {[catch {read_constraints $::env(CHECK_SDC)} message]} {
  fail constraints $message
} else {
  sta::worst_slack_cmd max
  # Flags: no input delay, no output delay, multiple clocks, unclocked
  # registers, unconstrained endpoints, loops, generated clocks.
  foreach {kind flags} {
    "registers without a clock"  {0 0 0 1 0 0 0}
    "unconstrained endpoints"    {0 0 0 0 1 0 0}
  } {
    set names {}
    foreach finding [sta::check_timing_cmd {*}$flags] {
      lappend names {*}[lrange $finding 1 end]
    }
    set names [live $names]
    if {[llength $names]} {
      fail constraints "[llength $names] $kind in $mode ([some $names])"
    }
  }
}

# ---- Macros ----
set block [ord::get_db_block]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [string map {\\ {}} [$inst getName]]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail macros "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macros "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail macros "$name is off the manufacturing grid at ($x, $y)"
  }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail macros "[string map {\\ {}} [$first getName]] overlaps [string map {\\ {}} [$second getName]]"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  fail placement $message
}

# ---- Supplies ----
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend open "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  fail supplies "[llength $open] supply pins are not on a supply net ([some $open])"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail supplies "$net: $message"
  }
}

# ---- Verdict ----
if {[llength $unstitched]} {
  puts "NOTE [llength [lsort -unique $unstitched]] scan inputs are not stitched yet"
}
foreach failure $::failures {
  puts "FAIL $failure"
}
if {[llength $::failures]} {
  exit 1
}
puts "PASS constraints, macros and supplies in $mode"
