# ============================================================================
# layout_picture.tcl : cell, macro and strap boxes of a layout
# ============================================================================

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc plain {inst} {
  string map {\\ {}} [$inst getName]
}

# ---- Groups by name ----
# Clock structure is told by its own cells and the tree's buffer names, and
# everything else by the hierarchy prefix that flat synthesis keeps.
proc named_group {inst} {
  set name [plain $inst]
  if {[regexp {^(u_(dp|adp)_ctrl|u_g_|u_hclk_mux|en_(dp|adp)_|clkbuf_|clkload|clkpad_)} $name]} {
    return clocking
  }
  if {[regexp {^u_[a-z_]*(rst_sync|sees)} $name]} {
    return clocking
  }
  if {![regexp {^(u_[a-z_]+)[./]} $name -> unit]} {
    return ""
  }
  switch -- $unit {
    u_basis   { return basis }
    u_filter  { return filter }
    u_observe { return observe }
    u_capture { return capture }
    u_rls     { return rls }
    u_ahb - u_regs - u_link_adp - u_link_dp { return control }
  }
  return ""
}

proc filler {master} {
  expr {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]}
}

# ---- Groups by connection ----
# Combinational cells carry no unit name after flat synthesis. Each takes the
# group of the first named cell that it feeds, and a cell that feeds only
# ports takes the group of its driver.
set group [dict create]
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set group $inst macro
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    dict set group $inst tap
    continue
  }
  if {[filler $master]} {
    continue
  }
  set named [named_group $inst]
  if {$named ne ""} {
    dict set group $inst $named
    lappend queue $inst
  }
}

for {set next 0} {$next < [llength $queue]} {incr next} {
  set inst  [lindex $queue $next]
  set owner [dict get $group $inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    foreach source [$net getITerms] {
      set driver [$source getInst]
      if {[$source isOutputSignal] && ![dict exists $group $driver]} {
        dict set group $driver $owner
        lappend queue $driver
      }
    }
  }
}

set queue [dict keys $group]
for {set next 0} {$next < [llength $queue]} {incr next} {
  set inst  [lindex $queue $next]
  set owner [dict get $group $inst]
  if {$owner in {macro tap}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    foreach sink [$net getITerms] {
      set load [$sink getInst]
      if {[$sink isInputSignal] && ![dict exists $group $load]} {
        dict set group $load $owner
        lappend queue $load
      }
    }
  }
}

# ---- Boxes ----
proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

proc corners {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

set boxes [open $::env(PICTURE_BOXES) w]
puts $boxes "die [corners [$block getDieArea]] [$block getName]"

set unassigned 0
foreach inst [$block getInsts] {
  if {[filler [$inst getMaster]]} {
    continue
  }
  if {[dict exists $group $inst]} {
    set owner [dict get $group $inst]
  } else {
    set owner other
    incr unassigned
  }
  if {$owner eq "macro"} {
    puts $boxes "macro [corners [$inst getBBox]] [plain $inst] [[$inst getMaster] getName]"
  } else {
    puts $boxes "cell [corners [$inst getBBox]] $owner"
  }
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no $net_name net in $::env(PICTURE_ODB)"
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer in {M6 M7 M8 M9}} {
        puts $boxes "strap [corners $wire] $net_name $layer"
      }
    }
  }
}
close $boxes

puts "layout_picture: [llength [$block getInsts]] instances, $unassigned without a unit"
