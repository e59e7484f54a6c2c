# ============================================================================
# floorplan.tcl : die, macros, pins, taps and power grid
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_timing_views
read_physical_views
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  expr {$value / double($::dbu)}
}

proc area_um2 {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# ---- Area by unit ----
# Flops outside the clock controllers become SDFH scan flops in the next
# stage, so the core is sized with their scan twins.
proc scanned {inst} {
  set name [string map {\\ {}} [$inst getName]]
  expr {[string match DFFHQN* [[$inst getMaster] getName]]
        && ![string match u_dp_ctrl.* $name] && ![string match u_adp_ctrl.* $name]}
}

proc sized_area {inst} {
  set master [$inst getMaster]
  if {[scanned $inst]} {
    regsub {^DFFHQN(x[0-9])} [$master getName] {SDFH\1} twin
    set master [[ord::get_db] findMaster $twin]
  }
  area_um2 $master
}

# Combinational cells carry no unit name after flat synthesis. Each is given
# to the unit of the first register that it feeds, found backwards from the
# register inputs.
set unit [dict create]
set queue {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
    dict set unit [$inst getName] [unit_of [$inst getName]]
    lappend queue $inst
  }
}
for {set next 0} {$next < [llength $queue]} {incr next} {
  set inst  [lindex $queue $next]
  set owner [dict get $unit [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    foreach source [$net getITerms] {
      if {![$source isOutputSignal]} {
        continue
      }
      set driver [$source getInst]
      if {![dict exists $unit [$driver getName]]} {
        dict set unit [$driver getName] $owner
        lappend queue $driver
      }
    }
  }
}

set unit_area [dict create]
set cell_area  0.0
set macro_area 0.0

proc add_area {key area} {
  if {![dict exists $::unit_area $key]} {
    dict set ::unit_area $key 0.0
  }
  dict set ::unit_area $key [expr {[dict get $::unit_area $key] + $area}]
}

foreach inst [$block getInsts] {
  set owner [expr {[dict exists $unit [$inst getName]] ? [dict get $unit [$inst getName]] : "top"}]
  if {[[$inst getMaster] isBlock]} {
    set area [area_um2 [$inst getMaster]]
    set macro_area [expr {$macro_area + $area}]
    add_area macros.$owner $area
    continue
  }
  set area [sized_area $inst]
  set cell_area [expr {$cell_area + $area}]
  add_area $owner $area
}

proc units_area {names} {
  set total 0.0
  foreach name $names {
    if {[dict exists $::unit_area $name]} {
      set total [expr {$total + [dict get $::unit_area $name]}]
    }
  }
  return $total
}

# ---- Die and core ----
# Each block's outline is fixed at its RTL freeze. Each row holds a tap cell
# every 25 um and two end caps.
source [file join [file dirname [info script]] outline.tcl]
set site_width  0.054
set row_height  0.270
set margin_x    [expr {20 * $site_width}]
set margin_y    [expr {4 * $row_height}]
set tap_master  [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area    [area_um2 $tap_master]

set core_rows [expr {int(round(($die_h - 2 * $margin_y) / $row_height))}]
set core_h    [expr {$core_rows * $row_height}]
set core_w    [expr {$die_w - 2 * $margin_x}]
set taps      [expr {$core_rows * (int($core_w / 25.0) + 3)}]
set objects   [expr {$cell_area + $macro_area + $taps * $tap_area}]

set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$margin_x + $core_w}]
set core_ury [expr {$margin_y + $core_h}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $::env(MAKE_TRACKS)

# ---- Bands ----
# The data path takes the southern band in proportion to its share of the
# placed area. The northern band holds the observation unit, the capture row,
# the RLS engine and the control port, west to east.
set datapath_area [units_area {u_basis u_filter}]
set observe_area  [units_area {u_observe u_capture}]
set engine_area   [expr {[units_area {u_rls u_ahb u_regs u_link_adp u_link_dp}]
                         + [units_area {macros.u_rls}]}]
set south_h [expr {$core_h * $datapath_area / ($cell_area + $macro_area)}]
set band_y  [expr {$core_lly + $south_h}]

# ---- Capture row ----
# Four fakeregfile_128x64 stand upright against the north edge as two
# back-to-back pairs (R0, MY) with an 8 um channel between the pairs. The
# outer pins face the observation unit and the RLS engine, and the inner pins
# share the channel.
proc macros_of {master_name} {
  set found {}
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [string map {\\ {}} [$inst getName]] $inst]
    }
  }
  lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

