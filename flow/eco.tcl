# ============================================================================
# eco.tcl : timing and design-rule ECO on the routed database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

# One session holds one mode. ECO_STEP repair edits the database in the mode
# ECO_MODE on the parasitics ECO_SPEF and adds the touched nets and moved
# cells to the round's lists; route reroutes those nets and extracts; check
# times one mode on the new extraction at the slow, typical and fast corners
# and says whether another round is needed (flow/eco.sh runs the rounds).
set step      $::env(ECO_STEP)
set eco_in    [file join $::env(BUILD_DIR) $::env(ECO_IN)]
set eco_out   [file join $::env(BUILD_DIR) $::env(ECO_OUT)]
set round     $::env(ECO_ROUND)
set net_list  [file join $::env(BUILD_DIR) eco_r${round}_nets.txt]
set cell_list [file join $::env(BUILD_DIR) eco_r${round}_cells.txt]
set reports   [file join $::env(BUILD_DIR) reports]

# ---- Margins ----
# The repair aims inside the limits, so that the reroute of the touched nets
# and the change from the flow's extraction to the final one stay within
# them. The check asks for another round below the final margins, which are
# the project's goals of 25 ps of setup at SS in func and both capture modes
# and 8 ps of hold at FF.
set slew_margin_pct   10
set setup_margin_ps   35
set hold_margin_ps    [dict create func 10 shift 10 capture 10 capture_adp 10]
set final_setup_ps    25
set final_hold_ps     8
set final_slew_pct    2
set clock_pin_slew_ps 60

# ---- Views ----
# The typical corner joins the flow's two for the check, since sign-off
# also judges slew and capacitance there.
proc load_eco_views {odb with_typical} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  if {$with_typical} {
    define_corners slow typical fast
    foreach path [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
      read_liberty -corner typical [mended_liberty $path]
    }
  } else {
    define_corners slow fast
  }
  foreach path $::env(LIB_FILES) {
    read_liberty -corner slow [mended_liberty $path]
  }
  foreach path [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner fast [mended_liberty $path]
  }
  read_db $odb
}

proc read_eco_spef {spef corners} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set ::parasitics "extraction [file tail $spef]"
}

load_eco_views $eco_in [expr {$step eq "check"}]
set_dont_use $dont_use_cells
set ::clock_tree_built 1
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ---- Snapshot ----
# Masters that differ only in Vt have the same outline and pins, so a swap
# between them keeps its place and its wires.
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {_ASAP7_75t}
}

# Connections and places before the edits, so that the nets whose pins
# changed or moved can be listed afterwards.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [footprint [[$inst getMaster] getName]] [[$iterm getMTerm] getName] \
                    [$inst getLocation] [$inst getOrient]]
  }
  lsort $pins
}

proc snapshot {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set signatures [$net getName] [net_signature $net]
  }
  return $signatures
}

proc touched_nets {before} {
  set touched {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
      lappend touched $name
    }
  }
  return $touched
}

# New and resized cells are legalized around the others, which stay put. A
# new cell that abuts a routed pin can leave that pin without an access
# point for the kept wires (DRT-1231 in run R09), so each new or resized
# cell keeps one site free on either side.
proc legalize_new_cells {} {
  set locked {}
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $::placed_before $name]
        && [footprint [dict get $::placed_before $name]] eq [footprint [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      lappend changed $inst
    }
  }
  foreach inst $changed {
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}

# Cells whose master, place or orientation changed, for the route step
proc record_changed_cells {} {
  set handle [open $::cell_list a]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $::cells_before $name] || [dict get $::cells_before $name] ne $now} {
      puts $handle $name
      incr count
    }
  }
  close $handle
  return $count
}

proc record_touched {before} {
  set names [touched_nets $before]
  set handle [open $::net_list a]
  foreach name $names {
    puts $handle $name
  }
  close $handle
  return [llength $names]
}

