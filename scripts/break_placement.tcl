# ============================================================================
# break_placement.tcl : placed database with one planted fault
# ============================================================================

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [string map {\\ {}} [$inst getName]] $inst]
    }
  }
  lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

switch $::env(FAULT) {
  overlap {
    # One covariance macro moved half way onto its neighbour
    lassign [macros_of fakeram7_64x28] first second
    lassign [$second getOrigin] x y
    $first setPlacementStatus PLACED
    $first setOrigin $x [expr {$y + 3 * $dbu}]
    $first setPlacementStatus LOCKED
  }
  supply {
    # One standard cell taken off VDD
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
        [$inst findITerm VDD] disconnect
        break
      }
    }
  }
  floorplan {
    # A capture macro turned, a covariance macro pulled off the east edge,
    # the blockages between the covariance macros removed, a west pin
    # moved to the north edge and the outline grown
    set turned [lindex [macros_of fakeregfile_128x64] 1]
    $turned setPlacementStatus PLACED
    $turned setOrient R0
    $turned setPlacementStatus LOCKED
    set pulled [lindex [macros_of fakeram7_64x28] 0]
    lassign [$pulled getOrigin] x y
    $pulled setPlacementStatus PLACED
    $pulled setOrigin [expr {$x - 3 * $dbu}] $y
    $pulled setPlacementStatus LOCKED
    foreach blockage [$block getBlockages] {
      odb::dbBlockage_destroy $blockage
    }
    set pin [lindex [[$block findBTerm adc_valid] getBPins] 0]
    odb::dbBox_destroy [lindex [$pin getBoxes] 0]
    set die [$block getDieArea]
    set x [expr {[$die xMax] / 2}]
    set length [expr {round(0.24 * $dbu)}]
    set width  [expr {round(0.024 * $dbu)}]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] \
      $x [expr {[$die yMax] - $length}] [expr {$x + $width}] [$die yMax]

    # The outline grown by one site to the east
    set grown [odb::Rect]
    $grown init 0 0 [expr {[$die xMax] + round(0.054 * $dbu)}] [$die yMax]
    $block setDieArea $grown
  }
}

write_db $::env(FAULT_ODB)
