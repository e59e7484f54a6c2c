# ============================================================================
# corners.tcl : slow and fast corners after placement
# ============================================================================

# ---- Liberty ----
# Setup is repaired and judged at the slow corner, hold at the fast one. The
# macros have a typical view only, which serves both corners under the
# constraints' 10% derate.
proc read_corner_views {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners slow fast
  foreach path $::env(LIB_FILES) {
    read_liberty -corner slow [mended_liberty $path]
  }
  foreach path [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner fast [mended_liberty $path]
  }
}

proc load_corner_stage {odb} {
  read_corner_views
  read_db $odb
}

# ---- Constraints ----
# The flow frees test_mode and scan_in in every stage after placement, as
# placement and stitching do. The scan enable then gets a buffer tree, and
# the chains' shift paths are timed, and repaired for hold, on the
# functional clocks of their own domain.
proc read_flow_constraints {sdc} {
  read_constraints $sdc
  if {[string match *_func.sdc $sdc]} {
    unset_case_analysis [get_ports {test_mode scan_in[*]}]
  }
}

# ---- Timing by corner ----
set parasitics placement

# Worst slack, TNS and failing endpoints of one path group at one corner
proc corner_slack {group corner delay} {
  set worst ""
  foreach end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -path_group $group] {
    set worst [sta::time_sta_ui [$end slack]]
  }
  set total   0.0
  set failing 0
  foreach end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max 0 -path_group $group] {
    set total [expr {$total + [sta::time_sta_ui [$end slack]]}]
    incr failing
  }
  if {$worst eq ""} {
    return [list - 0.0 0]
  }
  list [format %.1f $worst] $total $failing
}

# Setup at the slow corner and hold at the fast one, for each clock, then
# hold at the slow corner as a cross-check.
proc report_corner_timing {file mode} {
  set report [open $file w]
  puts $report "mode $mode, setup at the slow corner, hold at the fast corner (ps), parasitics from $::parasitics"
  puts $report [format "%-10s %10s %12s %8s %10s %12s %8s %12s" \
                  clock setup_wns setup_tns failing hold_wns hold_tns failing hold_wns_ss]
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    lassign [corner_slack $name slow max] setup setup_total setup_failing
    lassign [corner_slack $name fast min] hold hold_total hold_failing
    lassign [corner_slack $name slow min] hold_slow
    puts $report [format "%-10s %10s %12.1f %8d %10s %12.1f %8d %12s" \
                    $name $setup $setup_total $setup_failing $hold $hold_total $hold_failing $hold_slow]
  }
  close $report
}

# Worst hold endpoints of each clock at the fast corner with their start
# points, then the worst path in full
proc report_worst_hold {file mode {count 5}} {
  set report [open $file w]
  puts $report "mode $mode, worst hold endpoints at the fast corner (ps), parasitics from $::parasitics"
  puts $report [format "%-9s %-9s %9s  %s" launch capture slack_ps "startpoint, endpoint"]
  set worst ""
  foreach clock [all_clocks] {
    foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count $count -endpoint_path_count 1 \
                   -path_group [get_full_name $clock]] {
      set slack [sta::time_sta_ui [$end slack]]
      puts $report [format "%-9s %-9s %9.1f  %s, %s" [get_full_name [get_property $end startpoint_clock]] \
                      [get_full_name $clock] $slack [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [$end pin]]
      }
    }
  }
  if {$worst ne ""} {
    suppress_message STA 1010
    tee -quiet -variable path_text [list report_checks -path_delay min -scenes fast -to [lindex $worst 1] \
      -format full_clock_expanded -digits 1]
    puts $report ""
    puts $report $path_text
  }
  close $report
}