# Nets that the repairs split or make keep no extracted parasitics in the
# session (EST-0027), so the repairs' own figures are optimistic: in run
# R12 an adp_clk path through a wire buffer of repair_design read +30.1 ps
# in the session and -28.7 ps after the reroute. The check after each
# reroute catches such a path. Estimating every net from placement before
# reading the extraction, so that such nets would be estimated again,
# stopped the power recovery's swaps with EST-0104 (inconsistent parasitics
# state) on R12's routed database, and is not used.
if {$step eq "repair"} {
  set mode $::env(ECO_MODE)
  read_eco_spef [file join $::env(BUILD_DIR) $::env(ECO_SPEF)] {slow fast}
  set before [snapshot]
  set placed_before [dict create]
  set cells_before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed_before [$inst getName] [[$inst getMaster] getName]
    dict set cells_before [$inst getName] \
      [list [footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
  }
  read_flow_constraints constraints/maribor_hdc_$mode.sdc
  report_corner_timing [file join $reports eco_r${round}_${mode}_before.txt] $mode
}

# ---- Functional step ----
# The controllers' pulse counters and scan_en synchronizers hang on a chain
# of padding buffers from the port (flow/cts.tcl). With extracted wires the
# rest of the tree comes out faster than the placement estimate that sized
# the chain, so the chain is shortened until the group's mean arrival lies
# nearest the middle of the other sinks' spread.
proc driver_of {pin} {
  foreach candidate [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    return $candidate
  }
  return ""
}

proc padding_chain {pin} {
  set chain {}
  while {[set driver [driver_of $pin]] ne ""} {
    set cell [get_cells -of_objects $driver]
    if {![string match clkpad_* [get_full_name $cell]]} {
      break
    }
    lappend chain [get_full_name $cell]
    set pin [get_pins [get_full_name $cell]/A]
  }
  return $chain
}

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

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set trims {}
proc trim_controller_padding {clock} {
  set controller {}
  set others {}
  set chain {}
  foreach pin [domain_sinks $clock] {
    set arrival [clock_arrival $pin $clock]
    set pads [padding_chain $pin]
    if {[string match u_*_ctrl.* [get_full_name $pin]] && [llength $pads]} {
      lappend controller $arrival
      set chain $pads
    } else {
      lappend others $arrival
    }
  }
  if {![llength $controller]} {
    error "no padded controller flop on $clock"
  }
  set others [lsort -real $others]
  set middle [expr {([lindex $others 0] + [lindex $others end]) / 2.0}]
  set late   [expr {[mean $controller] - $middle}]

  # The chain runs from the flops back to the port. Its last buffer takes
  # the controller's load off the port net and stays.
  set count  [llength $chain]
  set remove 0
  if {$count > 1} {
    set delay [expr {([clock_arrival [get_pins [lindex $chain 0]/Y] $clock]
                      - [clock_arrival [get_pins [lindex $chain end]/Y] $clock]) / ($count - 1)}]
    set remove [expr {min($count - 1, max(0, int(round($late / $delay))))}]
  }
  if {$remove > 0} {
    remove_buffers {*}[lrange $chain 0 [expr {$remove - 1}]]
  }
  lappend ::trims [format "%-8s controller %6.1f ps, others %6.1f to %6.1f ps, chain %2d, removed %2d" \
                     $clock [mean $controller] [lindex $others 0] [lindex $others end] $count $remove]
}

# The scan_clk port buffer drives the two controllers' scan gates and the
# hclk test mux across the die, and the flow's BUFx2 leaves a slew of about
# 450 ps at their clock pins against the specification's 320 ps (run R07).
# repair_design leaves clock nets alone, so the buffer is sized here.
proc size_scan_clk_buffer {} {
  set sized {}
  foreach pin [get_pins -of_objects [get_nets scan_clk] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match BUF* [get_property $cell ref_name]]} {
      replace_cell $cell BUFx12_ASAP7_75t_SL
      lappend sized [get_full_name $cell]
    }
  }
  if {![llength $sized]} {
    error "no buffer on the scan_clk port"
  }
  return $sized
}

# A clock net whose route detours leaves its far sinks with a slow edge
# (160 ps at one flop of run R10's first ECO, against 20 to 40 ps at the
# other sinks of its buffer), which the tree builder never sees. A clock pin
# over the limit whose edge is more than 20 ps slower than its driver's is
# such a sink, and its net joins the touched list, so the route step routes
# it again.
proc slow_clock_nets {} {
  set nets [dict create]
  foreach clock {dp_clk adp_clk hclk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
      set slew [get_property $pin slew_max]
      if {$slew <= $::clock_pin_slew_ps} {
        continue
      }
      set net [get_nets -of_objects $pin]
      set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
      if {$driver ne "" && $slew - [get_property $driver slew_max] > 20.0} {
        dict set nets [get_full_name $net] 1
      }
    }
  }
  set handle [open $::net_list a]
  foreach name [dict keys $nets] {
    puts $handle $name
  }
  close $handle
  dict keys $nets
}

# A leaf net of the tree built with clusters of 25 within 50 um can end in
# a group of sinks far from its buffer. In run R12 a reroute left such a
# group at 79 ps at SS and 72.8 ps at TT against the 60 ps limit. The sinks
# over 55 ps at SS are grouped by place, each group within 15 um of its
# first sink, and each group gets a buffer of its own at its centre. In R12
# one buffer at the centre of 13 sinks spread over 40 um left them slow, and
# the next round put a second buffer behind the first, which set 86 ps of
# dp_clk skew. A split buffer whose sinks are slow is therefore taken out
# again, and all its sinks are grouped anew on the net that fed it, so that
# no sink ever sits behind two split buffers.
set split_slew_ps   55
set split_reach_um  15.0
set ::splits 0

