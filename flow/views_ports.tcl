# ============================================================================
# views_ports.tcl : port timing of the routed block at one corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# ---- Liberty ----
# One corner a session, as for the timing model
set corner $::env(VIEW_CORNER)
set files [dict create \
  slow $::env(LIB_FILES) \
  fast [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]]
if {![dict exists $files $corner]} {
  error "VIEW_CORNER is '$corner', not slow or fast"
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners $corner
foreach path [dict get $files $corner] {
  read_liberty -corner $corner [mended_liberty $path]
}

read_db $::env(VIEW_ODB)
read_spef -corner $corner $::env(VIEW_SPEF)

# ---- Constraints ----
# The block is timed under the model's own constraints, which carry no
# drivers, loads, port delays or derates. The model's margins leave out
# uncertainty, so it is set to zero here.
set ::clock_tree_built 1
read_constraints [file join $::env(VIEW_DIR) model_sdc_$corner [file tail $::env(SDC_FUNC)]]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]

# Each interface is timed against its own clock from the clock port's edge,
# with no delay outside the block and the specification's load
set load 10
set interfaces [list \
  input  dp_clk $adc_inputs \
  output dp_clk $cor_outputs \
  input  hclk   $ahb_inputs \
  output hclk   $ahb_outputs]
foreach {direction clock ports} $interfaces {
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock $ports
  } else {
    set_output_delay 0 -clock $clock $ports
    set_load $load $ports
  }
}

# The clocks are asynchronous and every path between them is bounded by
# set_max_delay, so the timer's search for a common period only warns.
suppress_message STA 1010

# ---- Measurement ----
# Setup is the data arrival plus the register's setup time less the capture
# clock latency, so it is the period less the slack. Hold is the negative of
# the hold slack. Clock to output is the arrival at the port.
proc worst_path {direction edge port clock delay} {
  if {$direction eq "input"} {
    set through [list -${edge}_from $port]
  } else {
    set through [list -from [get_clocks $clock] -${edge}_to $port]
  }
  set ends [find_timing_paths {*}$through -path_delay $delay -path_group $clock \
              -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return ""
  }
  return [lindex $ends 0]
}

# A port that reaches no register of its clock gets none, as it gets no arc
# in the model.
set report [open $::env(VIEW_PORTS).tmp w]
puts $report "# corner $corner load_ff $load"
puts $report [format "%-20s %-8s %-5s %-20s %10s  %s" port clock edge arc value_ps through]
foreach {direction clock ports} $interfaces {
  set period [get_property [get_clocks $clock] period]
  if {$direction eq "input"} {
    set arcs [list setup max hold min]
  } else {
    set arcs [list clock_to_output max clock_to_output_min min]
  }
  foreach port [get_ports $ports] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {arc delay} $arcs {
        set end [worst_path $direction $edge $port $clock $delay]
        if {$end eq ""} {
          puts $report [format "%-20s %-8s %-5s %-20s %10s" $name $clock $edge $arc none]
          continue
        }
        set slack [get_property $end slack]
        switch -- $arc {
          setup   { set value [expr {$period - $slack}] }
          hold    { set value [expr {-$slack}] }
          default { set value [expr {[$end data_arrival_time] * 1e12}] }
        }
        set register [get_property $end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
        puts $report [format "%-20s %-8s %-5s %-20s %10.2f  %s" $name $clock $edge $arc $value [get_full_name $register]]
      }
    }
  }
}

# ---- Reset arcs ----
# hresetn reaches hreadyout and hresp through gates alone. Its paths are
# false for hold in the functional constraints, so that exception is lifted
# to find the earliest arrival.
unset_path_exceptions -hold -from [get_ports hresetn]
foreach port [get_ports {hreadyout hresp}] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach {arc delay} {combinational max combinational_min min} {
      set ends [find_timing_paths -from [get_ports hresetn] -${edge}_to $port -path_delay $delay -unconstrained \
                  -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        puts $report [format "%-20s %-8s %-5s %-20s %10s" $name hresetn $edge $arc none]
        continue
      }
      set value [expr {[[lindex $ends 0] data_arrival_time] * 1e12}]
      puts $report [format "%-20s %-8s %-5s %-20s %10.2f  %s" $name hresetn $edge $arc $value hresetn]
    }
  }
}

close $report
file rename -force $::env(VIEW_PORTS).tmp $::env(VIEW_PORTS)
