set block [ord::get_db_block]

# MACRO CLOCK GATES
# Each gate is fed from the net that feeds the leaf whose register stands nearest its SRAM's clock
# pin, among the leaves of the net it had before the tree. It stands 3.5 um into the row from that
# pin, between two M5 straps, as the 1.3 slice's SRAM buffers did.
proc register_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $inst
      }
    }
    if {[llength $registers]} {
      lappend leaves [list $net $registers]
    }
  }
  return $leaves
}

foreach entry $::detached_gate_pins {
  lassign $entry gate_name macro_name net_name
  set gate [$block findInst $gate_name]
  set macro [$block findInst $macro_name]
  set pin [[[$gate findITerm GCLK] getNet] getITerms]
  foreach iterm $pin {
    if {[$iterm getInst] eq $macro} {
      lassign [$iterm getAvgXY] found x y
    }
  }
  set best ""
  set best_distance 0
  foreach leaf [register_leaves [$block findNet $net_name]] {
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
    error "clock tree: no register leaf under $net_name for $gate_name"
  }
  set leaf_buffer [[$best getFirstDriverTerm] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  [$gate findITerm CLK] connect $feed
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  set box [$macro getBBox]
  set step [expr {round(3.5 * [$block getDbUnitsPerMicron])}]
  if {$x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {$x - $step}]
  } else {
    set x [expr {$x + $step}]
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts [format "clock tree: gate %s of %s from %s, beside %s" $gate_name $macro_name [$feed getName] \
    [$leaf_buffer getName]]
}

# The rest of the repair hook, with no SRAM clock pin of its own to hang.
source $::env(MCF_ROOT)/flow/cts_repair.tcl
