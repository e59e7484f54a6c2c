# ============================================================================
# test_hold_cells.tcl : test-mode hold cells and their functional setup
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

# ---- Design ----
# One corner, as sign-off times it: SS with the final extraction.
load_stage $::env(CHECK_ODB)
read_spef -corner slow $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_constraints constraints/maribor_hdc_func.sdc

# ---- Table ----
# CHECK_SESSIONS holds pairs of a session name and a file of the cells that
# the session added. The source net is the one ahead of the first buffer of
# a chain, and its other loads tell a scan-input branch of a shared net from
# a net of its own.
proc source_net {cell} {
  set pin [get_pins -of_objects $cell -filter "direction == input"]
  while 1 {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver] || ![is_buffer_cell [get_cells -of_objects $driver]]
        || ![dict exists $::listed [get_full_name [get_cells -of_objects $driver]]]} {
      return $net
    }
    set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  }
}

set listed [dict create]
foreach {session path} $::env(CHECK_SESSIONS) {
  set handle [open $path]
  foreach name [split [string trim [read $handle]] \n] {
    dict set listed $name $session
  }
  close $handle
}

set out [open $::env(CHECK_TABLE) w]
puts $out "Written by scripts/test_hold_cells.tcl from [file tail $::env(CHECK_ODB)] and [file tail $::env(CHECK_SPEF)]:"
puts $out "each test-mode hold cell, the net it sits on, the pin kinds it reaches and func setup at SS through it."
puts $out ""
puts $out [format "%-12s %-10s %-20s %-22s %-16s %10s" cell session master net ends func_setup_ps]
set counts [dict create]
dict for {name session} $listed {
  set cell [get_cells -quiet $name]
  if {![llength $cell]} {
    puts $out [format "%-12s %-10s %-20s" $name $session "not in the layout"]
    continue
  }
  set ends [lsort -unique [lmap pin [buffered_ends $cell] { end_kind $pin }]]
  set others 0
  foreach load [get_pins -of_objects [source_net $cell] -filter "direction == input"] {
    if {![dict exists $listed [get_full_name [get_cells -of_objects $load]]]} {
      incr others
    }
  }
  set net [expr {$ends eq "SI" ? ($others ? "scan branch, shared" : "scan input only")
                                 : ($others ? "functional, shared" : "functional")}]
  set slack "-"
  foreach path [find_timing_paths -through [get_pins -of_objects $cell -filter "direction == input"] \
                  -path_delay max -group_path_count 1] {
    set slack [format %.1f [sta::time_sta_ui [$path slack]]]
  }
  dict incr counts "$session, $net"
  puts $out [format "%-12s %-10s %-20s %-22s %-16s %10s" $name $session [get_property $cell ref_name] $net \
               [join $ends ,] $slack]
}
puts $out ""
dict for {key count} $counts {
  puts $out [format "%-40s %4d" $key $count]
}
close $out
