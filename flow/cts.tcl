# ============================================================================
# cts.tcl : clock tree, timing repair at both corners
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corner_stage [file join $::env(BUILD_DIR) 4_stitch.odb]
read_flow_constraints $::env(SDC_FUNC)
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5

# ---- Tree ----
# Built as the trial tree is: the root gate outputs and the hclk mux output
# are the nets that the tree builder balances, with SLVT buffers. Left to
# choose, the builder clustered 8 to 10 sinks a leaf buffer, which gave 1,044
# BUFx8 taking 7.1 mW. Clusters of 25 within 50 um need about a third of the
# buffers and keep the flop clock pins under 40 ps at the typical corner.
set root_nets {}
foreach pin [get_pins -filter "direction == output" -of_objects [get_cells -filter "ref_name =~ ICG*" u_g_*]] {
  lappend root_nets [get_full_name [get_nets -of_objects $pin]]
}
lappend root_nets [get_full_name [get_nets -of_objects [get_pins u_hclk_mux.u_mux/Y]]]

clock_tree_synthesis \
  -clk_nets $root_nets \
  -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 25 \
  -sink_clustering_max_diameter 50

detailed_placement
estimate_parasitics -placement

set ::clock_tree_built 1
read_flow_constraints $::env(SDC_FUNC)

# ---- Branch balance ----
# With the nets given, the tree builder balances each root gate's branch on
# its own, and puts a branch's macros on a shallower tree than its flops.
# The controller's ungated flops hang on the port net. Buffers ahead of each
# early root gate, macro clock pin and controller flop bring its mean
# arrival up to that of the latest branch's flops.
proc driver_of {pin} {
  set net [get_nets -of_objects $pin]
  foreach candidate [get_pins -of_objects $net -filter "direction == output"] {
    return $candidate
  }
  return ""
}

# The first cell upstream of a clock pin that is no buffer, or the port
proc branch_of {pin} {
  while {[set driver [driver_of $pin]] ne ""} {
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} {
      return [get_full_name $cell]
    }
    set pin [get_pins [get_full_name $cell]/A]
  }
  return port
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

proc is_macro_pin {pin} {
  string match fake* [get_property [get_cells -of_objects $pin] ref_name]
}

# Every flop and macro clock pin of a domain, each once
proc domain_sinks {clock} {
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
  dict values $sinks
}

# Sinks by branch and kind (flops or macros)
proc domain_groups {clock} {
  set groups [dict create]
  foreach pin [domain_sinks $clock] {
    dict lappend groups [list [branch_of $pin] [expr {[is_macro_pin $pin] ? "macros" : "flops"}]] $pin
  }
  return $groups
}

# RVT buffers are chained ahead of the entry pins until their mean arrival
# is within three quarters of a step of the target, or until the limit. The
# first buffer measures the step, and the rest go in together. Each buffer
# is named here, because insert_buffer crashes (signal 11) when it names one
# itself ahead of a single load.
set padded 0
proc pad_ahead {entry target {limit 32}} {
  set added 0
  set step  0.0
  while {$added < $limit} {
    set now [mean_arrival $entry]
    if {$now + 0.75 * max($step, 20.0) >= $target} {
      break
    }
    set count [expr {$step > 0 ? max(1, int(round(($target - $now) / $step))) : 1}]
    set count [expr {min($count, $limit - $added)}]
    set box [[sta::sta_to_db_pin [lindex $entry 0]] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      set name clkpad_[incr ::padded]
      insert_buffer -net [get_full_name [get_nets -of_objects [lindex $entry 0]]] -load_pins $entry \
        -buffer_cell BUFx2_ASAP7_75t_R -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_net
    }
    estimate_parasitics -placement
    set step [expr {max(5.0, ([mean_arrival $entry] - $now) / $count)}]
    incr added $count
  }
  return $added
}

