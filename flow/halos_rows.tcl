# HALOS IN ROWS
# The floorplan's hard halos have kept global placement off the macro pin edges. The detailed placer
# fails on the fixed end caps and taps under a hard blockage, so each halo is cut into pieces of rows
# that leave those cells out, and the pieces keep legalisation out too. The clock tree step makes
# them soft (flow/halos_soft.tcl), so the tree and hold repair may buffer there.
set block [ord::get_db_block]
set halos {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
    set box [$blockage getBBox]
    lappend halos [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
}

set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set pieces 0
foreach halo $halos {
  lassign $halo hx0 hy0 hx1 hy1
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set y0 [$rbox yMin]
    set y1 [$rbox yMax]
    if {$y0 < $hy0 || $y1 > $hy1} continue
    set x0 [expr {max($hx0, [$rbox xMin])}]
    set x1 [expr {min($hx1, [$rbox xMax])}]
    if {$x0 >= $x1} continue
    set taken {}
    foreach cell $fixed {
      lassign $cell cx0 cy0 cx1 cy1
      if {$cy1 > $y0 && $cy0 < $y1 && $cx1 > $x0 && $cx0 < $x1} {
        lappend taken [list $cx0 $cx1]
      }
    }
    set start $x0
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span cx0 cx1
      if {$cx0 > $start} {
        odb::dbBlockage_create $block $start $y0 $cx0 $y1
        incr pieces
      }
      set start [expr {max($start, $cx1)}]
    }
    if {$start < $x1} {
      odb::dbBlockage_create $block $start $y0 $x1 $y1
      incr pieces
    }
  }
}
puts "halos: [llength $halos] halos in $pieces pieces of rows"