proc pin_centre {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Groups of pins, each within reach of its seed, the seed being the pin
# farthest from the net's driver among those left
proc place_groups {pins origin reach} {
  set left {}
  foreach pin $pins {
    lappend left [list $pin {*}[pin_centre $pin]]
  }
  lassign $origin ox oy
  set groups {}
  while {[llength $left]} {
    set seed [lindex [lsort -real -decreasing -index 3 [lmap entry $left {
      lassign $entry pin x y
      list $pin $x $y [expr {abs($x - $ox) + abs($y - $oy)}]
    }]] 0]
    lassign $seed unused sx sy
    set group {}
    set rest {}
    foreach entry $left {
      lassign $entry pin x y
      if {abs($x - $sx) + abs($y - $sy) <= $reach} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    lappend groups $group
    set left $rest
  }
  return $groups
}

proc split_clock_leaves {round} {
  set slow [dict create]
  foreach clock {dp_clk adp_clk hclk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]
          && [get_property $pin slew_max] > $::split_slew_ps} {
        dict set slow [get_full_name $pin] $pin
      }
    }
  }
  set notes {}

  # Earlier split buffers with a slow sink go, and all their sinks return
  # to the net that fed them.
  set undone [dict create]
  foreach pin [dict values $slow] {
    set driver [driver_of $pin]
    if {$driver eq ""} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $driver]]
    if {[string match eco_r*_clock_split_* $cell] && ![dict exists $undone $cell]} {
      dict set undone $cell [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    }
  }
  dict for {cell sinks} $undone {
    foreach sink $sinks {
      dict set slow [get_full_name $sink] $sink
    }
  }
  if {[dict size $undone]} {
    # remove_buffers strips every buffer when a name matches nothing
    foreach cell [dict keys $undone] {
      if {[llength [get_cells -quiet $cell]] != 1} {
        error "split buffer $cell not found"
      }
    }
    remove_buffers {*}[dict keys $undone]
    lappend notes "split buffers taken out, their sinks grouped again: [join [dict keys $undone] {, }]"
  }

  set by_net [dict create]
  foreach pin [dict values $slow] {
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
  }
  dict for {net pins} $by_net {
    set driver [driver_of [lindex $pins 0]]
    set origin [pin_centre [expr {$driver eq "" ? [lindex $pins 0] : $driver}]]
    foreach group [place_groups $pins $origin $::split_reach_um] {
      set x 0.0
      set y 0.0
      foreach entry $group {
        set x [expr {$x + [lindex $entry 1]}]
        set y [expr {$y + [lindex $entry 2]}]
      }
      set count [llength $group]
      set master [expr {$count > 8 ? "BUFx6f_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_SL"}]
      set name eco_r${round}_clock_split_[incr ::splits]
      insert_buffer -net $net -load_pins [lmap entry $group { lindex $entry 0 }] -buffer_cell $master \
        -location [list [expr {$x / $count}] [expr {$y / $count}]] \
        -buffer_name $name -net_name ${name}_net
      lappend notes [format "clock net %s: %d sinks over %s ps at SS, within %.0f um, moved behind %s (%s)" \
                       $net $count $::split_slew_ps $::split_reach_um $name $master]
    }
  }
  return $notes
}

# ---- Macro clock pins ----
# A macro's clock pin (25 fF) is held to the flops' 60 ps at every corner,
# and SS is the slowest. Release 1.1 left BUFx2 pad buffers on them, at
# 146 ps at SS. A driver that serves one macro pin alone is sized up until
# the pin is inside the slew margin at SS, and a pin on a shared driver
# gets a buffer of its own.
set macro_clock_masters {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set macro_splits 0

proc size_macro_clock_drivers {} {
  set aim [expr {(1.0 - $::slew_margin_pct / 100.0) * $::clock_pin_slew_ps}]
  set notes {}
  foreach pin [macro_clock_pins] {
    set before [corner_slew $pin slow]
    if {$before <= $aim} {
      continue
    }
    set driver [driver_of $pin]
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {$driver eq ""} {
      error "macro clock pin [get_full_name $pin] has no driver"
    }
    if {[llength $loads] != 1} {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set name eco_macro_clock_[incr ::macro_splits]
      insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $pin] \
        -buffer_cell BUFx8_ASAP7_75t_SL \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
        -buffer_name $name -net_name ${name}_net
      lappend notes [format "macro clock pin %s: %.1f ps at SS on a shared driver, now behind %s (BUFx8), %.1f ps" \
                       [get_full_name $pin] $before $name [corner_slew $pin slow]]
      continue
    }
    set cell [get_cells -of_objects $driver]
    set from [get_property $cell ref_name]
    set stronger [lrange $::macro_clock_masters [expr {[lsearch $::macro_clock_masters $from] + 1}] end]
    foreach master $stronger {
      replace_cell $cell $master
      if {[corner_slew $pin slow] <= $aim} {
        break
      }
    }
    set net [get_full_name [get_nets -of_objects $driver]]
    set handle [open $::net_list a]
    puts $handle $net
    close $handle
    lappend notes [format "macro clock pin %s: %.1f ps at SS, driver %s from %s to %s, now %.1f ps" \
                     [get_full_name $pin] $before [get_full_name $cell] $from [get_property $cell ref_name] \
                     [corner_slew $pin slow]]
  }
  return $notes
}

