# ============================================================================
# views_lef.tcl : abstract LEF of the routed block
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set lef   $::env(VIEW_LEF)

set die    [$block getDieArea]
set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

proc um {value} {
  expr {$value / double($::dbu)}
}

# ---- Supply straps ----
# The supply pins are the M9 straps of VDD and VSS, as the database holds
# them in the block terminals.
set pin_layer M9
set straps [dict create]
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    error "no supply terminal $net in the database"
  }
  dict set straps $net {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $pin_layer} {
        dict lappend straps $net [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }
}

# ---- Abstract ----
# Every occupied layer below M9 is blocked over the whole block, as the
# hierarchical flow's own abstracts are. Per-shape blockages leave the gaps
# between the block's wires open to the top's router, which neither the
# block's parasitics nor its timing model allow for.
write_abstract_lef -bloat_occupied_layers $lef.tmp

# M9 is blocked except over the straps and within 1.0 um of them, the
# spacing that the technology asks of a 2 um wide wire. That clearance takes
# in the 1.6 um gaps between straps, so M9 is blocked only in the margins
# outside the strap field. V9 and Pad carry no blockage, so the SoC's bump
# vias can land anywhere on a strap.
set clearance 1.0
set open_boxes {}
dict for {net boxes} $straps {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend open_boxes [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
                          [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
  }
}

proc subtract {rects hole} {
  lassign $hole hx0 hy0 hx1 hy1
  set kept {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
      lappend kept $rect
      continue
    }
    if {$hy0 > $y0} { lappend kept [list $x0 $y0 $x1 $hy0] }
    if {$hy1 < $y1} { lappend kept [list $x0 $hy1 $x1 $y1] }
    set low  [expr {max($y0, $hy0)}]
    set high [expr {min($y1, $hy1)}]
    if {$hx0 > $x0} { lappend kept [list $x0 $low $hx0 $high] }
    if {$hx1 < $x1} { lappend kept [list $hx1 $low $x1 $high] }
  }
  return $kept
}

set pin_blockage [list [list 0 0 $width $height]]
foreach hole $open_boxes {
  set pin_blockage [subtract $pin_blockage $hole]
}

# The tool's M9 rectangle is replaced by those pieces.
set handle [open $lef.tmp]
set lines [split [read $handle] \n]
close $handle
set edited {}
set section ""
set layer ""
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "OBS"} {
    set section obstruction
  } elseif {$section eq "obstruction" && [lindex $words 0] eq "END"} {
    lappend edited "    LAYER $pin_layer ;"
    foreach rect $pin_blockage {
      lappend edited [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
    }
    set section ""
  } elseif {$section eq "obstruction" && [lindex $words 0] eq "LAYER"} {
    set layer [lindex $words 1]
  }
  if {$section eq "obstruction" && $layer eq $pin_layer} {
    continue
  }
  lappend edited $line
}
set handle [open $lef.tmp w]
puts -nonewline $handle [join $edited \n]
close $handle

# ---- Check against the database ----
# The LEF is read line by line into its size, its pins with their
# directions, uses and rectangles by layer, and the rectangles of its
# obstruction by layer.
set handle [open $lef.tmp]
set lef_pins    [dict create]
set obstruction [dict create]
set section     ""
set layer       ""
set lef_width   ""
set lef_height  ""
set macro       ""
while {[gets $handle line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    MACRO {
      set macro [lindex $words 1]
    }
    SIZE {
      lassign $words -> lef_width -> lef_height
    }
    PIN {
      set section pin
      set pin [lindex $words 1]
      dict set lef_pins $pin [dict create direction "" use "" rects {}]
    }
    OBS {
      set section obstruction
    }
    DIRECTION {
      if {$section eq "pin"} {
        dict set lef_pins $pin direction [lindex $words 1]
      }
    }
    USE {
      if {$section eq "pin"} {
        dict set lef_pins $pin use [lindex $words 1]
      }
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      set rect [list $layer {*}[lrange $words 1 4]]
      if {$section eq "pin"} {
        dict with lef_pins $pin {
          lappend rects $rect
        }
      } elseif {$section eq "obstruction"} {
        dict lappend obstruction $layer [lrange $rect 1 4]
      }
    }
    END {
      if {$section eq "pin" && [lindex $words 1] eq $pin} {
        set section ""
      } elseif {$section eq "obstruction" && [llength $words] == 1} {
        set section ""
      }
    }
  }
}
close $handle

set failures {}
if {$macro ne [$block getName]} {
  lappend failures "MACRO is '$macro', not [$block getName]"
}

# Size
if {$lef_width eq ""} {
  lappend failures "no SIZE"
} elseif {abs($lef_width - $width) > 0.001 || abs($lef_height - $height) > 0.001} {
  lappend failures "SIZE $lef_width x $lef_height against a die of $width x $height"
}

# Pins: every block terminal, with its direction and a shape on its layers
set pin_count [dict size $lef_pins]
set unchecked $lef_pins
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $lef_pins $name]} {
    lappend failures "pin $name missing"
    continue
  }
  if {[dict get $lef_pins $name direction] ne [$bterm getIoType]} {
    lappend failures "pin $name is [dict get $lef_pins $name direction], not [$bterm getIoType]"
  }
  set layers [lsort -unique [lmap rect [dict get $lef_pins $name rects] { lindex $rect 0 }]]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $layers} {
        lappend failures "pin $name has no shape on $layer"
      }
    }
  }
  dict unset unchecked $name
}
if {[dict size $unchecked]} {
  lappend failures "pins not in the database: [dict keys $unchecked]"
}

