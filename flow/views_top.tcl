# ============================================================================
# views_top.tcl : timing models of one corner read at a top
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# ---- Top netlist ----
# One instance of the block, each port wired to a top port of the same
# name, as the netlist declares them
set handle [open $::env(VIEW_NETLIST)]
set declarations {}
set names {}
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
    lappend declarations $line
    lappend names $name
  } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $handle
if {![llength $names]} {
  error "$::env(VIEW_NETLIST): no port declarations"
}

set top $::env(VIEW_TOP)
set handle [open $top.tmp w]
puts $handle "module maribor_hdc_top ([join $names {, }]);"
puts $handle [join $declarations \n]
puts $handle " $::env(DESIGN_NAME) u_block ([join [lmap name $names { string cat .$name ($name) }] {, }]);"
puts $handle endmodule
close $handle
file rename -force $top.tmp $top

# ---- Views ----
read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)

# The late model serves setup and the early one hold, as a top must read
# them.
set corner $::env(VIEW_CORNER)
define_corners $corner
read_liberty -corner $corner -max $::env(VIEW_LIB)
read_liberty -corner $corner -min $::env(VIEW_LIB_EARLY)
read_verilog $top
link_design maribor_hdc_top

# ---- Block timing ----
set handle [open $::env(VIEW_PORTS)]
set header [gets $handle]
if {![regexp {^# corner (\S+) load_ff (\S+)} $header -> measured load] || $measured ne $corner} {
  error "$::env(VIEW_PORTS) is not a port record of the $corner corner"
}
set records {}
while {[gets $handle line] >= 0} {
  lassign $line port clock edge arc value
  if {$port ne "port" && $port ne "" && $value ne "none"} {
    lappend records [list $port $clock $edge $arc $value]
  }
}
close $handle

# ---- Constraints ----
# With ideal clocks OpenSTA takes the model's clock tree delay off every
# arc, so the clocks are propagated, as at a top after its own tree.
set period 1000
set clocks [lsort -unique [lmap record $records {
  if {[lindex $record 3] in {combinational combinational_min}} continue
  lindex $record 1
}]]
foreach clock $clocks {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_load $load [all_outputs]

foreach record $records {
  lassign $record port clock edge arc
  switch -- $arc {
    setup           { set_input_delay 0 -clock $clock [get_ports $port] }
    clock_to_output { set_output_delay 0 -clock $clock [get_ports $port] }
  }
}

# ---- Port timing at the top ----
proc top_value {port clock edge arc} {
  switch -- $arc {
    setup               { set options [list -${edge}_from $port -path_delay max] }
    hold                { set options [list -${edge}_from $port -path_delay min] }
    clock_to_output     { set options [list -from [get_clocks $clock] -${edge}_to $port -path_delay max] }
    clock_to_output_min { set options [list -from [get_clocks $clock] -${edge}_to $port -path_delay min] }
    combinational       { set options [list -from [get_ports $clock] -${edge}_to $port -path_delay max -unconstrained] }
    combinational_min   { set options [list -from [get_ports $clock] -${edge}_to $port -path_delay min -unconstrained] }
  }
  set ends [find_timing_paths {*}$options -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return ""
  }
  set end [lindex $ends 0]
  switch -- $arc {
    setup   { return [expr {$::period - [get_property $end slack]}] }
    hold    { return [expr {-[get_property $end slack]}] }
    default { return [expr {[$end data_arrival_time] * 1e12}] }
  }
}

set tolerance $::env(VIEW_TOLERANCE)
set failures {}
set worst    [dict create]
set compared [dict create]
foreach record $records {
  lassign $record port clock edge arc value
  set found [top_value [get_ports $port] $clock $edge $arc]
  if {$found eq ""} {
    lappend failures "no $arc $edge path at $port on $clock at the top"
    continue
  }
  set difference [expr {$found - $value}]
  dict incr compared $arc
  if {![dict exists $worst $arc] || abs($difference) > abs([lindex [dict get $worst $arc] 0])} {
    dict set worst $arc [list $difference "$port $edge"]
  }
  if {abs($difference) > $tolerance} {
    lappend failures [format "%s %s at %s on %s is %.2f ps at the top, %.2f ps in the block" \
                        $arc $edge $port $clock $found $value]
  }
}

# ---- Record ----
puts [format "%-10s %s" late $::env(VIEW_LIB)]
puts [format "%-10s %s" early $::env(VIEW_LIB_EARLY)]
puts ""
puts [format "%-6s %-20s %6s %12s  %s" corner arc values worst_ps port]
dict for {arc record} $worst {
  lassign $record difference where
  puts [format "%-6s %-20s %6d %12.2f  %s" $corner $arc [dict get $compared $arc] $difference $where]
}
puts "Top less block in ps, outputs at $load fF, tolerance $tolerance ps."
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "PASS a top reading the $corner models with -max and -min times every port arc of the block within $tolerance ps"
