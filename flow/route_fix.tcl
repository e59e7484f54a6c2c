# ============================================================================
# route_fix.tcl : temporary obstructions of the routing repair
#                 (flow/route_fix.sh)
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# FIX_STEP obstruct reads the router's report FIX_REPORT of FIX_IN, which
# must hold FIX_COUNT violations, lists the signal nets of each violation
# for the reroute (eco_rfix_nets.txt) and obstructs, for each violation
# against a macro, the routing layer above it over the macro's outline
# beside the violation, so that the reroute leaves that layer outside the
# macro. clear takes those obstructions out again.
set step    $::env(FIX_STEP)
set fix_in  [file join $::env(BUILD_DIR) $::env(FIX_IN)]
set windows [file join $::env(BUILD_DIR) route_fix_windows.txt]
set nets    [file join $::env(BUILD_DIR) eco_rfix_nets.txt]

# The window runs along the whole macro edge nearest to the violation, from
# this far inside the violation (nm) to the outline. In run R21 both
# violations were VIA45 landings from M5 tracks over the 100 nm between
# capture macro 1's M4 obstruction and its east edge, and those two nets
# were the only ones on M5 along any capture macro's edge.
set halo 100

read_db $fix_in
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# One violation a dict: type, layer, box (nm) and the sources' names. A line
# that the parser does not know stops the step.
proc read_violations {path} {
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  set found {}
  set current {}
  foreach line $lines {
    set text [string trim $line]
    if {$text eq ""} {
      continue
    }
    if {[regexp {^violation type: (.*)$} $text -> type]} {
      if {[dict size $current]} {
        lappend found $current
      }
      set current [dict create type $type srcs {} box {} layer {}]
    } elseif {[regexp {^srcs: (.*)$} $text -> srcs] && [dict size $current]} {
      dict set current srcs $srcs
    } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                 $text -> x0 y0 x1 y1 layer] && [dict size $current]} {
      dict set current box [list $x0 $y0 $x1 $y1]
      dict set current layer $layer
    } else {
      error "route_fix: unparsed line in $path: $line"
    }
  }
  if {[dict size $current]} {
    lappend found $current
  }
  foreach violation $found {
    if {[dict get $violation box] eq "" || [dict get $violation layer] eq ""} {
      error "route_fix: a violation in $path has no box or layer"
    }
  }
  return $found
}

if {$step eq "obstruct"} {
  set report [file join $::env(BUILD_DIR) $::env(FIX_REPORT)]
  set violations [read_violations $report]
  if {[llength $violations] != $::env(FIX_COUNT)} {
    error "route_fix: [llength $violations] violations in $report, where the router counted $::env(FIX_COUNT)"
  }
  set reroute [dict create]
  set merged [dict create]
  set boxes {}
  foreach violation $violations {
    set macros {}
    set named 0
    foreach source [split [dict get $violation srcs] " "] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "route_fix: no net $name"
        }
        if {[$net getSigType] ni {POWER GROUND}} {
          dict set reroute $name 1
          incr named
        }
      } elseif {[regexp {^inst:(.+)$} $source -> name]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          error "route_fix: no instance $name"
        }
        if {[[$inst getMaster] isBlock]} {
          lappend macros $inst
        }
      }
    }
    if {!$named} {
      puts "route_fix: a [dict get $violation type] violation names no signal net and is left"
      continue
    }
    set layer [$tech findLayer [dict get $violation layer]]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      continue
    }
    set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
    if {$above eq "NULL"} {
      continue
    }
    lassign [dict get $violation box] x0 y0 x1 y1
    set x0 [expr {round($x0 * $dbu)}]
    set y0 [expr {round($y0 * $dbu)}]
    set x1 [expr {round($x1 * $dbu)}]
    set y1 [expr {round($y1 * $dbu)}]
    foreach inst $macros {
      set outline [$inst getBBox]
      set ox0 [$outline xMin]
      set oy0 [$outline yMin]
      set ox1 [$outline xMax]
      set oy1 [$outline yMax]
      set gaps [dict create east [expr {$ox1 - $x1}] west [expr {$x0 - $ox0}] \
                  north [expr {$oy1 - $y1}] south [expr {$y0 - $oy0}]]
      set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
      switch $edge {
        east  { set window [list [expr {max($ox0, $x0 - $halo)}] $oy0 $ox1 $oy1] }
        west  { set window [list $ox0 $oy0 [expr {min($ox1, $x1 + $halo)}] $oy1] }
        north { set window [list $ox0 [expr {max($oy0, $y0 - $halo)}] $ox1 $oy1] }
        south { set window [list $ox0 $oy0 $ox1 [expr {min($oy1, $y1 + $halo)}]] }
      }
      # One window a macro edge and layer, wide enough for every violation
      set key [list [$inst getName] $edge [$above getName]]
      if {[dict exists $merged $key]} {
        lassign [dict get $merged $key] wx0 wy0 wx1 wy1
        lassign $window nx0 ny0 nx1 ny1
        set window [list [expr {min($wx0, $nx0)}] [expr {min($wy0, $ny0)}] \
                      [expr {max($wx1, $nx1)}] [expr {max($wy1, $ny1)}]]
      }
      dict set merged $key $window
    }
  }
  dict for {key window} $merged {
    lassign $key name edge layer_name
    lassign $window wx0 wy0 wx1 wy1
    odb::dbObstruction_create $block [$tech findLayer $layer_name] $wx0 $wy0 $wx1 $wy1
    lappend boxes [list $layer_name $wx0 $wy0 $wx1 $wy1 $name $edge]
  }
  set handle [open $nets w]
  puts -nonewline $handle [join [dict keys $reroute] \n]
  close $handle
  set handle [open $windows w]
  foreach box $boxes {
    puts $handle [join $box " "]
  }
  close $handle
  puts "route_fix: [dict size $reroute] nets to reroute, [llength $boxes] windows obstructed"
  foreach box $boxes {
    puts "  $box"
  }
  save_stage [file join $::env(BUILD_DIR) $::env(FIX_OUT)]
}

if {$step eq "clear"} {
  set handle [open $windows]
  set boxes [lsearch -all -inline -not -exact [split [string trim [read $handle]] \n] ""]
  close $handle
  foreach box $boxes {
    lassign $box name wx0 wy0 wx1 wy1
    set removed 0
    foreach obstruction [$block getObstructions] {
      set shape [$obstruction getBBox]
      if {[[$shape getTechLayer] getName] eq $name && [$shape xMin] == $wx0 && [$shape yMin] == $wy0 &&
          [$shape xMax] == $wx1 && [$shape yMax] == $wy1} {
        odb::dbObstruction_destroy $obstruction
        set removed 1
        break
      }
    }
    if {!$removed} {
      error "route_fix: no obstruction $box to take out"
    }
  }
  puts "route_fix: [llength $boxes] windows cleared"
  save_stage [file join $::env(BUILD_DIR) $::env(FIX_OUT)]
}
