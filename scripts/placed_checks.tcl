set design $::env(DESIGN)
read_db $::env(RESULTS)/3_place.odb
set block [ord::get_db_block]
set failures 0

# LEGAL PLACEMENT
if {[catch {check_placement -verbose} message]} {
  puts "FAIL $design: placement is not legal: $message"
  incr failures
}

# MACROS INSIDE THE CORE
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL $design: macro [$inst getName] lies outside the core"
    incr failures
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    puts "FAIL $design: macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    incr failures
  }
}

# SUPPLY PINS
set open 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$term getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      incr open
      if {$open <= 5} {
        puts "FAIL $design: supply pin [$inst getName]/[[$term getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$open > 0} {
  incr failures
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL $design: power grid of $net: $message"
    incr failures
  }
}

if {$failures > 0} {
  puts "PLACED CHECKS FAIL $design: $failures"
  exit 1
}
puts "PLACED CHECKS PASS $design: placement legal, macros fixed inside the core, every supply pin on a connected grid"
