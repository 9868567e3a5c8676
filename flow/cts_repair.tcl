set block [ord::get_db_block]

# MACRO CLOCK PINS
# Each SRAM clock pin gets a buffer of its own beside it, fed from the net that feeds the leaf whose
# register stands nearest, among the leaves of the net it had before the tree and with the same
# polarity. The buffer (MACRO_CLOCK_BUFFER) drives one pin only, so the SRAM is clocked a little
# ahead of the registers around it, which eases its 50 ps of hold, and the 25 fF of its clock pin
# slows no branch of the tree.
proc clock_leaves {net} {
  set leaves {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[string match BUF* $name] || [string match INV* $name]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$inverted ^ [string match INV* $name]}]]
        }
      } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $inst
      }
    }
    if {[llength $registers] && !$inverted} {
      lappend leaves [list $net $registers]
    }
  }
  return $leaves
}

if {![info exists ::detached_clock_pins]} {
  set ::detached_clock_pins {}
}
set index 0
foreach entry $::detached_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf [clock_leaves [$block findNet $net_name]] {
    lassign $leaf net registers
    foreach register $registers {
      lassign [$register getLocation] rx ry
      set distance [expr {abs($rx - $x) + abs($ry - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "clock tree: no register leaf under $net_name for $inst_name"
  }
  set leaf_buffer [[$best getFirstDriverTerm] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)] clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  # The buffer stands 3.5 um into the row, between two M5 straps, and not at the row's end beside the
  # macro, where only one strap feeds its rails and its current gave the slice's worst drop.
  set box [$inst getBBox]
  set step [expr {round(3.5 * [$block getDbUnitsPerMicron])}]
  if {$x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {$x - $step}]
  } else {
    set x [expr {$x + $step}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s/%s on its own buffer from %s, beside %s" $inst_name $pin_name [$feed getName] \
    [$leaf_buffer getName]]
  incr index
}
global_connect
detailed_placement

# SCAN ORDER
source $::env(MCF_ROOT)/flow/scan_reorder.tcl

# PORT BUDGETS
# The SDC is read again behind the tree, so each port's budget counts from the mean arrival at the
# registers. SDC_FILE is gone by this step, so the config passes the path as TREE_SDC_FILE.
# PORT_HOLD_MARGIN, where a level sets it, shortens the SDC's hold budgets at its inputs for the
# repairs that follow (the SDC says which and why); sign-off reads the budgets unshortened.
set ::clock_tree_built 1
if {[info exists ::env(PORT_HOLD_MARGIN)]} {
  set ::port_hold_margin $::env(PORT_HOLD_MARGIN)
}
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PORT BUFFERS
# The cell that placement put at each port stays. Setup repair took three of them out at the top's
# register port, and sign-off wants a buffer between every switching port and its logic.
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set cells [$net getITerms]
  if {[llength $cells] != 1} continue
  set inst [[lindex $cells 0] getInst]
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master] || [string match INV* $master]} {
    set_dont_touch [get_cells [$inst getName]]
    incr kept
  }
}
puts "port buffers: $kept kept"

# REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement
check_placement

# FIGURES
source $::env(MCF_ROOT)/flow/figures.tcl
