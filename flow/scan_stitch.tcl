set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NET HELPERS
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstDriverTerm]
    if {$driver eq "NULL" || [$driver getTypeName] ne "dbITerm"} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach name {CLK A} {
      set pin [$inst findITerm $name]
      if {$pin ne "NULL"} {
        set next $pin
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc scan_input_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  # Look through the port buffer that placement put in.
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc scan_output_sink {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return $bterm
  }
  set driver [$net getFirstDriverTerm]
  if {$driver ne "NULL" && [$driver getTypeName] eq "dbITerm"} {
    set inst [$driver getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1} {
      return [$inst findITerm A]
    }
  }
  return $bterm
}

proc move_sink {sink net} {
  set old [$sink getNet]
  if {$old ne "NULL"} {
    $sink disconnect
    # The tie that held the output low goes once nothing reads it.
    set readers [llength [$old getBTerms]]
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr readers
      }
    }
    if {$readers == 0} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      if {[llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
  }
  $sink connect $net
}

# FLOPS BY CLOCK
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [clock_source [$inst findITerm CLK]]
  dict lappend flops $clock $inst
}
dict for {clock insts} $flops {
  puts "scan stitch: [llength $insts] scan flops on '$clock'"
}

# SYNCHRONIZERS
# A first stage is followed by the flop that its output feeds, its second stage.
set second_stage {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {![regexp {(^|[./])meta(\$|\[|$)} [$inst getName]]} continue
  set out [[$inst findITerm QN] getNet]
  set follower ""
  foreach load [$out getITerms] {
    set next [$load getInst]
    if {$next eq $inst || ![$load isInputSignal]} continue
    set master [[$next getMaster] getName]
    if {[string match INV* $master] || [string match BUF* $master]} {
      foreach final [[[$next findITerm Y] getNet] getITerms] {
        if {[$final getMTerm] ne "NULL" && [[$final getMTerm] getName] eq "D"} {
          set follower [$final getInst]
        }
      }
    } elseif {[[$load getMTerm] getName] eq "D"} {
      set follower $next
    }
  }
  if {$follower eq ""} {
    error "scan stitch: first stage [$inst getName] feeds no second stage"
  }
  dict set second_stage $inst $follower
}

# CHAINS
# SCAN_CHAIN_MAP pairs each chain's scan_in bit with its clock, as in "clk:0 clk:1 reg_clk:33".
# A clock's chains are cut from one serpentine walk over its flops, in bands of 10 um from north
# to south, and a synchronizer's two stages stay together as one link.
set band [expr {10 * $dbu}]
set chains {}
foreach entry $::env(SCAN_CHAIN_MAP) {
  lassign [split $entry :] clock bit
  dict lappend chains $clock $bit
}

set stitched 0
dict for {clock bits} $chains {
  if {![dict exists $flops $clock]} {
    error "scan stitch: no scan flops on $clock"
  }
  set followers [dict values $second_stage]
  set links {}
  foreach inst [dict get $flops $clock] {
    if {$inst in $followers} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {-$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    set link [list $inst]
    if {[dict exists $second_stage $inst]} {
      lappend link [dict get $second_stage $inst]
    }
    lappend links [list $row $key $link]
  }
  set order {}
  foreach link [lsort -integer -index 0 [lsort -integer -index 1 $links]] {
    lappend order {*}[lindex $link 2]
  }

  set count [llength $bits]
  set total [llength $order]
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set bit [lindex $bits $index]
    set stop [expr {($index + 1) * $total / $count}]
    # A chain that would end inside a synchronizer takes the second stage too.
    if {$stop < $total && [dict exists $second_stage [lindex $order [expr {$stop - 1}]]]} {
      incr stop
    }
    set net [scan_input_net "scan_in\[$bit\]"]
    for {set position $start} {$position < $stop} {incr position} {
      set inst [lindex $order $position]
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      }
    }
    move_sink [scan_output_sink "scan_out\[$bit\]"] $net
    puts "scan stitch: chain $bit on $clock holds [expr {$stop - $start}] flops"
    incr stitched [expr {$stop - $start}]
    set start $stop
  }
}
puts "scan stitch: $stitched flops on [llength $::env(SCAN_CHAIN_MAP)] chains"
