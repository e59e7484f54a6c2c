# ============================================================================
# clock_pin_fault.tcl : final database with one macro clock weakly driven
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

set weak_buffer HB1xp67_ASAP7_75t_R

load_stage $::env(FAULT_INPUT_ODB)

# ---- Target ----
# The first macro clock pin by name, found by its Liberty clock flag
set targets {}
foreach inst [macro_instances] {
  foreach pin [get_pins -of_objects [get_cells [string map {\\ {}} [$inst getName]]]] {
    set port [$pin liberty_port]
    if {[get_property $port direction] eq "input" && [get_property $port is_clock]} {
      lappend targets [get_full_name $pin]
    }
  }
}
set target [lindex [lsort $targets] 0]
if {$target eq ""} {
  error "no macro clock pin in $::env(FAULT_INPUT_ODB)"
}

# ---- Swap ----
set driver [get_pins -of_objects [get_nets -of_objects [get_pins $target]] -filter "direction == output"]
if {[llength $driver] != 1} {
  error "$target has [llength $driver] drivers"
}
set inst   [sta::sta_to_db_inst [$driver instance]]
set master [[ord::get_db] findMaster $weak_buffer]
if {$master eq "NULL"} {
  error "no master $weak_buffer in the database"
}
set old [[$inst getMaster] getName]
if {![$inst swapMaster $master]} {
  error "$old of [$inst getName] cannot be swapped to $weak_buffer"
}
puts "fault: $target driven by [$inst getName], $old swapped to $weak_buffer"
write_db $::env(FAULT_ODB)