# ---- Clock tree ----
# Latest arrival of the clock's own rising edge at a pin, at the slow corner.
# The pin's arrival property is not used, because test_mode is free in the
# flow and its unclocked arrival reaches the clock pins through the clock
# muxes (about 450 ps at the hclk flops).
proc clock_arrival {pin clock} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ (\S+) \^ \(clock prop\)} [$path tag] -> found] && $found eq $clock} {
      set time [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  return $latest
}

# Latency of every flop and macro clock pin of a clock at the slow corner
proc sink_arrivals {clock} {
  set sinks [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *] -filter "direction == input"] {
    if {[string match *clk [get_property $pin lib_pin_name]]
        && $clock in [lmap found [get_property $pin clocks] { get_full_name $found }]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  lsort -real [lmap pin [dict values $sinks] { clock_arrival $pin $clock }]
}

proc report_clock_tree {file clocks} {
  set report [open $file w]
  puts $report [format "%-10s %7s %10s %10s %10s %10s" clock sinks earliest mean insertion skew]
  foreach clock $clocks {
    set sinks [sink_arrivals $clock]
    if {![llength $sinks]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}]
    puts $report [format "%-10s %7d %10.1f %10.1f %10.1f %10.1f" $clock [llength $sinks] \
                    [lindex $sinks 0] $mean [lindex $sinks end] [expr {[lindex $sinks end] - [lindex $sinks 0]}]]
  }
  puts $report "Latency from the port at the slow corner (ps), over every flop and macro clock pin."
  close $report
}

# ---- Parasitics ----
# A globally routed database is estimated from its routes, a placed one from
# placement with the clock wires on M5.
proc estimate_stage_parasitics {} {
  source $::env(SET_RC_TCL)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set ::parasitics global_routing
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set ::parasitics placement
  }
  return $::parasitics
}

# ---- Test-mode repair guard ----
# Hold repair in a test mode sees only its own mode, where most paths have
# nanoseconds of setup. In release 1.1 a shift hold buffer sat on the
# functional path into u_basis.u_lane0.p2[0] and cost dp_clk 20 ps. Each
# cell that such a repair added is timed in func at SS and taken out again
# if a functional path through it is under the setup margin, or if a shift
# buffer reaches the D input of a flop. The functional constraints must be
# loaded.
proc is_buffer_cell {cell} {
  get_property [get_lib_cells -of_objects $cell] is_buffer
}

# Pins that a cell's output reaches through buffers
proc buffered_ends {cell} {
  set ends {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] \
                 -filter "direction == input"] {
    set load [get_cells -of_objects $pin]
    if {[is_buffer_cell $load]} {
      lappend ends {*}[buffered_ends $load]
    } else {
      lappend ends $pin
    }
  }
  return $ends
}

proc end_kind {pin} {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master isSequential]} {
    return [get_property $pin lib_pin_name]
  }
  return logic
}

# remove_buffers refuses some of these (RSZ-0097), so each buffer's loads
# are moved to its input net and the buffer and its output net go.
proc take_out_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} {
    error "guard: $name cannot be taken out"
  }
  set loads [lsearch -all -inline -not -exact [$output getITerms] [$inst findITerm Y]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc guard_test_cells {names tested margin file title} {
  set handle [open $file w]
  puts $handle "cells added in $tested, $title, timed in func at SS (ps)"
  puts $handle [format "%-14s %-22s %-18s %10s  %s" cell master ends func_setup action]
  set removed {}
  foreach name $names {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      error "guard: added cell $name not found"
    }
    set kinds [lsort -unique [lmap pin [buffered_ends $cell] { end_kind $pin }]]
    set slack "-"
    foreach path [find_timing_paths -through [get_pins -of_objects $cell -filter "direction == input"] \
                    -path_delay max -scenes slow -group_path_count 1] {
      set slack [format %.1f [sta::time_sta_ui [$path slack]]]
    }
    set action kept
    if {![is_buffer_cell $cell]} {
      set action "kept, no buffer"
    } elseif {$slack ne "-" && $slack < $margin} {
      set action "removed, setup"
    } elseif {$tested eq "shift" && "D" in $kinds} {
      set action "removed, D input"
    }
    if {[string match removed* $action]} {
      lappend removed $name
    }
    puts $handle [format "%-14s %-22s %-18s %10s  %s" $name [get_property $cell ref_name] [join $kinds ,] $slack $action]
  }
  foreach name $removed {
    take_out_buffer $name
  }
  puts $handle "removed [llength $removed] of [llength $names]"
  close $handle
  return $removed
}

# ---- Macro clock pins ----
# The inputs of the macros that a clock reaches. all_registers leaves out
# the capture buffers' wclk, whose only checks are the write port's.
proc macro_clock_pins {} {
  set pins {}
  foreach cell [get_cells -filter "ref_name =~ fake*" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[llength [get_property $pin clocks]]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}
