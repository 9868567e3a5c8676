read_db $::env(RESULTS)/2_floorplan.odb
source $::env(BUMPS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# M9 STRAPS
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} continue
      dict lappend straps $net [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}

# FEED POINTS
# Every M9 strap of a bump's net under its pad takes three points across the pad.
set out [open $::env(SOURCES) w]
puts $out "\[power\]"
set half [expr {$bump_pad / 2.0 * $dbu}]
foreach net {VDD VSS} {
  set points {}
  foreach bump $bumps {
    lassign $bump bump_net x y
    if {$bump_net ne $net} continue
    set cx [expr {$x * $dbu}]
    foreach strap [dict get $straps $net] {
      lassign $strap x0 y0 x1 y1
      set middle [expr {($x0 + $x1) / 2}]
      if {abs($middle - $cx) > $half} continue
      foreach step {-6.0 0.0 6.0} {
        set point [expr {$y + $step}]
        if {$point * $dbu < $y0 || $point * $dbu > $y1} continue
        lappend points [format {["M9", %.3f, %.3f]} [expr {double($middle) / $dbu}] $point]
      }
    }
  }
  puts $out "sources.$net = \[[join $points {, }]\]"
  puts "power sources: [llength $points] points on $net"
}
close $out
