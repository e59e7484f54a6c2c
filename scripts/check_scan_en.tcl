# ============================================================================
# check_scan_en.tcl : scan_en settling before the at-speed launch edge
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

proc finish {} {
  if {[llength $::failures]} {
    puts "FAIL scan_en launch timing: [llength $::failures] failure(s)"
    exit 1
  }
  puts "PASS scan_en launch timing"
  exit 0
}

proc some {names} {
  set shown [lrange $names 0 2]
  if {[llength $names] > 3} {
    lappend shown "and [expr {[llength $names] - 3}] more"
  }
  join $shown ", "
}

proc ps {seconds} {
  sta::time_sta_ui $seconds
}

# ---- Wait of the controller ----
# The first synchronizer flop takes the fall at edge E1 and the second at E2,
# after which the synchronized scan_en is low. The controller then passes
# edges E2+16 (launch) and E2+17 (capture), so the launch edge comes 16
# periods after the synchronized fall and 17 after E1. E1 can be the edge
# whose hold window the fall just misses, because a flop that goes
# metastable there may still resolve to the new value. The wait from the
# fall at the pin is therefore 16 periods, plus one for the second flop,
# less the first flop's own margin. That margin is the amount by which its
# hold check fails for a fall launched on the ideal clock edge, which is its
# clock latency, hold time and hold uncertainty less the fall's least delay.
set cycles [expr {[info exists ::env(CHECK_SCAN_EN_CYCLES)] ? $::env(CHECK_SCAN_EN_CYCLES) : 16}]

# Fast clocks of the specification, in ps, with the controller and the
# test_occ pin of each
set domains [dict create \
  dp_clk  {period 941  controller u_dp_ctrl  occ test_occ_dp} \
  adp_clk {period 1176 controller u_adp_ctrl occ test_occ_adp}]

# ---- Design ----
# The capture constraints of one pattern set the pins as that pattern does,
# with scan_en left free. Only the slow corner is loaded.
load_stage $::env(CHECK_ODB)
read_spef -corner slow $::env(CHECK_SPEF)
set ::clock_tree_built 1
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/maribor_hdc_capture.sdc"}]
read_constraints $sdc
suppress_message STA 1010

set port [get_ports -quiet scan_en]
if {![llength $port]} {
  fail "no scan_en port"
  finish
}
unset_case_analysis $port

# Faults for the self-test: a port cut from its buffer tree, or a tree that
# reaches every sink but the synchronizers 25 ns late.
set fault [expr {[info exists ::env(CHECK_SCAN_EN_FAULT)] ? $::env(CHECK_SCAN_EN_FAULT) : ""}]
if {$fault ni {"" disconnect slow}} {
  fail "CHECK_SCAN_EN_FAULT is '$fault', not disconnect or slow"
  finish
}
if {$fault eq "disconnect"} {
  set net [[[ord::get_db_block] findBTerm scan_en] getNet]
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  puts "fault: scan_en disconnected from [llength [$net getITerms]] remaining loads"
}

foreach clock [dict keys $domains] {
  set period [get_property [get_clocks $clock] period]
  if {abs($period - [dict get $domains $clock period]) > 0.01} {
    fail "$clock has a period of $period ps in $sdc, not the specification's [dict get $domains $clock period] ps"
  }
}

# ---- Pulsing domain ----
# A pattern pulses the domain whose test_occ pin it holds high, and only
# that domain's launch is judged here. The other fast domain captures on
# scan_clk, so its sinks are listed with the scan_clk ones.
sta::worst_slack_cmd max
set pulsing {}
dict for {clock spec} $domains {
  if {[sta::pin_sim_logic_value [sta::find_pin [dict get $spec occ]]] eq "1"} {
    lappend pulsing $clock
  }
}
if {[llength $pulsing] != 1} {
  fail "$sdc holds [llength $pulsing] test_occ pins high, not one"
  finish
}
set domains [dict filter $domains key [lindex $pulsing 0]]
puts "pattern of $sdc: [lindex $pulsing 0] pulses"