# Slew of a pin at one corner, the slower of its two edges
proc corner_slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set scene [sta::find_scene $corner]
  expr {max([$vertex slew_scenes_string rise $scene max 0 3], [$vertex slew_scenes_string fall $scene max 0 3])}
}

# ---- Power recovery ----
# Repair leaves fast cells on paths that no longer need them. Each logic
# cell with setup slack is tried on a higher Vt, from the cell with the most
# slack down. A try stays only if every path through the cell keeps the
# setup margin, and every pin on its output net and every output of the
# cells there keeps the slew margin. A Vt swap keeps outline, pins and
# wires. In run R12 lower drives and registers were tried too: 616 resized
# cells took the rerouted nets from 253 (R11) to 1,325, and two rounds still
# left a signal at 325 ps at SS, so only Vt swaps of logic cells remain.
# repair_timing -recover_power is not used, because it takes no setup margin
# and keeps a move while the worst slack stays above half its value. The
# clock network, the clock gates, the macros and the test pin cones are left
# alone.
proc clock_network_cells {} {
  set cells [dict create]
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
      set inst [sta::sta_to_db_inst [$pin instance]]
      dict set cells [$inst getName] 1
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch] || [string match ICG* [$master getName]]} {
      dict set cells [$inst getName] 1
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        dict set cells [$inst getName] 1
      }
    }
  }
  return $cells
}

# Functional timing holds scan_en at 0, so the scan enable tree carries no
# slew there, and in run R12 a recovered buffer left a scan enable pin at
# 325 ps at SS in shift. The cells that scan_en and test_mode reach through
# logic are left alone too.
proc test_pin_cells {} {
  set cells [dict create]
  set pending {}
  foreach port {scan_en test_mode} {
    lappend pending [[[ord::get_db_block] findBTerm $port] getNet]
  }
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
      }
      dict set cells [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $cells
}

# Masters to try for one cell, most saving first. Vt order is R, L, SL.
# The scan flops keep their type and change Vt only.
proc recovery_masters {master} {
  if {![regexp {^([A-Z0-9]+?)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> family drive suffix flavour]} {
    return {}
  }
  set flavours [lrange {R L SL} 0 [expr {[lsearch {R L SL} $flavour] - 1}]]
  set drives [list $drive$suffix]
  set found {}
  foreach size $drives {
    foreach candidate [concat $flavours $flavour] {
      set name ${family}x${size}_ASAP7_75t_$candidate
      if {$name eq $master || [get_lib_cells -quiet */$name] eq ""} {
        continue
      }
      set barred 0
      foreach pattern $::dont_use_cells {
        if {[string match $pattern $name] && ![string match SDF* $family]} {
          set barred 1
        }
      }
      if {$barred} {
        continue
      }
      lappend found $name
    }
  }
  return $found
}

proc worst_setup_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Pins whose edge follows a cell's drive: its output net, and the outputs
# of the cells on that net
proc driven_pins {cell} {
  set pins {}
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $output]
    if {$net eq ""} {
      continue
    }
    foreach pin [get_pins -of_objects $net] {
      lappend pins $pin
      if {[get_property $pin direction] eq "input"} {
        lappend pins {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
      }
    }
  }
  return $pins
}

# A pin that was already inside the slew margin may not get slower.
proc slew_ok {cell limit} {
  foreach pin [driven_pins $cell] {
    set name [get_full_name $pin]
    set allowed [expr {[dict exists $::slew_before $name] ? max($limit, [dict get $::slew_before $name] + 0.5) : $limit}]
    if {[get_property $pin slew_max] > $allowed} {
      return 0
    }
  }
  return 1
}

# Swaps whose cell or output net lost its margin go back to their masters,
# all of a round at once, until a round finds none.
proc keep_margins {swaps limit} {
  while {[llength $swaps]} {
    set kept {}
    set missed {}
    foreach swap $swaps {
      lassign $swap cell master
      if {[worst_setup_slack $cell] >= $::setup_margin_ps && [slew_ok $cell $limit]} {
        lappend kept $swap
      } else {
        lappend missed $swap
      }
    }
    foreach swap $missed {
      replace_cell {*}$swap
    }
    set swaps $kept
    if {![llength $missed]} {
      break
    }
  }
  return $swaps
}

# ---- Setup repair by Vt ----
# From the second round on, OpenROAD's setup repair stops on a segmentation
# fault on every rerouted database that it was given (runs R13, R14 and
# R17: grt::GlobalRouter under rebuffering, pin swaps, sizing and Vt swaps,
# with and without the saved global routes and the power recovery), while
# replace_cell from Tcl runs through. A later round therefore repairs setup
# by Vt alone: the logic cells of each path under the setup margin are
# tried on a lower Vt, next flavour first, and a try stays if the path's
# endpoint gains, every path through the cell keeps the hold floor, and its
# driven pins keep the slew margin. A Vt swap keeps outline, pins and wires,
# so nothing is rerouted and the extraction stays true. Registers keep
# their Vt, since a faster clock-to-output cuts the hold of the next scan
# input in shift mode, which this session does not time. The clock network,
# the clock gates, the macros and the test pin cones are left alone.
set speed_hold_floor_ps 15.0

