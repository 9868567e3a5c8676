source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_EDITS)

proc eco_fail {message} {
  puts "eco: $message"
  exit 1
}

proc net_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

set before [net_shapes]
set start_cells [llength [$block getInsts]]
global_route -start_incremental

# NETS OF THE NEW CONES
# A net is one of the cone's own, a net of the routed layout, a register's output, a port or a tie.
proc eco_net {kind} {
  set block [ord::get_db_block]
  lassign $kind type name pin
  switch $type {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    routed {
      set net [$block findNet $name]
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        eco_fail "register $name is not in the routed layout"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    port {
      set net [[$block findBTerm $name] getNet]
    }
    default {
      eco_fail "no source of kind $type"
    }
  }
  if {$net eq "NULL"} {
    eco_fail "no net for $kind"
  }
  return $net
}

# REGISTERS
# New flops are made as the scan twins that the swap after the floorplan gives every flop.
set scan_enable [[[$block findBTerm scan_en] getNet] getName]
set new_cells {}
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name master output kind peers
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master -> edge drive flavour]} {
    eco_fail "no scan twin for $master"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour] $name]
  [$inst findITerm $output] connect [eco_net $kind]
  lappend new_cells $inst
  lappend new_registers [list $inst $peers]
}

# GATES
set index 0
foreach entry $eco_gates {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin kind} $pins {
    [$inst findITerm $pin] connect [eco_net $kind]
  }
  lappend new_cells $inst
}

# ENDPOINTS
# Each changed register input leaves its old net for the new cone. What then drives nothing is
# removed, back to the registers and ports.
set orphans {}
foreach entry $eco_endpoints {
  lassign $entry name pin kind
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend orphans $old
  }
  $iterm connect [eco_net $kind]
}

proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} {
    return 0
  }
  return [expr {![string match eco* [$inst getName]] && ![string match TIE* [$master getName]]}]
}

set removed {}
while {[llength $orphans]} {
  set orphans [lassign $orphans net]
  if {[$block findNet [$net getName]] eq "NULL"} continue
  if {[llength [$net getBTerms]]} continue
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} continue
  if {$driver ne "" && ![removable $driver]} continue
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal]} {
        lappend orphans $input
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}
puts "eco: [llength $new_cells] cells added, [llength $removed] removed"
foreach name [lsort $removed] {
  puts "eco: removed $name"
}

# PLACEMENT
# Each new cell aims at the mean of the placed pins that its nets reach, and cells of the cone that
# reach only each other follow their neighbours.
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_names {}
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set points {}
set anchored {}
foreach inst $new_cells {
  set xs 0
  set ys 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      if {[dict exists $new_names [[$other getInst] getName]]} continue
      lassign [pin_point $other] x y
      incr xs $x
      incr ys $y
      incr count
    }
  }
  if {$count} {
    dict set points [$inst getName] [list [expr {$xs / $count}] [expr {$ys / $count}]]
    dict set anchored [$inst getName] 1
  }
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    if {[dict exists $anchored [$inst getName]]} continue
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {$name eq [$inst getName] || ![dict exists $points $name]} continue
        lassign [dict get $points $name] x y
        incr xs $x
        incr ys $y
        incr count
      }
    }
    if {$count} {
      dict set points [$inst getName] [list [expr {$xs / $count}] [expr {$ys / $count}]]
    }
  }
}