# ---- Sinks ----
# Every endpoint that scan_en reaches: scan flop and root gate test
# enables, macro enables, the synchronizers and the scan gates.
proc instance_of {pin} {
  sta::find_instance [regsub {/[^/]*$} [get_full_name $pin] {}]
}

proc kind_of {pin} {
  set cell [get_property [instance_of $pin] ref_name]
  set name [get_property $pin lib_pin_name]
  if {[string match SDF* $cell] && $name eq "SE"} {
    return scan_se
  } elseif {[string match ICG* $cell] && $name eq "SE"} {
    return gate_se
  } elseif {[string match fake* $cell]} {
    return macro
  } elseif {[string match *.u_scan_en_sync.stage1* [get_full_name [instance_of $pin]]]} {
    return sync
  }
  return other
}

# A gate whose outputs the pattern holds constant ends the fanout at an
# input without a check. The scan gate enable of the controller that does
# not pulse is such a gate, and its inputs are no sinks.
proc has_check {pin} {
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "setup"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

proc held_gate_input {pin} {
  set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
  if {![llength $outputs] || [has_check $pin]} {
    return 0
  }
  foreach output $outputs {
    if {[sta::pin_sim_logic_value $output] ni {0 1}} {
      return 0
    }
  }
  return 1
}

set sinks [dict create]
set held {}
foreach pin [get_fanout -from $port -flat -endpoints_only] {
  if {[held_gate_input $pin]} {
    lappend held [get_full_name $pin]
  } else {
    dict set sinks [get_full_name $pin] [list $pin [kind_of $pin]]
  }
}
if {[llength $held]} {
  puts "held by the pattern, no sink: [some [lmap name $held { expr {"$name ([get_property [get_cells -of_objects [get_pins $name]] ref_name])"} }]]"
}

# Every scan flop's SE pin and every macro enable that shift_en gates must
# be among them.
set scan_pins {}
set macro_pins {}
set enables [dict create fakeregfile_128x64 {wen_in ren_in} fakeram7_64x28 {ce_in}]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match SDF* $master]} {
    lappend scan_pins [get_full_name $cell]/SE
  } elseif {[dict exists $enables $master]} {
    foreach name [dict get $enables $master] {
      lappend macro_pins [get_full_name $cell]/$name
    }
  }
}
if {![llength $scan_pins]} {
  fail "no scan flop in the database"
}
foreach group {scan_pins macro_pins} {
  set missed [lmap name [set $group] { expr {[dict exists $sinks $name] ? [continue] : $name} }]
  if {[llength $missed]} {
    fail "[llength $missed] of [llength [set $group]] [string map {_pins {}} $group] enables not reached from scan_en: [some $missed]"
  }
}
if {![dict size $sinks]} {
  fail "scan_en reaches no endpoint"
  finish
}

if {$fault eq "slow"} {
  set slowed 0
  dict for {name entry} $sinks {
    lassign $entry pin kind
    if {$kind eq "sync"} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} {
      set driver $port
    }
    sta::set_assigned_delay -net -from $driver -to $pin 25000
    incr slowed
  }
  puts "fault: net delay to $slowed scan_en sinks set to 25000 ps"
}