proc faster_masters {master} {
  if {![regexp {^([A-Z0-9]+?)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> family drive suffix flavour]} {
    return {}
  }
  set found {}
  foreach candidate [lrange {R L SL} [expr {[lsearch {R L SL} $flavour] + 1}] end] {
    set name ${family}x${drive}${suffix}_ASAP7_75t_$candidate
    if {[get_lib_cells -quiet */$name] eq ""} {
      continue
    }
    set barred 0
    foreach pattern $::dont_use_cells {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred} {
      lappend found $name
    }
  }
  return $found
}

proc worst_hold_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc pin_setup_slack {pin} {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e30
  }
  return $slack
}

proc speed_up_setup {} {
  set held [dict merge [clock_network_cells] [test_pin_cells]]
  set limit [expr {(1.0 - $::slew_margin_pct / 100.0) * [sta::time_sta_ui [rsz::default_max_slew]]}]
  if {![info exists ::slew_before]} {
    set ::slew_before [dict create]
  }
  set tried [dict create]
  set swapped [dict create]
  set start [worst_slack -max]
  for {set pass 1} {$pass <= 20} {incr pass} {
    set paths [find_timing_paths -path_delay max -slack_max $::setup_margin_ps \
                 -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      break
    }
    # The path objects do not outlive a swap, so their endpoints and cells
    # are read out first.
    set work {}
    foreach path $paths {
      set endpoint [get_full_name [get_property $path endpoint]]
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
          continue
        }
        set inst [sta::sta_to_db_inst $cell]
        set name [$inst getName]
        if {[dict exists $held $name] || [[$inst getMaster] isSequential] || [dict exists $tried $name]} {
          continue
        }
        lappend cells [get_full_name $cell]
      }
      lappend work [list $endpoint $cells]
    }
    set gained 0
    foreach item $work {
      lassign $item endpoint_name cell_names
      set endpoint [get_pins $endpoint_name]
      set cells {}
      foreach cell_name $cell_names {
        if {![dict exists $tried $cell_name]} {
          lappend cells [get_cells $cell_name]
        }
      }
      foreach cell $cells {
        set slack [pin_setup_slack $endpoint]
        if {$slack >= $::setup_margin_ps} {
          break
        }
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        set candidates [faster_masters $master]
        if {![llength $candidates]} {
          dict set tried $name 1
          continue
        }
        foreach pin [driven_pins $cell] {
          set pin_name [get_full_name $pin]
          if {![dict exists $::slew_before $pin_name]} {
            dict set ::slew_before $pin_name [get_property $pin slew_max]
          }
        }
        set hold_before [worst_hold_slack $cell]
        set hold_floor [expr {min($hold_before, $::speed_hold_floor_ps)}]
        replace_cell $cell [lindex $candidates 0]
        if {[pin_setup_slack $endpoint] > $slack + 0.1 && [worst_hold_slack $cell] >= $hold_floor
            && [slew_ok $cell $limit]} {
          if {![dict exists $swapped $name]} {
            dict set swapped $name $master
          }
          incr gained
          if {[llength $candidates] == 1} {
            dict set tried $name 1
          }
        } else {
          replace_cell $cell $master
          dict set tried $name 1
        }
      }
    }
    puts "setup by Vt: pass $pass, [llength $paths] paths under the margin, $gained swaps kept"
    if {!$gained} {
      break
    }
  }
  set end [worst_slack -max]
  format "func     setup by Vt: %d cells on a lower Vt, worst setup slack %.1f ps before and %.1f ps after" \
    [dict size $swapped] $start $end
}