set channel      8.0
set capture_rams [macros_of fakeregfile_128x64]
set cov_rams     [macros_of fakeram7_64x28]
if {[llength $capture_rams] != 4 || [llength $cov_rams] != 6} {
  error "expected 4 fakeregfile_128x64 and 6 fakeram7_64x28, found [llength $capture_rams] and [llength $cov_rams]"
}
set capture_w    [um [[[lindex $capture_rams 0] getMaster] getWidth]]
set capture_h    [um [[[lindex $capture_rams 0] getMaster] getHeight]]
set row_w        [expr {4 * $capture_w + $channel}]

set cov_w    [um [[[lindex $cov_rams 0] getMaster] getWidth]]
set cov_h    [um [[[lindex $cov_rams 0] getMaster] getHeight]]

set free_w [expr {$core_w - $row_w - $cov_w - 2 * $channel}]
set row_x  [expr {$core_llx + $channel + $free_w * $observe_area / ($observe_area + $engine_area)}]

# Macro origins sit on the 48 nm M4 track pitch, which puts every M4 pin on
# a track. The row is rounded down to it from the north edge.
proc on_track {y} {
  expr {floor($y / 0.048 + 1e-9) * 0.048}
}
set row_y [on_track [expr {$core_ury - $capture_h}]]

set offsets [list 0 $capture_w [expr {2 * $capture_w + $channel}] [expr {3 * $capture_w + $channel}]]
foreach inst $capture_rams offset $offsets orient {R0 MY R0 MY} {
  place_macro -macro_name [$inst getName] -orientation $orient \
    -location [list [expr {$row_x + $offset}] $row_y]
}

# ---- Covariance stacks ----
# Six fakeram7_64x28 stand in one column against the east edge, bank A over
# bank B, pins facing west to the MAC lanes. The column sits on the band
# boundary and leaves at least one channel above it for the control port,
# which lies under its pins in the north-east corner.
# Each macro's rd_out[0] pin lies 48 nm above its lower edge, so abutting
# macros leave no legal M4 spacing to it (run R06). The stack keeps a 0.576 um
# gap between neighbours, blocked to cells.
set cov_gap 0.576
set stack_h [expr {[llength $cov_rams] * ($cov_h + $cov_gap) - $cov_gap}]
set cov_x   [expr {$core_urx - $cov_w}]
set cov_y   [expr {min($band_y, $core_ury - $channel - $stack_h)}]
set level   [llength $cov_rams]
foreach inst $cov_rams {
  incr level -1
  place_macro -macro_name [$inst getName] -orientation R0 \
    -location [list $cov_x [on_track [expr {$cov_y + $level * ($cov_h + $cov_gap)}]]]
}

for {set level 1} {$level < [llength $cov_rams]} {incr level} {
  set gap_y [on_track [expr {$cov_y + $level * ($cov_h + $cov_gap) - $cov_gap}]]
  odb::dbBlockage_create $block \
                  [expr {round($cov_x * $dbu)}] [expr {round($gap_y * $dbu)}] \
                  [expr {round($core_urx * $dbu)}] [expr {round(($gap_y + $cov_gap) * $dbu)}]
}

foreach inst [macro_instances] {
  $inst setPlacementStatus LOCKED
}

# ---- Pins ----
# Pins sit on every fourth track of M4 (west, east) or M5 (north, south).
proc place_edge_pins {names edge first pitch} {
  foreach name $names {
    if {$edge in {west east}} {
      set x [expr {$edge eq "west" ? 0.0 : $::die_w}]
      set y [expr {0.012 + round(($first - 0.012) / 0.048) * 0.048}]
      place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.240 0.024} -force_to_die_boundary
    } else {
      set x [expr {round($first / 0.048) * 0.048}]
      set y [expr {$edge eq "south" ? 0.0 : $::die_h}]
      place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.240} -force_to_die_boundary
    }
    set first [expr {$first + $pitch}]
  }
}