# ---- Timing ----
# scan_en changes at the ideal edge of each clock in turn, and every sink is
# timed against that clock's next edge at its own clock pin. Both edges are
# timed, the worse taken, which covers the fall. The launch
# edge comes later by the wait less one period. Paths that end on another
# clock are bounded by the crossing constraints and are left to that
# clock's own pass.
set judged [dict create]
set timed  [dict create]
set synchronizers [dict create]
set targets [lmap name [dict keys $sinks] { lindex [dict get $sinks $name] 0 }]
foreach clock [concat [dict keys $domains] scan_clk] {
  set_input_delay 0 -clock $clock $port
  foreach end [find_timing_paths -from $port -to $targets -path_delay max \
                 -group_path_count [llength $targets] -endpoint_path_count 1] {
    if {[$end is_path_delay] || [$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne $clock
        || ![string match *setup* [$end check_role]]} {
      continue
    }
    set name [get_full_name [$end pin]]
    dict set timed $name 1
    dict set judged $clock $name [list [kind_of [$end pin]] [ps [$end data_arrival_time]] [ps [$end slack]]]
  }

  # Hold of the first synchronizer flop against a fall on the same edge
  foreach end [find_timing_paths -from $port -to $targets -path_delay min \
                 -group_path_count [llength $targets] -endpoint_path_count 1] {
    if {[$end is_path_delay] || [$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne $clock
        || [kind_of [$end pin]] ne "sync"} {
      continue
    }
    dict set synchronizers $clock [get_full_name [$end pin]] [ps [$end slack]]
  }
  unset_input_delay -clock $clock $port
}

set untimed {}
dict for {name entry} $sinks {
  if {[lindex $entry 1] ne "sync" && ![dict exists $timed $name]} {
    lappend untimed $name
  }
}
if {[llength $untimed]} {
  fail "[llength $untimed] scan_en sinks without a setup check on any clock: [some $untimed]"
}

# ---- Judgement ----
puts ""
puts "scan_en fall to its sinks at the slow corner (ps)"
puts [format "%-8s %6s %7s %7s %6s %6s %8s %8s %8s %8s %8s  %s" \
        clock period scan_se gate_se macro other delay settle sync wait margin result]
dict for {clock spec} $domains {
  set period [dict get $spec period]
  if {![dict exists $synchronizers $clock] || [dict size [dict get $synchronizers $clock]] != 1} {
    fail "$clock: [expr {[dict exists $synchronizers $clock] ? [dict size [dict get $synchronizers $clock]] : 0}] scan_en synchronizers timed, not one"
    continue
  }
  if {![dict exists $judged $clock]} {
    fail "$clock: no scan_en sink timed"
    continue
  }
  lassign [dict get $synchronizers $clock] sync_pin sync_slack
  if {![string match "[dict get $spec controller].*" $sync_pin]} {
    fail "$clock: synchronizer $sync_pin lies outside [dict get $spec controller]"
    continue
  }
  set sync_margin [expr {-$sync_slack}]
  set wait [expr {($cycles + 1) * $period - $sync_margin}]

  # The time after the fall at the pin by which a sink must settle, counted
  # from the ideal edge: its delay, setup and uncertainty less its clock
  # latency. That is one period less its single-cycle slack.
  set counts [dict create scan_se 0 gate_se 0 macro 0 other 0]
  set delay  -1e9
  set settle -1e9
  set worst  ""
  dict for {name timing} [dict get $judged $clock] {
    lassign $timing kind arrival slack
    if {$kind eq "sync"} {
      continue
    }
    dict incr counts $kind
    set delay [expr {max($delay, $arrival)}]
    if {$period - $slack > $settle} {
      set settle [expr {$period - $slack}]
      set worst $name
    }
  }
  if {$worst eq ""} {
    fail "$clock: no scan_en sink timed besides the synchronizer"
    continue
  }
  set margin [expr {$wait - $settle}]
  set result [expr {$margin >= 0 ? "PASS" : "FAIL"}]
  puts [format "%-8s %6d %7d %7d %6d %6d %8.1f %8.1f %8.1f %8.1f %8.1f  %s" \
          $clock $period {*}[dict values $counts] $delay $settle $sync_margin $wait $margin $result]
  puts [format "%-8s worst sink %s" "" $worst]
  puts [format "%-8s wait (%d + 1) x %d less %.1f at %s" "" $cycles $period $sync_margin $sync_pin]
  if {$margin < 0} {
    fail "$clock: scan_en settles [format %.1f $settle] ps after its fall, [format %.1f [expr {-$margin}]] ps after the launch edge"
  }
}

# scan_clk sinks capture on a tester edge, which the controller does not
# time, so they are listed and not judged.
if {[dict exists $judged scan_clk]} {
  set counts [dict create scan_se 0 gate_se 0 macro 0 other 0]
  set delay -1e9
  dict for {name timing} [dict get $judged scan_clk] {
    dict incr counts [lindex $timing 0]
    set delay [expr {max($delay, [lindex $timing 1])}]
  }
  puts [format "%-8s %6s %7d %7d %6d %6d %8.1f  not judged, tester's edge" \
          scan_clk - {*}[dict values $counts] $delay]
}

finish
