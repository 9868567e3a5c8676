set block [ord::get_db_block]

# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by location before the tree was built, so many links join registers of
# two leaves and see their skew in shift mode. Each chain keeps its registers but takes them leaf by
# leaf: leaves in the order in which the chain first reached them, and registers within a leaf in
# their old order. That took the slice from 3,670 hold buffers to 2,560. A synchronizer's two stages
# stay together, so no chain ends on a first stage.
proc scan_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [string match BUF* $name]
}

# The next element of a chain behind a net: the scan flop whose SI hangs on it, or the chain's
# output port, directly or behind buffers and pairs of inverters that repair may have put in.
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
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {!$inverted && [[$iterm getMTerm] getName] eq "SI" && [string match SDF* $name]} {
        return $inst
      }
      if {[string match BUF* $name] || [string match INV* $name]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$inverted ^ [string match INV* $name]}]]
        }
      }
    }
    if {!$inverted} {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return $bterm
        }
      }
    }
  }
  return ""
}

proc scan_port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [scan_buffer [[lindex $loads 0] getInst]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# The port, or the input of its buffer, that reads a chain's last register.
proc scan_out_sink {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  set driver [$net getFirstDriverTerm]
  if {$driver ne "NULL" && [$driver getTypeName] eq "dbITerm" && [scan_buffer [$driver getInst]]
      && [llength [$net getITerms]] == 1} {
    return [[$driver getInst] findITerm A]
  }
  return $bterm
}

proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

set reordered 0
foreach entry $::env(SCAN_CHAIN_MAP) {
  lassign [split $entry :] clock bit

  # Walk the chain from its input to its output port.
  set chain {}
  set net [scan_port_net "scan_in\[$bit\]"]
  while 1 {
    set next [scan_follower $net]
    if {$next eq ""} {
      error "scan order: chain $bit stops after [llength $chain] registers"
    }
    if {[$next getTypeName] eq "dbBTerm"} {
      if {[$next getName] ne "scan_out\[$bit\]"} {
        error "scan order: chain $bit ends at [$next getName]"
      }
      break
    }
    if {$next in $chain} {
      error "scan order: chain $bit loops at [$next getName]"
    }
    lappend chain $next
    set net [[$next findITerm QN] getNet]
  }

  # Links of one register, or of a synchronizer's two stages.
  set links {}
  for {set index 0} {$index < [llength $chain]} {incr index} {
    set flop [lindex $chain $index]
    if {[regexp {(^|[./])meta(\$|\[|$)} [$flop getName]] && $index + 1 < [llength $chain]} {
      lappend links [list $flop [lindex $chain [incr index]]]
    } else {
      lappend links [list $flop]
    }
  }
  set leaves {}
  foreach link $links {
    dict lappend leaves [clock_leaf [lindex $link 0]] $link
  }
  set order {}
  dict for {leaf group} $leaves {
    lappend order {*}[join $group]
  }

  # Rewire the scan inputs in the new order, then the chain's output.
  set net [scan_port_net "scan_in\[$bit\]"]
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne $net} {
      $scan_input disconnect
      $scan_input connect $net
    }
    set net [[$flop findITerm QN] getNet]
  }
  set sink [scan_out_sink "scan_out\[$bit\]"]
  if {[$sink getNet] ne $net} {
    $sink disconnect
    $sink connect $net
  }
  puts "scan order: chain $bit on $clock, [llength $chain] registers on [dict size $leaves] leaves"
  incr reordered [llength $chain]
}

# Buffers and inverters that fed scan inputs alone now drive nothing. Spare cells drive nothing
# either, and they are dont_touch.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} continue
    set name [[$inst getMaster] getName]
    if {![string match BUF* $name] && ![string match INV* $name]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$out ne "NULL"} {
      odb::dbNet_destroy $out
    }
    incr removed
    set found 1
  }
}
puts "scan order: $reordered registers, $removed idle buffers and inverters removed"
