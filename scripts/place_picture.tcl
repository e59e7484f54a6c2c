# ============================================================================
# place_picture.tcl : placed cells by unit, drawn by KLayout
# ============================================================================

source $::env(FLOW_VARS)
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]

proc unit_of {name} {
  set plain [string map {\\ {}} $name]
  if {[regexp {^(u_[a-z]+)} $plain -> unit]} {
    return $unit
  }
  return top
}

# ---- Units ----
# Flat synthesis leaves combinational cells without a unit name. Each takes
# the unit of the first register or macro that it feeds.
set unit  [dict create]
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
    dict set unit $inst [unit_of [$inst getName]]
    lappend queue $inst
  }
}
for {set next 0} {$next < [llength $queue]} {incr next} {
  set inst [lindex $queue $next]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    foreach source [$net getITerms] {
      set driver [$source getInst]
      if {[$source isOutputSignal] && ![dict exists $unit $driver]} {
        dict set unit $driver [dict get $unit $inst]
        lappend queue $driver
      }
    }
  }
}

# ---- Groups ----
proc group_of {inst} {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  if {[string match clk* $name] || [regexp {^u_(dp_ctrl|adp_ctrl|g_|hclk_mux)} $name]} {
    return clock
  }
  if {$master eq $::env(TAP_CELL_NAME)} {
    return tap
  }
  switch -glob -- [expr {[dict exists $::unit $inst] ? [dict get $::unit $inst] : "top"}] {
    u_basis   { return basis }
    u_filter  { return filter }
    u_observe { return observe }
    u_capture { return observe }
    u_rls     { return rls }
    default   { return control }
  }
}

set boxes [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $boxes "[group_of $inst] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $boxes

exec klayout -zz -r [file join [file dirname [info script]] place_picture.py] \
  -rd boxes=$::env(PICTURE_BOXES) -rd png=$::env(PICTURE_PNG) -rd width=800 -rd design=[$block getName]
