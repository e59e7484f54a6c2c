# ============================================================================
# scan_stitch.tcl : scan chains stitched by domain and location
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage [file join $::env(BUILD_DIR) 4_place.odb]
read_constraints $::env(SDC_FUNC)
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db    [ord::get_db]

proc plain {name} {
  string map {\\ {}} $name
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  string match {BUF*} [[$inst getMaster] getName]
}

# ---- Clock domains ----
# Each clock pin is traced back through buffers and root gates until it
# reaches a controller's output OR or the hclk test mux. The domain of every
# net on the way is cached.
set roots [dict create \
  u_dp_ctrl.u_clock_or  dp_clk \
  u_adp_ctrl.u_clock_or adp_clk \
  u_hclk_mux.u_mux      hclk]
dict for {root domain} $roots {
  if {[$block findInst $root] eq "NULL"} {
    error "clock root $root not found"
  }
}

set net_domain [dict create]
proc domain_of {net} {
  set path {}
  while {![dict exists $::net_domain [$net getName]]} {
    lappend path [$net getName]
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst   [$driver getInst]
    set name   [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[dict exists $::roots $name]} {
      dict set ::net_domain [$net getName] [dict get $::roots $name]
      break
    }
    switch -glob -- $master {
      BUF*    { set net [[$inst findITerm A] getNet] }
      ICG*    { set net [[$inst findITerm CLK] getNet] }
      default { error "clock net [$net getName] is driven by $name ($master)" }
    }
  }
  set domain [dict get $::net_domain [$net getName]]
  foreach name $path {
    dict set ::net_domain $name $domain
  }
  return $domain
}

# ---- Scan flops ----
# The controllers' pulse counters and scan_en synchronizers run on the
# ungated fast clocks, so they were never swapped and have no scan pins.
foreach controller {u_dp_ctrl u_adp_ctrl} {
  foreach inst [$block getInsts] {
    if {[string match $controller.* [plain [$inst getName]]] &&
        [string match SDF* [[$inst getMaster] getName]]} {
      error "scan flop [plain [$inst getName]] in $controller, whose flops stay out of the chains"
    }
  }
}

set flops [dict create dp_clk {} adp_clk {} hclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend flops [domain_of [[$inst findITerm CLK] getNet]] $inst
}

# ---- Scan enable ----
# scan.tcl joined every SE to shift_en, and placement buffered that net.
# Each SE must still reach it through buffers alone.
set shift_en [$block findNet shift_en]
if {$shift_en eq "NULL"} {
  error "net shift_en not found"
}
set enable_nets [dict create [$shift_en getName] 1]
set pending [list $shift_en]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && ![dict exists $enable_nets [$out getName]]} {
        dict set enable_nets [$out getName] 1
        lappend pending $out
      }
    }
  }
}
dict for {domain members} $flops {
  foreach inst $members {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || ![dict exists $enable_nets [$net getName]]} {
      error "SE of [plain [$inst getName]] is not driven by shift_en"
    }
  }
}

# ---- Chain order ----
# Each domain is ordered as a serpentine over bands of rows, alternating
# west to east and east to west. The band height balances the run along a
# band against the zigzag inside it, for flops spread evenly over the
# domain's bounding box.
set chain_limit 350
set core  [$block getCoreArea]
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops that end no chain: the first stage of every synchronizer. Only
# hdc_sync and hdc_reset_sync name a register stage1.
proc is_sync_input {inst} {
  regexp {\.stage1(\[[0-9]+\])?\$} [plain [$inst getName]]
}

set chains {}
set band_report {}
set sync_moves 0
dict for {domain members} $flops {
  set count [llength $members]
  if {$count == 0} {
    continue
  }
  set xs [lmap inst $members { lindex [centre $inst] 0 }]
  set ys [lmap inst $members { lindex [centre $inst] 1 }]
  set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) *
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set band_rows [expr {max(1, round(sqrt(2.0 * $area / $count) / $row_h))}]
  lappend band_report $domain $band_rows

  set keyed {}
  foreach inst $members {
    lassign [centre $inst] x y
    set band [expr {(($y - [$core yMin]) / $row_h) / $band_rows}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]

  # Chains of one domain are of equal length within one flop.
  set parts [expr {($count + $chain_limit - 1) / $chain_limit}]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last  [expr {($part + 1) * $count / $parts - 1}]
    set chain [lrange $ordered $first $last]

    # A synchronizer's first stage at the end of a chain is swapped with
    # the nearest flop before it that is not one. Left last, it would drive
    # scan_out, and a possibly metastable value would leave the block.
    set end [expr {[llength $chain] - 1}]
    if {[is_sync_input [lindex $chain $end]]} {
      for {set k [expr {$end - 1}]} {$k >= 0 && [is_sync_input [lindex $chain $k]]} {incr k -1} {}
      if {$k < 0} {
        error "a chain of $domain holds synchronizer first stages only"
      }
      set moved [lindex $chain $end]
      lset chain $end [lindex $chain $k]
      lset chain $k $moved
      incr sync_moves
      puts "[plain [$moved getName]] moved from the end of its chain"
    }
    lappend chains [list $domain $chain]
  }
}