# ---- Pin edges and layers ----
# The interface places every signal pin on the die edge of its interface,
# west and east on M4, north and south on M5. Each terminal is checked in
# the database and in the LEF.
set edges {
  west  M4 {dp_clk dp_rst_n adc_sample0 adc_sample1 adc_valid}
  east  M4 {cor_sample0 cor_sample1 cor_valid}
  north M5 {hclk hresetn adp_clk adp_rst_n hsel haddr htrans hwrite hsize hwdata hready
            hrdata hreadyout hresp}
  south M5 {scan_clk scan_en test_mode test_occ_dp test_occ_adp scan_in scan_out}
}

proc edges_touched {x0 y0 x1 y1} {
  set found {}
  if {abs($x0) < 0.0005}              { lappend found west }
  if {abs($x1 - $::width) < 0.0005}   { lappend found east }
  if {abs($y1 - $::height) < 0.0005}  { lappend found north }
  if {abs($y0) < 0.0005}              { lappend found south }
  return $found
}

set placed [dict create west 0 east 0 north 0 south 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  regsub {\[[0-9]+\]$} $name {} port
  set expected ""
  foreach {edge layer ports} $edges {
    if {$port in $ports} {
      set expected [list $edge $layer]
    }
  }
  if {$expected eq ""} {
    lappend failures "pin $name belongs to no edge of the interface"
    continue
  }
  lassign $expected edge layer
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list database [[$box getTechLayer] getName] \
                        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  if {[dict exists $lef_pins $name]} {
    foreach rect [dict get $lef_pins $name rects] {
      lappend shapes [list LEF {*}$rect]
    }
  }
  if {![llength $shapes]} {
    lappend failures "pin $name has no shape"
  }
  set wrong 0
  foreach shape $shapes {
    lassign $shape source shape_layer x0 y0 x1 y1
    set touched [edges_touched $x0 $y0 $x1 $y1]
    if {$shape_layer ne $layer || $touched ne [list $edge]} {
      lappend failures "pin $name in the $source is on $shape_layer at the [expr {[llength $touched] ? [join $touched /] : "no"}] edge, not on $layer at the $edge edge"
      set wrong 1
    }
  }
  if {!$wrong} {
    dict incr placed $edge
  }
}

# ---- Supply pins ----
# Every M9 strap of each supply net is a pin shape of its own net, and the
# pins carry their use.
set uses [dict create VDD POWER VSS GROUND]
dict for {net use} $uses {
  if {![dict exists $lef_pins $net]} {
    continue
  }
  if {[dict get $lef_pins $net use] ne $use} {
    lappend failures "pin $net is USE [dict get $lef_pins $net use], not $use"
  }
  set lef_rects [lmap rect [dict get $lef_pins $net rects] {
    if {[lindex $rect 0] ne $pin_layer} continue
    format "%.3f %.3f %.3f %.3f" {*}[lrange $rect 1 4]
  }]
  set wires {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $pin_layer} {
        continue
      }
      lappend wires [format "%.3f %.3f %.3f %.3f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  if {![llength $wires]} {
    lappend failures "$net has no $pin_layer strap in the database"
  }
  foreach wire $wires {
    if {$wire ni $lef_rects} {
      lappend failures "$net strap $wire on $pin_layer is not a pin shape"
    }
  }
  if {[llength $lef_rects] != [llength $wires]} {
    lappend failures "$net has [llength $lef_rects] pin shapes on $pin_layer and [llength $wires] straps"
  }
}

# ---- Obstruction ----
# Every routing layer below the supply pins is blocked over the whole die.
# No blockage on M9 or above comes within the clearance of a strap.
set pin_level [[$tech findLayer $pin_layer] getRoutingLevel]
set blocked {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level < 1 || $level >= $pin_level} {
    continue
  }
  set name [$layer getName]
  set covered 0
  foreach rect [expr {[dict exists $obstruction $name] ? [dict get $obstruction $name] : {}}] {
    lassign $rect x0 y0 x1 y1
    if {$x0 <= 0.001 && $y0 <= 0.001 && $x1 >= $width - 0.001 && $y1 >= $height - 0.001} {
      set covered 1
    }
  }
  if {$covered} {
    lappend blocked $name
  } else {
    lappend failures "no obstruction over the die on $name"
  }
}

set above 0
foreach layer [$tech getLayers] {
  if {!$above && [$layer getName] ne $pin_layer} {
    continue
  }
  set above 1
  set name [$layer getName]
  if {![dict exists $obstruction $name]} {
    continue
  }
  foreach rect [dict get $obstruction $name] {
    lassign $rect x0 y0 x1 y1
    foreach hole $open_boxes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$x0 < $hx1 - 0.0005 && $x1 > $hx0 + 0.0005 && $y0 < $hy1 - 0.0005 && $y1 > $hy0 + 0.0005} {
        lappend failures "obstruction $rect on $name comes within $clearance um of a strap"
        break
      }
    }
  }
}

set rect_count 0
dict for {name rects} $obstruction {
  incr rect_count [llength $rects]
}

# ---- Record ----
puts [format "%-14s %s" lef $lef]
puts [format "%-14s %.3f x %.3f um" size $lef_width $lef_height]
puts [format "%-14s %d of %d block terminals" pins $pin_count [llength [$block getBTerms]]]
puts [format "%-14s %s" "pin edges" [join [lmap {edge count} $placed { string cat "$edge $count" }] ", "]]
puts [format "%-14s %d VDD, %d VSS on %s" straps [llength [dict get $straps VDD]] [llength [dict get $straps VSS]] $pin_layer]
puts [format "%-14s %s whole, %s outside the straps (%d rectangles)" obstruction $blocked $pin_layer [llength $pin_blockage]]
puts [format "%-14s %d on %d layers" rectangles $rect_count [dict size $obstruction]]
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  file delete $lef.tmp
  error "the abstract LEF does not match the database"
}
file rename -force $lef.tmp $lef