# Recovery runs first in each functional session, while every net still
# has the round's extracted parasitics. In run R12 it ran after repair,
# whose buffers split nets that then kept the parasitics of the whole old
# net or none (EST-0027): an adp_clk path through a new wire buffer read
# +30.1 ps in the session and -28.7 ps after the reroute, and the recovery
# had taken its cells to the margin on the first figure.
# Every candidate takes its most saving master at once, and the misses are
# undone. Timing after a register's master change is slow to update, so
# registers are not tried one by one. The other cells that were undone are
# then tried one by one on their remaining masters, and a last round undoes
# any swap that a later one pushed under the margin. The setup repair that
# follows in the session mends the paths that were under the margin before.
# A repair_timing call at this point, as the session's first resizer
# command, stopped on a segmentation fault on run R12's routed database.
proc recover_power {} {
  set held [dict merge [clock_network_cells] [test_pin_cells]]
  set limit [expr {(1.0 - $::slew_margin_pct / 100.0) * [sta::time_sta_ui [rsz::default_max_slew]]}]
  set floor [expr {$::setup_margin_ps + 5.0}]
  set tries {}
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[dict exists $held [$inst getName]] || [[$inst getMaster] isSequential]
        || ![llength [set masters [recovery_masters $master]]]} {
      continue
    }
    set slack [worst_setup_slack $cell]
    if {$slack >= $floor && $slack < 1e29} {
      lappend tries [list $cell $master $masters]
    }
  }
  set ::slew_before [dict create]
  foreach try $tries {
    foreach pin [driven_pins [lindex $try 0]] {
      dict set ::slew_before [get_full_name $pin] [get_property $pin slew_max]
    }
  }

  puts "power recovery: [llength $tries] cells to try"
  set swaps {}
  foreach try $tries {
    lassign $try cell master masters
    replace_cell $cell [lindex $masters 0]
    lappend swaps [list $cell $master]
  }
  set kept [dict create]
  foreach swap [keep_margins $swaps $limit] {
    dict set kept [get_full_name [lindex $swap 0]] 1
  }

  puts "power recovery: [dict size $kept] kept at once"
  set single 0
  foreach try $tries {
    lassign $try cell master masters
    if {[dict exists $kept [get_full_name $cell]] || [[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
      continue
    }
    foreach candidate [lrange $masters 1 end] {
      replace_cell $cell $candidate
      if {[worst_setup_slack $cell] >= $::setup_margin_ps && [slew_ok $cell $limit]} {
        dict set kept [get_full_name $cell] 1
        incr single
        break
      }
      replace_cell $cell $master
    }
  }

  set swaps {}
  foreach try $tries {
    lassign $try cell master
    if {[get_property $cell ref_name] ne $master} {
      lappend swaps [list $cell $master]
    }
  }
  keep_margins $swaps $limit

  set registers 0
  set flavour 0
  set smaller 0
  foreach try $tries {
    lassign $try cell master
    set now [get_property $cell ref_name]
    if {$now eq $master} {
      continue
    }
    if {[[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
      incr registers
    } elseif {[footprint $now] eq [footprint $master]} {
      incr flavour
    } else {
      incr smaller
    }
  }
  format "func     power recovery: %d cells tried, %d registers and %d other cells on a higher Vt only, %d cells on a lower drive, %d on a second choice" \
    [llength $tries] $registers $flavour $smaller $single
}

# ---- Repair step ----
# The first functional round also trims the controllers' padding and sizes
# the scan_clk port buffer. Slew and capacitance are repaired in func only,
# because every mode has the same nets and limits. From the second round
# on, a session repairs only the kinds of miss that the round before left
# in its mode, and setup by Vt alone (speed_up_setup), while hold repair
# stays with repair_timing, which ran through in every later round.
if {$step eq "repair"} {
  set kinds {setup hold slew}
  if {$round > 1} {
    set handle [open [file join $::env(BUILD_DIR) eco_r[expr {$round - 1}]_misses_${mode}.txt]]
    set kinds {}
    foreach miss [split [read $handle] \n] {
      switch -glob -- [lindex $miss 0] {
        ""      { }
        setup   { lappend kinds setup }
        hold    { lappend kinds hold }
        default { lappend kinds slew }
      }
    }
    close $handle
  }
  set notes [list [format "%-8s repairs: %s" $mode [join [lsort -unique $kinds] {, }]]]
  if {$mode eq "func" && "setup" in $kinds} {
    lappend notes [recover_power]
  }
  if {$mode eq "func" && $round == 1} {
    report_clock_tree [file join $reports eco_tree_before.txt] {dp_clk adp_clk hclk}
    lappend notes "scan_clk port buffer sized to BUFx12_ASAP7_75t_SL: [size_scan_clk_buffer]"
    foreach clock {dp_clk adp_clk} {
      trim_controller_padding $clock
    }
    set notes [concat $notes $::trims]
    report_clock_tree [file join $reports eco_tree_trimmed.txt] {dp_clk adp_clk hclk}
  }
  if {$mode eq "func" && "slew" in $kinds} {
    foreach name [slow_clock_nets] {
      lappend notes "clock net $name rerouted for its sink slew"
    }
    set notes [concat $notes [split_clock_leaves $round]]
    set notes [concat $notes [size_macro_clock_drivers]]
    repair_design -slew_margin $slew_margin_pct -cap_margin $slew_margin_pct
  }
  if {$mode eq "func" && "setup" in $kinds && $round == 1} {
    repair_timing -setup -setup_margin $setup_margin_ps -max_utilization 62
  } elseif {$mode eq "func" && "setup" in $kinds} {
    lappend notes [speed_up_setup]
  }
  # Hold cells go only where functional setup keeps 30 ps, since in R14's
  # first round the worst dp_clk setup path held 8.4 ps of hold at FF.
  if {"hold" in $kinds} {
    repair_timing -hold -hold_margin [dict get $hold_margin_ps $mode] -setup_margin 30 -max_utilization 62
  }
  legalize_new_cells
  report_corner_timing [file join $reports eco_r${round}_${mode}_after.txt] $mode
  if {$mode ne "func"} {
    set handle [open [file join $::env(BUILD_DIR) eco_r${round}_${mode}_added.txt] w]
    foreach inst [[ord::get_db_block] getInsts] {
      if {![dict exists $placed_before [$inst getName]]} {
        puts $handle [$inst getName]
      }
    }
    close $handle
  }
  set report [open [file join $reports eco_r${round}.txt] a]
  foreach note $notes {
    puts $report $note
  }
  puts $report [format "%-8s nets touched %5d, cells added, resized or moved %5d" \
                  $mode [record_touched $before] [record_changed_cells]]
  close $report
  save_stage $eco_out
}

# ---- Route step ----
# Only the touched nets and the nets on pins beside a changed cell lose
# their wires, and the detailed router keeps every other wire. ECO_EXTRA
# names nets whose wires must also go, after a pin lost its access point.
proc row_neighbours {names} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    dict lappend rows [lindex [$inst getLocation] 1] $inst
  }
  set found [dict create]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set left  [expr {[$box xMin] - 200}]
    set right [expr {[$box xMax] + 200}]
    set row   [lindex [$inst getLocation] 1]
    if {![dict exists $rows $row]} {
      continue
    }
    foreach other [dict get $rows $row] {
      set other_box [$other getBBox]
      if {[$other_box xMax] >= $left && [$other_box xMin] <= $right} {
        dict set found [$other getName] $other
      }
    }
  }
  dict values $found
}