proc bus {name width} {
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set pin_pitch 0.192

# A block without fixed anchors centres its west and east pins on its own
# data path band, and adp_clk between the capture row and the covariance
# column.
if {![info exists pin_band_h]} {
  set pin_band_h $south_h
  set engine_x   [expr {($row_x + $row_w + $cov_x) / 2}]
}

# West: ADC samples and dp_clk, centred on the data path band
set west [concat [bus adc_sample1 12] adc_valid dp_clk dp_rst_n [bus adc_sample0 12]]
set west_y [expr {$core_lly + $pin_band_h / 2 - ([llength $west] - 1) * $pin_pitch / 2}]
place_edge_pins $west west $west_y $pin_pitch

# East: corrected samples, centred on the data path band
set east [concat [bus cor_sample1 13] cor_valid [bus cor_sample0 13]]
set east_y [expr {$core_lly + $pin_band_h / 2 - ([llength $east] - 1) * $pin_pitch / 2}]
place_edge_pins $east east $east_y $pin_pitch

# North: adp_clk over the RLS engine, AHB-Lite over the north-east corner
set north_adp [list adp_clk adp_rst_n]
place_edge_pins $north_adp north $engine_x $pin_pitch

set north_ahb [concat hclk hresetn hsel [bus haddr 8] [bus htrans 2] hwrite [bus hsize 3] hready \
                 hreadyout hresp [bus hwdata 32] [bus hrdata 32]]
set ahb_x [expr {$core_urx - $channel - [llength $north_ahb] * $pin_pitch}]
place_edge_pins $north_ahb north $ahb_x $pin_pitch

# South: one scan_in and scan_out pair for every chain, spread evenly, with
# scan_clk and the test pins in the middle
set chains [llength [get_ports {scan_in[*]}]]
set south {}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain == $chains / 2} {
    lappend south scan_clk scan_en test_mode test_occ_dp test_occ_adp
  }
  lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set south_pitch [expr {($core_w - 2 * $channel) / ([llength $south] - 1)}]
place_edge_pins $south south [expr {$core_llx + $channel}] $south_pitch

# ---- Taps ----
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x 2 -halo_width_y 2

# ---- Power grid ----
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 under every row, straps on M5 to M9. The M9 straps are
# the block's supply pins, through which the SoC feeds it. M5 keeps its
# narrow straps, so the rail via stacks block no more M3 and M4 tracks than
# before. M6 to M9 carry almost no signals and are filled with straps.
# M8 and M9 are at the kit's 2 um width limit, and the M9 pitch of 7.2 um
# divides the 43.2 um bump pitch, so that every bump lands on a strap.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 0.124 -pitch 1.08  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.416 -spacing 0.124 -pitch 1.08  -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.000 -pitch 6.00  -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 1.600 -pitch 7.20  -offset 2.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default via arrays break the V6 and V8 spacing rules of the kit's
# deck, so these two connections get wider cut pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The macros' supply pins are M4 bars under 0.1 um wide, too resistive to
# carry a macro's current far. M5 straps every 1.08 um take it from the bars
# over the whole macro, and M6 straps over the macro pass it to the core's M7.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram7_64x28 fakeregfile_128x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.408 -spacing 0.132 -pitch 1.08  -offset 0.300
add_pdn_stripe -grid macros -layer M6 -width 0.544 -spacing 0.224 -pitch 1.536 -offset 0.500
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078

pdngen

# Where CAPTURE_ROW_OBSTRUCT names layers, signals are kept off them over
# the capture macros. The supply straps cover about three-quarters of M6 and
# M7 there, and crossing nets left in the gaps could not clear their spacing
# to the straps in maribor_hdc16's route (run R15). The global route counts
# tracks, not that spacing, so it is told by obstruction. The obstructions
# follow pdngen, which would take them for blocked strap channels.
if {[info exists ::env(CAPTURE_ROW_OBSTRUCT)] && $::env(CAPTURE_ROW_OBSTRUCT) ne ""} {
  set tech [ord::get_db_tech]
  foreach inst $capture_rams {
    set box [$inst getBBox]
    foreach name $::env(CAPTURE_ROW_OBSTRUCT) {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        error "CAPTURE_ROW_OBSTRUCT: no layer $name"
      }
      odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  puts "capture row: $::env(CAPTURE_ROW_OBSTRUCT) obstructed over [llength $capture_rams] macros"
}

# ---- Record ----
set report [open [file join $::env(BUILD_DIR) reports floorplan.txt] w]
puts $report [format "%-22s %10.3f x %.3f um" die $die_w $die_h]
puts $report [format "%-22s %10.3f x %.3f um" core $core_w $core_h]
puts $report [format "%-22s %10.1f um2" cell_area_scanned $cell_area]
puts $report [format "%-22s %10.1f um2" macro_area $macro_area]
puts $report [format "%-22s %10d" taps_estimated $taps]
puts $report [format "%-22s %10.1f %%" utilization [expr {100.0 * $objects / ($core_w * $core_h)}]]
puts $report [format "%-22s %10.3f um" south_band_height $south_h]
puts $report [format "%-22s %10.3f um" capture_row_x $row_x]
puts $report [format "%-22s %10.3f um" cov_column_y $cov_y]
foreach name [lsort [dict keys $unit_area]] {
  puts $report [format "%-22s %10.1f um2" area.$name [dict get $unit_area $name]]
}
close $report

save_stage [file join $::env(BUILD_DIR) 2_floorplan.odb]