# ---- Port assignment ----
# Chains take the scan ports from scan_in[0] up, in west-to-east order of
# their centres, so that the port wires stay short and do not cross.
set ports [llength [get_ports {scan_in[*]}]]
if {[llength $chains] > $ports} {
  error "[llength $chains] chains of at most $chain_limit flops need more than the $ports scan port pairs"
}
set placed {}
foreach item $chains {
  set xs [lmap inst [lindex $item 1] { lindex [centre $inst] 0 }]
  lappend placed [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] {*}$item]
}
set chains [lmap item [lsort -integer -index 0 $placed] { lrange $item 1 2 }]

# ---- Test mode ----
# scan_out is gated by the buffered test_mode, the net that the port buffer
# from placement drives.
set test_mode [[$block findBTerm test_mode] getNet]
set port_loads [$test_mode getITerms]
if {[llength $port_loads] == 1 && [is_buffer [[lindex $port_loads 0] getInst]]} {
  set test_mode [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}

# ---- Stitching ----
set gate_master   [$db findMaster AND2x2_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set report_lines  {}
set total_wire    0.0

for {set index 0} {$index < [llength $chains]} {incr index} {
  lassign [lindex $chains $index] domain chain

  # Serial path
  set wire 0
  set previous ""
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      error "SI of [plain [$inst getName]] is already connected"
    }
    if {$previous ne ""} {
      set qn [$previous findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_[plain [$previous getName]]]
        $qn connect $net
      }
      $si connect $net
      lassign [centre $previous] x0 y0
      lassign [centre $inst] x1 y1
      incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous $inst
  }

  # Scan input
  set first [lindex $chain 0]
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {[llength [$in_net getITerms]]} {
    error "scan_in\[$index\] already drives [llength [$in_net getITerms]] pins"
  }
  set buffer [odb::dbInst_create $block $buffer_master input_scan_in_$index]
  set buffered [odb::dbNet_create $block scan_in_${index}_buffered]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $buffered
  [$first findITerm SI] connect $buffered
  set pin [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
  $buffer setLocation [$pin xMin] [$core yMin]
  $buffer setPlacementStatus PLACED

  # Scan output
  # The tie cell that holds scan_out low is replaced by an AND2 of the last
  # QN and test_mode. The gate sits beside the last flop, so the long wire
  # to the port hangs on the gate and not on a functional output.
  set last [lindex $chain end]
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set tie [[driver_of $out_net] getInst]
  if {[is_buffer $tie]} {
    set out_net [[$tie findITerm A] getNet]
    set tie [[driver_of $out_net] getInst]
  }
  if {![string match TIELO* [[$tie getMaster] getName]]} {
    error "scan_out\[$index\] is driven by [plain [$tie getName]], not a tie cell"
  }
  odb::dbInst_destroy $tie
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$index]
  set qn [$last findITerm QN]
  if {[$qn getNet] eq "NULL"} {
    $qn connect [odb::dbNet_create $block scan_[plain [$last getName]]]
  }
  [$gate findITerm A] connect [$qn getNet]
  [$gate findITerm B] connect $test_mode
  [$gate findITerm Y] connect $out_net
  lassign [centre $last] x y
  $gate setLocation $x [expr {$y - $row_h / 2}]
  $gate setPlacementStatus PLACED

  set wire_um [expr {$wire / double($dbu)}]
  set total_wire [expr {$total_wire + $wire_um}]
  lappend report_lines [format "%-6d %-8s %7d %9.0f  %-58s %s" $index $domain [llength $chain] \
    $wire_um [plain [$first getName]] [plain [$last getName]]]
}

# ---- Legalization ----
# Only the port buffers and output gates are new. The functional mode holds
# test_mode and scan_in by case analysis, so repair_design would leave their
# long nets unbuffered. They are freed, as placement frees test_mode, before
# the nets that stitching made long are repaired for slew and capacitance.
global_connect
unset_case_analysis [get_ports {test_mode scan_in[*]}]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# ---- Chain list ----
set report [open [file join $::env(BUILD_DIR) reports scan_chains.txt] w]
puts $report "Chain i runs from scan_in\[i\] to scan_out\[i\]. Every flop inverts, so scan_out"
puts $report "shows scan_in, delayed by the length and inverted when the length is odd."
puts $report ""
puts $report [format "%-6s %-8s %7s %9s  %-58s %s" chain domain length wire_um first last]
foreach line $report_lines {
  puts $report $line
}
puts $report ""
puts $report [format "%-22s %d" chains [llength $chains]]
puts $report [format "%-22s %.0f um" chain_wire $total_wire]
foreach {domain rows} $band_report {
  puts $report [format "%-22s %d rows" "band_$domain" $rows]
}
puts $report [format "%-22s %d" sync_moves $sync_moves]
puts $report [format "%-22s %d to %d" unused_ports [llength $chains] [expr {$ports - 1}]]
puts $report "Unused scan_out ports stay tied low and unused scan_in ports stay unconnected."
close $report

# ---- Record ----
report_timing_summary [file join $::env(BUILD_DIR) reports stitch_timing.txt]
report_cell_summary [file join $::env(BUILD_DIR) reports stitch_cells.txt]

save_stage [file join $::env(BUILD_DIR) 4_stitch.odb]
