source $::env(MCF_ROOT)/flow/supply_sites.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY PINS AT THE TOP'S STRAPS
# The M6 straps stay whole, but each net's pins are only the boxes under the top's M7 straps of that
# net. The top feeds the slice there, and a drop analysis at the top spreads the slice's current
# over these boxes rather than taking it at the middle of each strap.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set port [$block findBTerm $name]
  set straps {}
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $m6} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $pin
  }
  set half [expr {round($::m7_width / 2 * $dbu)}]
  set first [expr {[m7_strap_offset $name] * $dbu}]
  set pitch [expr {round($::m7_pitch * $dbu)}]
  set pin [odb::dbBPin_create $port]
  set boxes 0
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    for {set x [expr {round($first)}]} {$x + $half <= $x1} {incr x $pitch} {
      if {$x - $half < $x0} continue
      odb::dbBox_create $pin $m6 [expr {$x - $half}] $y0 [expr {$x + $half}] $y1
      incr boxes
    }
  }
  $pin setPlacementStatus FIRM
  if {$boxes == 0} {
    error "supply pins: no $name strap on M6 crosses a top strap"
  }
  puts "supply pins: $name has $boxes boxes on [llength $straps] straps"
}