proc read_list {path} {
  if {![file exists $path]} {
    return {}
  }
  set handle [open $path]
  set names [lsort -unique [split [string trim [read $handle]] \n]]
  close $handle
  lsearch -all -inline -not -exact $names ""
}

if {$step eq "route"} {
  set block [ord::get_db_block]
  set touched [read_list $net_list]
  set changed [read_list $cell_list]
  set extra   [expr {[info exists ::env(ECO_EXTRA)] ? [read_list $::env(ECO_EXTRA)] : {}}]

  set rerouted [dict create]
  foreach name [concat $touched $extra] {
    dict set rerouted $name 1
  }
  foreach inst [row_neighbours $changed] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set rerouted [$net getName] 1
      }
    }
  }
  set destroyed 0
  foreach name [dict keys $rerouted] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "wires removed from $destroyed nets: [llength $touched] touched, [llength $extra] named after a pin access\
        failure, the rest beside [llength $changed] changed cells"

  set_global_routing_layer_adjustment M2 0.35
  set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.25
  global_route -allow_congestion -verbose

  # ROUTE_END_ITER as in route.tcl
  set end_iter {}
  if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
    set end_iter [list -droute_end_iter $::env(ROUTE_END_ITER)]
  }
  tee -variable route_log [concat [list detailed_route \
    -output_drc [file join $reports eco_r${round}_drc.rpt] \
    -drc_report_iter_step 5 \
    -verbose 1] $end_iter]
  set violations [regexp -all -inline {Number of violations = ([0-9]+)} $route_log]
  if {![llength $violations]} {
    error "the router reported no violation count"
  }
  set drc_count [lindex $violations end]

  # Extraction drops the router's patches, so the database is written first.
  save_stage $eco_out
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef [file join $::env(BUILD_DIR) [file rootname $::env(ECO_OUT)].spef]

  set report [open [file join $reports eco_r${round}_route.txt] w]
  puts $report [format "%-22s %d" touched_nets [llength $touched]]
  puts $report [format "%-22s %d" changed_cells [llength $changed]]
  puts $report [format "%-22s %d" extra_nets [llength $extra]]
  puts $report [format "%-22s %d" rerouted_nets $destroyed]
  puts $report [format "%-22s %d" drc_violations $drc_count]
  puts $report [format "%-22s %s" unrouted_nets [expr {[design_is_routed] ? 0 : "some"}]]
  close $report
}

# ---- Check step ----
# One mode on the round's extraction, at the slow, typical and fast corners:
# setup and hold by clock, and the worst slew and capacitance against their
# limits. A miss of the final margins asks for another round.
# Worst pins of one limit at one corner, as value, limit and pin
proc limit_worst {kind corner} {
  set flag [dict get {slew -max_slew capacitance -max_capacitance} $kind]
  tee -quiet -variable text [list report_check_types $flag -corner $corner -max_count 20]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit value slack]} {
      lappend found [list $value $limit $pin]
    }
  }
  if {![llength $found]} {
    error "no $kind check read at the $corner corner"
  }
  lindex [lsort -real -decreasing -index 0 [lmap entry $found {
    linsert $entry 0 [expr {[lindex $entry 0] / [lindex $entry 1]}]
  }]] 0
}

