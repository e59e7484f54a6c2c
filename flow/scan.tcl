# ============================================================================
# scan.tcl : swap functional flops for SDFH scan flops
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage [file join $::env(BUILD_DIR) 2_floorplan.odb]

set block [ord::get_db_block]
set db    [ord::get_db]

# ---- Scan enable ----
# Every scan enable joins shift_en, the net on the root gates' test enables,
# so the flops take their functional inputs in func and capture modes.
set base_gate [lindex [get_cells -filter "ref_name =~ ICG*" u_g_dp_base*] 0]
set shift_en  [[[$block findInst [get_full_name $base_gate]] findITerm SE] getNet]
if {$shift_en eq "NULL"} {
  error "the test enable of [get_full_name $base_gate] is not connected"
}

# ---- Swap ----
# scan_replace fails on this kit, so each DFFHQN is rebuilt as the SDFH of
# the same drive and Vt. SDFH has only QN, like DFFHQN. The pulse counters
# and scan_en synchronizers of the clock controllers run on the ungated fast
# clocks and stay functional flops. Scan inputs stay open until stitching.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  set master [$inst getMaster]
  if {![regsub {^DFFHQN(x[0-9]_ASAP7_75t_[A-Z]+)$} [$master getName] {SDFH\1} twin]} {
    continue
  }
  if {[string match u_dp_ctrl.* $plain] || [string match u_adp_ctrl.* $plain]} {
    continue
  }
  set scan_master [$db findMaster $twin]
  if {$scan_master eq "NULL"} {
    error "no scan twin $twin for $plain"
  }

  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $shift_en
  incr swapped
}
global_connect

# ---- Chains ----
# Each chain holds flops of one domain only, at most 350 of them. The domain
# of a flop is the clock root that drives its clock pin.
set chain_limit 350
set domains [dict create dp_clk 0 adp_clk 0 hclk 0]
set others 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set driver ""
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [string map {\\ {}} [[$iterm getInst] getName]]
    }
  }
  switch -glob -- $driver {
    u_g_dp_*    { dict incr domains dp_clk }
    u_g_adp_*   { dict incr domains adp_clk }
    u_hclk_mux* { dict incr domains hclk }
    default     { incr others }
  }
}
if {$others} {
  error "$others scan flops are clocked from outside a root gate or the hclk mux"
}

set planned 0
set report [open [file join $::env(BUILD_DIR) reports scan.txt] w]
puts $report [format "%-10s %8s %8s" domain flops chains]
dict for {domain flops} $domains {
  set chains [expr {($flops + $chain_limit - 1) / $chain_limit}]
  incr planned $chains
  puts $report [format "%-10s %8d %8d" $domain $flops $chains]
}
set ports [llength [get_ports {scan_in[*]}]]
puts $report [format "%-10s %8d %8d" total $swapped $planned]
puts $report [format "%-10s %8s %8d" ports "" $ports]
close $report
if {$planned > $ports} {
  error "$planned chains of at most $chain_limit flops are needed, but the top has $ports scan ports"
}

save_stage [file join $::env(BUILD_DIR) 3_scan.odb]
