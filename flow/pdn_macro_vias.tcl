# VIAS AT THE SRAMS' PIN ENDS
# An SRAM's M4 supply stripes begin 0.048 um inside its pin edge, beside its 0.024 um pin squares,
# and the router ends a wire on each pin square. Where an M5 strap crosses the stripes' pin ends, the
# via's M4 lands 36 to 38 nm from those wires' ends, under the M4 end-to-end spacing of 40 nm: in the
# first compact top, pair 7's banks broke it (M4.S.2, 34 markers in the sampled windows). Each such
# via goes, and the stripe is fed by the vias of the other straps that cross it. A via stays when its
# shapes keep 0.1 um from the pin edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(0.1 * $dbu)}]

set edges {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  # Pins sit on the left edge of the unmirrored view.
  if {[$inst getOrient] in {MY MXR90 R180}} {
    set west 0
    set edge [$box xMax]
  } else {
    set west 1
    set edge [$box xMin]
  }
  lappend edges [list [$inst getName] $west $edge [$box yMin] [$box yMax]]
}

set removed 0
set per_inst {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "M4"} continue
      foreach item $edges {
        lassign $item inst west edge y0 y1
        if {[$sbox yMax] <= $y0 || [$sbox yMin] >= $y1} continue
        if {$west} {
          set near [expr {[$sbox xMax] > $edge && [$sbox xMin] < $edge + $clearance}]
        } else {
          set near [expr {[$sbox xMin] < $edge && [$sbox xMax] > $edge - $clearance}]
        }
        if {$near} {
          odb::dbSBox_destroy $sbox
          incr removed
          dict incr per_inst $inst
          break
        }
      }
    }
  }
}
puts "pdn: removed $removed M4 vias within 0.1 um of an SRAM pin edge"
dict for {inst count} $per_inst {
  puts "pdn:   $inst $count"
}