if {$step eq "check"} {
  set mode $::env(ECO_MODE)
  read_eco_spef [file join $::env(BUILD_DIR) $::env(ECO_SPEF)] {slow typical fast}
  read_constraints constraints/maribor_hdc_$mode.sdc
  set table [file join $reports eco_r${round}_check_${mode}.txt]
  set report [open $table w]
  puts $report "mode $mode, round $round, parasitics from $::parasitics (ps)"
  puts $report [format "%-8s %-9s %10s %10s" corner clock setup_wns hold_wns]
  set misses {}
  foreach corner {slow typical fast} {
    foreach clock [all_clocks] {
      set name [get_full_name $clock]
      lassign [corner_slack $name $corner max] setup
      lassign [corner_slack $name $corner min] hold
      puts $report [format "%-8s %-9s %10s %10s" $corner $name $setup $hold]
      if {$setup ne "-" && $setup < $final_setup_ps} {
        lappend misses "setup $name $corner $setup"
      }
      if {$hold ne "-" && $hold < $final_hold_ps} {
        lappend misses "hold $name $corner $hold"
      }
    }
  }
  puts $report ""
  puts $report [format "%-8s %-12s %9s %9s  %s" corner limit worst limit pin]
  foreach corner {slow typical fast} {
    foreach kind {slew capacitance} {
      lassign [limit_worst $kind $corner] ratio value limit pin
      puts $report [format "%-8s %-12s %9.1f %9.1f  %s" $corner $kind $value $limit $pin]
      if {$ratio > 1.0 - $final_slew_pct / 100.0} {
        lappend misses "$kind $corner $value of $limit at $pin"
      }
    }
  }
  # The flops' clock pins are held to the limit at the typical corner, as
  # sign-off holds them, and the macros' clock pins at every corner. Both
  # are reported at every corner.
  foreach corner {slow typical fast} {
    set worst [dict create flop {0.0 ""} macro {0.0 ""}]
    set pins [dict create]
    foreach pin [all_registers -clock_pins] {
      if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        dict set pins [get_full_name $pin] [list $pin flop]
      }
    }
    foreach pin [macro_clock_pins] {
      dict set pins [get_full_name $pin] [list $pin macro]
    }
    foreach entry [dict values $pins] {
      lassign $entry pin kind
      set slew [corner_slew $pin $corner]
      if {$slew > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slew [get_full_name $pin]]
      }
    }
    foreach kind {flop macro} {
      lassign [dict get $worst $kind] slew pin
      set held [expr {$kind eq "macro" || $corner eq "typical"}]
      puts $report [format "%-8s %-12s %9.1f %9s  %s" $corner ${kind}_clock $slew \
                      [expr {$held ? [format %.1f $clock_pin_slew_ps] : "-"}] $pin]
      if {$held && $slew > (1.0 - $final_slew_pct / 100.0) * $clock_pin_slew_ps} {
        lappend misses "${kind}_clock_slew $corner $slew of $clock_pin_slew_ps at $pin"
      }
    }
  }
  puts $report ""
  puts $report "misses of the final margins: [llength $misses]"
  foreach miss $misses {
    puts $report "  $miss"
  }
  close $report
  set handle [open [file join $::env(BUILD_DIR) eco_r${round}_misses_${mode}.txt] w]
  puts -nonewline $handle [join $misses \n]
  close $handle
}

# ---- Pin access step ----
# The nets of the instance whose pin had no access point, and of the cells
# beside it, join the route step's list.
if {$step eq "pin_nets"} {
  set block [ord::get_db_block]
  set inst_name [file dirname $::env(ECO_PIN)]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set handle [open $::env(ECO_EXTRA) a]
  foreach neighbour [row_neighbours [list [$inst getName]]] {
    foreach iterm [$neighbour getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        puts $handle [$net getName]
      }
    }
  }
  close $handle
}

# ---- Guard step ----
# A shift or capture session sees only its own mode, where every path has
# nanoseconds of setup. Each cell that it added is timed here in func at
# SS, on the session's parasitics (guard_test_cells in flow/corners.tcl).
if {$step eq "guard"} {
  set tested $::env(ECO_TEST_MODE)
  read_eco_spef [file join $::env(BUILD_DIR) $::env(ECO_SPEF)] {slow fast}
  set before [snapshot]
  set cells_before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells_before [$inst getName] \
      [list [footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
  }
  read_flow_constraints constraints/maribor_hdc_func.sdc
  set added_list [file join $::env(BUILD_DIR) eco_r${round}_${tested}_added.txt]
  if {![file exists $added_list]} {
    error "guard: $added_list not found"
  }
  set added [read_list $added_list]
  set removed [guard_test_cells $added $tested $setup_margin_ps \
                 [file join $reports eco_r${round}_${tested}_guard.txt] "round $round, $::parasitics"]
  set report [open [file join $reports eco_r${round}.txt] a]
  puts $report [format "%-8s guard: %d cells added, %d removed%s" $tested [llength $added] [llength $removed] \
                  [expr {[llength $removed] ? " ([join $removed {, }])" : ""}]]
  puts $report [format "%-8s nets touched %5d, cells added, resized or moved %5d" \
                  guard [record_touched $before] [record_changed_cells]]
  close $report
  save_stage $eco_out
}