# The entries of a macro group are the macro clock pins, or the input of
# the tree buffer that drives only macros of the group, whose light load
# gives finer steps than a buffer right at the macro pin. Each comes with
# the sinks behind it.
proc macro_entries {pins} {
  set names   [lmap pin $pins { get_full_name $pin }]
  set entries [dict create]
  foreach pin $pins {
    set entry  $pin
    set behind [list $pin]
    set driver [driver_of $pin]
    if {$driver ne "" && [string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
      set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
      set others 0
      foreach load $loads {
        if {[get_full_name $load] ni $names} {
          incr others
        }
      }
      if {!$others} {
        set entry  [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
        set behind $loads
      }
    }
    dict set entries [get_full_name $entry] [list $entry $behind]
  }
  dict values $entries
}

# ---- Macro clock drivers ----
# A macro clock pin takes 25 fF. In release 1.1 the padding below ended in
# a BUFx2 at each one, which gave 146 ps at SS against the flops' 60 ps.
# Each macro clock pin first gets a BUFx8 of its own beside it, so that the
# padding goes ahead of that buffer (macro_entries) and never drives a pin.
set macro_drivers 0
foreach pin [macro_clock_pins] {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set name clkmacro_[incr macro_drivers]
  insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $pin] \
    -buffer_cell BUFx8_ASAP7_75t_SL \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    -buffer_name $name -net_name ${name}_net
}
if {$macro_drivers < [llength [macro_instances]]} {
  error "only $macro_drivers macro clock drivers for [llength [macro_instances]] macros"
}
estimate_parasitics -placement

# The controller's flops get one buffer first, which takes their load off
# the port's driver and so moves every branch. The root gates then follow,
# by their flops, then the macros, and last the controller's flops.
set padding {}
foreach clock {dp_clk adp_clk} {
  set groups [domain_groups $clock]
  set port_flops {}
  dict for {group pins} $groups {
    if {[lindex $group 0] eq "port"} {
      set port_flops $pins
      pad_ahead $pins [expr {[mean_arrival $pins] + 100.0}] 1
    }
  }

  set target 0.0
  dict for {group pins} $groups {
    lassign $group root kind
    if {$root ne "port" && $kind eq "flops"} {
      set target [expr {max($target, [mean_arrival $pins])}]
    }
  }

  # The controller's chain of small buffers loses less delay to extracted
  # wires than the tree does (run R06: 14 against 30 ps from global route),
  # so it aims at the middle of the gated flops, not at the latest branch.
  set gated {}
  dict for {group pins} $groups {
    lassign $group root kind
    if {$root ne "port" && $kind eq "flops"} {
      lappend gated {*}$pins
    }
  }

  foreach {wanted_root wanted_kind} {gate flops gate macros port flops} {
    dict for {group pins} $groups {
      lassign $group root kind
      if {($root eq "port") != ($wanted_root eq "port") || $kind ne $wanted_kind} {
        continue
      }
      set aim [expr {$root eq "port" ? [mean_arrival $gated] : $target}]
      set lag [expr {$aim - [mean_arrival $pins]}]
      switch $wanted_root/$kind {
        port/flops  { set entries [list [list $pins $pins]] }
        gate/flops  { set entries [list [list [get_pins $root/CLK] $pins]] }
        gate/macros { set entries [macro_entries $pins] }
      }
      set added [expr {$root eq "port" ? 1 : 0}]
      foreach pair $entries {
        lassign $pair entry behind
        set offset [expr {[mean_arrival $entry] - [mean_arrival $behind]}]
        incr added [pad_ahead $entry [expr {$aim + $offset}]]
      }
      lappend padding [format "%-8s %-22s %-7s %7.1f ps %4d" $clock $root $kind $lag $added]
    }
  }

  # A flop whose leaf lies close to its root gate can still arrive far ahead
  # of its branch. The enable flop of g_dp_coef, pulled to the west edge by
  # the gate, came 35 ps ahead of every other dp_clk sink and set the skew.
  # Such a flop gets buffers of its own.
  set floor [expr {[mean_arrival $gated] - 30.0}]
  foreach pin $gated {
    set lag [expr {$floor + 20.0 - [mean_arrival [list $pin]]}]
    if {$lag > 20.0} {
      set added [pad_ahead [list $pin] [expr {$floor + 20.0}] 4]
      lappend padding [format "%-8s %-22s %-7s %7.1f ps %4d" $clock [get_full_name $pin] flop $lag $added]
    }
  }
}

detailed_placement
global_connect
estimate_parasitics -placement

# ---- Timing repair ----
# Port budgets follow the balanced tree, so the constraints are read again
# before repair. Hold is repaired with a small margin at every loaded corner,
# which in practice means the fast one.
read_flow_constraints $::env(SDC_FUNC)
report_corner_timing [file join $::env(BUILD_DIR) reports cts_timing_before.txt] func
repair_design
repair_timing -setup -hold -setup_margin 20 -hold_margin 10 -repair_tns 100 -max_utilization 62

# ---- Detailed placement ----
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# ---- Record ----
set report [open [file join $::env(BUILD_DIR) reports cts_padding.txt] w]
puts $report "padding (clock, branch, sinks, lag before, buffers)"
foreach line $padding {
  puts $report "  $line"
}
close $report
report_clock_tree [file join $::env(BUILD_DIR) reports cts_tree.txt] {dp_clk adp_clk hclk}
report_corner_timing [file join $::env(BUILD_DIR) reports cts_timing.txt] func
report_timing_summary [file join $::env(BUILD_DIR) reports cts_paths.txt]
set slvt_share [report_cell_summary [file join $::env(BUILD_DIR) reports cts_cells.txt]]
if {$slvt_share > 35.0} {
  error [format "SLVT cells are %.1f%% of all cells, over the limit of 35%%" $slvt_share]
}

save_stage [file join $::env(BUILD_DIR) 5_1_cts.odb]
