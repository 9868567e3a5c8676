# M7 STRAPS OF THE TOP
# Every slice origin lies on this pitch from the top's core edge (2.16 um + 16 x 10.8 um a slice), so
# the straps cross every slice at the same places in its own coordinates. The ground strap comes
# first at the offset, and the power strap follows it at one width and spacing.
set ::m7_width 0.544
set ::m7_spacing 0.128
set ::m7_pitch 10.8
set ::m7_offset 2.0

# Centre of each net's straps in the coordinates of a slice, whose core edge is at 2.16 um.
proc m7_strap_offset {net} {
  if {$net eq "VSS"} {
    return $::m7_offset
  }
  return [expr {$::m7_offset + $::m7_width + $::m7_spacing}]
}