# Each new cell takes the place of the run of fill cells nearest its point that is wide enough, in
# the fill's own row and orientation, so no other cell moves and only that fill is removed.
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller] && ![string match DECAP* [$master getName]]} continue
  lassign [$inst getLocation] x y
  dict lappend rows $y [list $x [expr {$x + [$master getWidth]}] $inst]
}
dict for {y cells} $rows {
  dict set rows $y [lsort -integer -index 0 $cells]
}
set window [expr {10 * $dbu}]
set cleared 0
set used {}
foreach inst $new_cells {
  if {![dict exists $points [$inst getName]]} {
    eco_fail "no place for [$inst getName]"
  }
  lassign [dict get $points [$inst getName]] x y
  set width [[$inst getMaster] getWidth]
  set best ""
  dict for {row cells} $rows {
    if {abs($row - $y) > $window} continue
    set count [llength $cells]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $cells $first] start end
      if {abs($start - $x) > $window || [dict exists $used [lindex $cells $first 2]]} continue
      set last $first
      while {$end - $start < $width && $last + 1 < $count} {
        set next [lindex $cells [expr {$last + 1}]]
        if {[lindex $next 0] != $end || [dict exists $used [lindex $next 2]]} break
        incr last
        set end [lindex $next 1]
      }
      if {$end - $start < $width} continue
      set cost [expr {abs($start - $x) + abs($row - $y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row $first $last]
      }
    }
  }
  if {$best eq ""} {
    eco_fail "no fill wide enough near [$inst getName]"
  }
  lassign $best cost row first last
  set cells [dict get $rows $row]
  set orient [[lindex $cells $first 2] getOrient]
  set start [lindex $cells $first 0]
  foreach cell [lrange $cells $first $last] {
    dict set used [lindex $cell 2] 1
    odb::dbInst_destroy [lindex $cell 2]
    incr cleared
  }
  $inst setOrient $orient
  $inst setLocation $start $row
  $inst setPlacementStatus PLACED
}
puts "eco: $cleared fill cells make room for the new cells"
check_placement -verbose

# CLOCK AND SCAN
# A new flop takes the clock leaf of its nearest peer and joins that peer's chain right behind it,
# so the shift path stays on one leaf.
proc distance {a b} {
  set pa [pin_point [$a findITerm CLK]]
  set pb [pin_point [$b findITerm CLK]]
  return [expr {abs([lindex $pa 0] - [lindex $pb 0]) + abs([lindex $pa 1] - [lindex $pb 1])}]
}

# The scan input behind a net, directly or behind buffers and pairs of inverters.
proc scan_follower {net} {
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {!$inverted && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$inverted ^ [string match INV* [$master getName]]}]]
        }
      }
    }
  }
  return ""
}

# The scan output port at the end of a chain, directly or behind buffers.
proc scan_port {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return ""
}

foreach entry $new_registers {
  lassign $entry inst peers
  set nearest ""
  foreach name $peers {
    set peer [$block findInst $name]
    if {$peer eq "NULL" || [[$peer findITerm SI] getNet] eq "NULL"} continue
    if {$nearest eq "" || [distance $inst $peer] < [distance $inst $nearest]} {
      set nearest $peer
    }
  }
  if {$nearest eq ""} {
    eco_fail "no scan peer for [$inst getName]"
  }
  [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
  set next [scan_follower [[$nearest findITerm QN] getNet]]
  if {$next eq ""} {
    eco_fail "the chain ends behind [$nearest getName]"
  }
  set link [$next getNet]
  $next disconnect
  [$inst findITerm SI] connect $link
  $next connect [[$inst findITerm QN] getNet]
  puts "eco: [$inst getName] on leaf [[[$inst findITerm CLK] getNet] getName], scan behind [$nearest getName]"
}

# CHAINS
# Each chain of the top is walked from its input port to its output port, and the count is
# reported the way the stitch reports it.
proc chain_length {bit} {
  set block [ord::get_db_block]
  set net [[$block findBTerm scan_in\[$bit\]] getNet]
  set length 0
  while {[set next [scan_follower $net]] ne ""} {
    incr length
    set net [[[$next getInst] findITerm QN] getNet]
    if {$length > 100000} {
      eco_fail "chain $bit loops"
    }
  }
  if {[scan_port $net] ne "scan_out\[$bit\]"} {
    eco_fail "chain $bit does not reach scan_out\[$bit\] after $length flops"
  }
  return $length
}

set total 0
foreach entry $::env(SCAN_CHAIN_MAP) {
  lassign [split $entry :] clock bit
  set length [chain_length $bit]
  puts "scan stitch: chain $bit on $clock holds $length flops"
  incr total $length
}
puts "scan stitch: $total flops on [llength $::env(SCAN_CHAIN_MAP)] chains"

# ROUTING
# Every net whose pins changed or moved loses its wires and is routed again.
global_connect
set touched 0
dict for {name pins} [net_shapes] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "eco: $touched nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_function_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ROUTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_function.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_function.spef
}
sta::set_scene ss
with_output_to_variable setup {report_worst_slack -max -digits 1}
sta::set_scene ff
with_output_to_variable hold {report_worst_slack -min -digits 1}
puts "eco: [string trim $setup] at ss, [string trim $hold] at ff"
puts "eco: [expr {[llength [$block getInsts]] - $start_cells}] cells more than at the start"

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
