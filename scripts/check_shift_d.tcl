# ============================================================================
# check_shift_d.tcl : proof of the shift mode cut on D inputs
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

set failures {}

# The first 20 failures are printed, and all are counted.
proc fail {text} {
  lappend ::failures $text
  if {[llength $::failures] <= 20} {
    puts "FAIL $text"
  }
}

proc finish {} {
  if {[llength $::failures]} {
    puts "FAIL shift D cut: [llength $::failures] failure(s)"
    exit 1
  }
  puts "PASS shift D cut"
  exit 0
}

# ---- Design and constraints ----
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/maribor_hdc_shift.sdc"}]
load_stage $::env(CHECK_ODB)
set ::clock_tree_built 1
read_constraints $sdc
if {![info exists ::shift_unsampled_d] || ![llength $::shift_unsampled_d]} {
  fail "$sdc names no cut pins in shift_unsampled_d"
  finish
}

# ---- Next-state functions ----
# Each master's ff next_state is read from the Liberty text, since the
# timer does not give it. The search stops at the first file that holds
# the cell.
set next_states [dict create]
proc next_state {master} {
  if {[dict exists $::next_states $master]} {
    return [dict get $::next_states $master]
  }
  foreach path $::env(LIB_FILES) {
    set text [exec gzip -dcf $path]
    set start [string first "cell ($master)" $text]
    if {$start < 0} {
      continue
    }
    set end [string first "\n  cell (" $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    if {![regexp {next_state\s*:\s*"([^"]+)"} $body -> function]} {
      error "$master has no next_state in $path"
    }
    dict set ::next_states $master $function
    return $function
  }
  error "$master not found in the Liberty"
}

# Liberty's !, * and + as Tcl's !, && and ||, with each pin a variable
proc evaluate {function values} {
  set expression [string map {* " && " + " || "} $function]
  dict for {pin value} $values {
    set expression [regsub -all "\\m$pin\\M" $expression $value]
  }
  if {[regexp {[A-Za-z]} $expression]} {
    error "unbound pin in '$expression'"
  }
  expr $expression
}

# The next state under SE = 1 must be the same for both values of the cut
# pin, for each value of every other input.
proc independent {function cut} {
  set pins [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
  if {"SE" ni $pins || $cut ni $pins} {
    return 0
  }
  set others [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $pins SE] $cut]
  set count [llength $others]
  for {set row 0} {$row < (1 << $count)} {incr row} {
    set values [dict create SE 1]
    for {set bit 0} {$bit < $count} {incr bit} {
      dict set values [lindex $others $bit] [expr {($row >> $bit) & 1}]
    }
    if {[evaluate $function [dict merge $values [dict create $cut 0]]]
        != [evaluate $function [dict merge $values [dict create $cut 1]]]} {
      return 0
    }
  }
  return 1
}

# ---- Each cut pin ----
set masters [dict create]
set checked 0
foreach pin $::shift_unsampled_d {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set enable [get_pins -quiet [get_full_name $cell]/SE]
  if {![llength $enable]} {
    fail "$name: $master has no SE pin"
    continue
  }
  set value [sta::pin_sim_logic_value $enable]
  if {$value ne "1"} {
    fail "$name: SE is '$value' in shift mode, not 1"
    continue
  }
  if {![dict exists $masters $master]} {
    dict set masters $master [independent [next_state $master] [get_property $pin lib_pin_name]]
  }
  if {![dict get $masters $master]} {
    fail "$name: the next state of $master depends on [get_property $pin lib_pin_name] with SE = 1"
    continue
  }
  incr checked
}

puts [format "cut pins %d, proved %d, masters %s" [llength $::shift_unsampled_d] $checked [join [dict keys $masters] {, }]]
foreach master [dict keys $masters] {
  puts [format "  %-22s next_state %s" $master [next_state $master]]
}
finish
