set block [ord::get_db_block]
set tech [ord::get_db_tech]

# STRAPS OVER THE SLICES' PINS
# pdngen joins a slice only where an M7 strap of the same net covers one of its pin boxes, so every
# box must lie under one. A shifted grid would otherwise leave a slice fed at a few boxes, or none.
set straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      dict lappend straps $name [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
}

set missing 0
set covered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mcf_slice"} continue
  set transform [$inst getTransform]
  foreach name {VDD VSS} {
    foreach mpin [[[$inst getMaster] findMTerm $name] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "M6"} continue
        set rect [odb::Rect]
        $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        $transform apply $rect
        set found 0
        foreach strap [dict get $straps $name] {
          lassign $strap x0 x1 y0 y1
          if {$x0 <= [$rect xMin] && $x1 >= [$rect xMax] && $y0 <= [$rect yMin] && $y1 >= [$rect yMax]} {
            set found 1
            break
          }
        }
        if {$found} {
          incr covered
        } else {
          incr missing
          if {$missing <= 5} {
            puts "slice feed: [$inst getName] $name pin box at [$rect xMin] [$rect yMin] has no M7 strap of its net"
          }
        }
      }
    }
  }
}
puts "slice feed: $covered pin boxes under a strap, $missing without"
if {$missing > 0 || $covered == 0} {
  error "slice feed: the top's M7 straps miss the slices' supply pins"
}
