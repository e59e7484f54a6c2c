# ============================================================================
# views_load.tcl : hand-off views of one mode read together
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# ---- Physical views ----
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach path $::env(ADDITIONAL_LEFS) {
  read_lef $path
}
read_lef $::env(VIEW_LEF)

# ---- Timing views ----
# One corner a session, the kit's cells with the block's late model for
# setup and early model for hold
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
read_liberty -corner $corner -max $::env(VIEW_LIB)
read_liberty -corner $corner -min $::env(VIEW_LIB_EARLY)

# ---- Netlist ----
read_verilog $::env(VIEW_NETLIST)
set design $::env(DESIGN_NAME)
link_design $design

# ---- Ports of the views ----
# The abstract, the timing models and the netlist must name the same
# signal ports with the same directions. The supply pins are the abstract's
# alone.
set failures {}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "the abstract has no macro $design"
}
set abstract [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set abstract [$mterm getName] [string tolower [$mterm getIoType]]
  }
}

set netlist [dict create]
foreach port [get_ports *] {
  dict set netlist [get_full_name $port] [get_property $port direction]
}

set views [dict create abstract $abstract]
foreach {view library} [list "$corner model" ${design}_$corner "$corner early model" ${design}_${corner}_early] {
  set model [dict create]
  foreach pin [get_lib_pins -of_objects [get_lib_cells $library/$design]] {
    if {[get_property $pin direction] ni {power ground}} {
      dict set model [get_name $pin] [get_property $pin direction]
    }
  }

  # The model lists each bus as well as its bits.
  foreach name [dict keys $model] {
    if {[llength [lsearch -all -glob [dict keys $model] "${name}\\\[*"]]} {
      dict unset model $name
    }
  }
  dict set views $view $model
}

dict for {view ports} $views {
  dict for {name direction} $netlist {
    if {![dict exists $ports $name]} {
      lappend failures "$name of the netlist not found in the $view"
    } elseif {[dict get $ports $name] ne $direction} {
      lappend failures "$name is [dict get $ports $name] in the $view, $direction in the netlist"
    }
  }
  dict for {name direction} $ports {
    if {![dict exists $netlist $name]} {
      lappend failures "$name of the $view not found in the netlist"
    }
  }
}

# ---- Constraints ----
# A port in the wrong direction would stop the constraints with another
# message, so the ports are judged first.
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}

set ::clock_tree_built 1
read_constraints $::env(VIEW_MODE_SDC)

# ---- Record ----
puts [format "%-10s %s" mode $::env(VIEW_MODE_SDC)]
puts [format "%-10s %s" model $::env(VIEW_LIB)]
puts [format "%-10s %s" early $::env(VIEW_LIB_EARLY)]
puts [format "%-10s %d signal ports in each view" ports [dict size $netlist]]
puts [format "%-10s %s" clocks [lmap clock [all_clocks] { get_full_name $clock }]]
puts [format "%-10s %d instances" netlist [llength [get_cells *]]]
puts "PASS the abstract, the $corner models, the netlist and the constraints load together"
