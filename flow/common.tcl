# ============================================================================
# common.tcl : views, design loading and constraint reading
# ============================================================================

source $::env(FLOW_VARS)
set_thread_count $::env(NUM_CORES)

# ---- Liberty ----
# A clock gate held open passes no rising edge in OpenSTA, because a
# conditional falling arc disables the default one. The sequential views are
# read from copies with that condition removed, as sign-off reads them.
proc mended_liberty {path} {
  if {![string match *_SEQ_* [file tail $path]]} {
    return $path
  }
  set folder [file join $::env(BUILD_DIR) liberty]
  file mkdir $folder
  set copy [file join $folder [file tail $path]]
  set handle [open $path]
  set text [read $handle]
  close $handle
  regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  # Sessions that run at once share the copies, so each is written aside and
  # renamed into place.
  set handle [open $copy.[pid] w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $copy.[pid] $copy
  return $copy
}

proc read_timing_views {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners slow
  foreach path $::env(LIB_FILES) {
    read_liberty -corner slow [mended_liberty $path]
  }
}

proc read_physical_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach path $::env(ADDITIONAL_LEFS) {
    read_lef $path
  }
}

proc load_stage {odb} {
  read_timing_views
  read_db $odb
}

proc save_stage {odb} {
  write_db $odb.tmp
  file rename -force $odb.tmp $odb
}

# ---- Constraints ----
# Every warning while the SDC is read stops the stage. A query that matches
# nothing, or an option that the timer ignores, is an error in this flow.
proc read_constraints {sdc} {
  set ::constraint_warning ""
  rename ::sta::sta_warn ::sta::sta_warn_relaxed
  proc ::sta::sta_warn {id msg} {
    set ::constraint_warning "STA-$id $msg"
    error $::constraint_warning
  }
  set failed [catch {uplevel #0 [list source $sdc]} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_relaxed ::sta::sta_warn
  if {$failed} {
    error "$sdc: [expr {$::constraint_warning ne "" ? $::constraint_warning : $message}]"
  }
}

# ---- Cell lists ----
set dont_use_cells $::env(DONT_USE_CELLS)

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# ---- Timing summary ----
proc unit_of {name} {
  set plain [string map {\\ {}} $name]
  if {![regexp {^(u_[a-z_]+)[./]} $plain -> unit]} {
    return top
  }
  return $unit
}

# Worst slack, TNS and failing endpoints for each clock, then the five worst
# endpoints of each unit that launches a path within 100 ps of failing.
proc report_timing_summary {file} {
  set report [open $file w]
  puts $report [format "%-10s %10s %12s %10s" clock wns_ps tns_ps failing]
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set worst 0.0
    foreach end [find_timing_paths -path_delay max -group_path_count 1 -path_group $name] {
      set worst [sta::time_sta_ui [$end slack]]
    }
    set total 0.0
    set failing 0
    foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                   -slack_max 0 -path_group $name] {
      set slack [sta::time_sta_ui [$end slack]]
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
      incr failing
    }
    puts $report [format "%-10s %10.1f %12.1f %10d" $name $worst $total $failing]
  }

  puts $report ""
  puts $report [format "%-14s %-14s %10s  %s" launch capture slack_ps endpoint]
  set ends {}
  foreach end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 100] {
    lappend ends [list [sta::time_sta_ui [$end slack]] [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
  }
  set seen [dict create]
  foreach end [lsort -real -index 0 $ends] {
    lassign $end slack from to
    set from [unit_of $from]
    dict incr seen $from
    if {[dict get $seen $from] <= 5} {
      puts $report [format "%-14s %-14s %10.1f  %s" $from [unit_of $to] $slack $to]
    }
  }
  close $report
}

# ---- Cell summary ----
# Cells exclude taps. Utilization counts cells, taps and macros over the
# core, as the floorplan does. The SLVT share is of cells.
proc report_cell_summary {file} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cells 0
  set slvt  0
  set area  0.0
  set used  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set used   [expr {$used + $size}]
    if {[$master isBlock] || [$master getName] eq $::env(TAP_CELL_NAME)} {
      continue
    }
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

  set report [open $file w]
  puts $report [format "%-14s %10d"      cells $cells]
  puts $report [format "%-14s %10.1f um2" cell_area $area]
  puts $report [format "%-14s %10.1f %%"  utilization [expr {100.0 * $used / $core_area}]]
  puts $report [format "%-14s %10d"      slvt_cells $slvt]
  puts $report [format "%-14s %10.1f %%"  slvt_share [expr {100.0 * $slvt / $cells}]]
  close $report
  return [expr {100.0 * $slvt / $cells}]
}
