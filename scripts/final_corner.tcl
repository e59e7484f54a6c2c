# ============================================================================
# final_corner.tcl : worst paths and clock-pin slew at one corner
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

set mode   $::env(FINAL_MODE)
set corner $::env(FINAL_CORNER)
set odb    [expr {[info exists ::env(FINAL_ODB)] ? $::env(FINAL_ODB) : [file join $::env(BUILD_DIR) final.odb]}]
set spef   [expr {[info exists ::env(FINAL_SPEF)] ? $::env(FINAL_SPEF) : [file join $::env(BUILD_DIR) final.spef]}]

if {![info exists ::env(FINAL_PATHS)] && ![info exists ::env(FINAL_CLOCK_PINS)]} {
  error "neither FINAL_PATHS nor FINAL_CLOCK_PINS names a report"
}

# ---- Views ----
# One corner is loaded, as sign-off times each corner in a session of its
# own. The macros have a typical view only, which is read at every corner.
set libraries [dict create \
  slow    $::env(LIB_FILES) \
  typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
  fast    [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]]
if {![dict exists $libraries $corner]} {
  error "FINAL_CORNER is '$corner', not slow, typical or fast"
}

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners $corner
foreach path [dict get $libraries $corner] {
  read_liberty -corner $corner [mended_liberty $path]
}
read_db $odb
read_spef -corner $corner $spef

set ::clock_tree_built 1
read_constraints constraints/maribor_hdc_$mode.sdc
suppress_message STA 1010

proc write_report {file text} {
  set handle [open $file.[pid] w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $file.[pid] $file
}

# ---- Worst paths ----
# Setup is judged at the slow corner and hold at the fast one, so each of
# the two corners reports its own check. A path group is named after the
# clock that captures.
if {[info exists ::env(FINAL_PATHS)]} {
  set checks [dict create slow {max setup} fast {min hold}]
  if {![dict exists $checks $corner]} {
    error "no path check at the $corner corner"
  }
  lassign [dict get $checks $corner] delay check

  set clocks [lsort [lmap clock [all_clocks] { get_full_name $clock }]]
  set text "Worst $check path of each clock, mode $mode, $corner corner, parasitics from [file tail $spef] (ps)\n\n"
  append text [format "%-10s %10s  %s\n" clock slack_ps endpoint]
  set found {}
  foreach clock $clocks {
    set path [lindex [find_timing_paths -path_delay $delay -path_group $clock -group_path_count 1] 0]
    if {$path eq ""} {
      append text [format "%-10s %10s  %s\n" $clock - "no path"]
      continue
    }
    append text [format "%-10s %10.1f  %s\n" $clock [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
    lappend found $clock
  }

  foreach clock $found {
    tee -quiet -variable path_text [list report_checks -path_delay $delay -path_group $clock \
      -group_path_count 1 -format full_clock_expanded -fields {input_pins fanout cap slew} -digits 1]
    append text "\n---- $clock ----\n" $path_text
  }
  write_report $::env(FINAL_PATHS) $text
}

# ---- Clock pins ----
# Clock pins are the Liberty ports marked as clocks. A macro is a cell with
# a memory description, and a flop's clock is a register clock. The clock
# gates' pins belong to the tree and are left out here. Each pin's slew is
# that of its slower edge.
if {[info exists ::env(FINAL_CLOCK_PINS)]} {
  set kinds [dict create]
  foreach lib_cell [get_lib_cells */*] {
    set memory [get_property $lib_cell is_memory]
    foreach port [get_lib_pins -of_objects $lib_cell] {
      if {![get_property $port is_clock]} {
        continue
      } elseif {$memory} {
        dict set kinds $port macro
      } elseif {[get_property $port is_register_clock]} {
        dict set kinds $port flop
      }
    }
  }

  set pins [dict create flop {} macro {}]
  foreach pin [get_pins -hierarchical *] {
    set port [$pin liberty_port]
    if {[dict exists $kinds $port]} {
      dict lappend pins [dict get $kinds $port] [list [get_full_name $pin] [get_property $pin slew_max] $pin]
    }
  }

  # Every macro of the database must show at least one clock pin.
  set seen [lsort -unique [lmap entry [dict get $pins macro] { file dirname [lindex $entry 0] }]]
  foreach inst [macro_instances] {
    set name [string map {\\ {}} [$inst getName]]
    if {$name ni $seen} {
      error "macro $name has no Liberty clock pin"
    }
  }
  if {![llength [dict get $pins flop]]} {
    error "no flop clock pin found"
  }

  set text "Clock-pin slew at the $corner corner, mode $mode, parasitics from [file tail $spef] (ps)\n"
  append text [format "%-6s %6s %9s  %s\n" kind pins worst_ps pin]
  foreach kind {flop macro} {
    set worst [lindex [lsort -real -decreasing -index 1 [dict get $pins $kind]] 0]
    append text [format "%-6s %6d %9.1f  %s\n" $kind [llength [dict get $pins $kind]] [lindex $worst 1] [lindex $worst 0]]
  }

  append text "\n" [format "%-46s %8s  %-22s %s\n" macro_pin slew_ps driver_cell driver]
  foreach entry [lsort -index 0 [dict get $pins macro]] {
    lassign $entry name slew pin
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1} {
      set cell [get_property [get_cells -of_objects $driver] ref_name]
      set driver [get_full_name $driver]
    } elseif {[llength [set port [get_ports -quiet -of_objects $net -filter "direction == input"]]] == 1} {
      set cell port
      set driver [get_full_name $port]
    } else {
      error "clock pin $name has [llength $driver] drivers"
    }
    append text [format "%-46s %8.1f  %-22s %s\n" $name $slew $cell $driver]
  }
  append text "end of the $corner corner\n"
  write_report $::env(FINAL_CLOCK_PINS) $text
}
