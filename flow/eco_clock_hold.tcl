# CLOCK NETS
# A clock net has the clock type, or a driver that the timer finds in a clock network.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  foreach iterm [$net getITerms] {
    if {$clock || ![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set clock [expr {$pin ne "" && [llength [get_property $pin clocks]] > 0}]
  }
  if {$clock} {
    lappend held [$net getName]
  }
}
if {[llength $held] == 0} {
  eco_fail "no clock nets found to hold"
}
foreach net $routed {
  if {[lsearch -exact $held [$net getName]] >= 0} {
    eco_fail "the ECO changes the pins of clock net [$net getName]"
  }
}

# HELD ROUTE
set file [open $::env(RESULTS_DIR)/5_eco_held.txt w]
puts $file [join $held "\n"]
close $file
set file [open $::env(RESULTS_DIR)/5_eco_routed.txt w]
foreach net $routed {
  puts $file [$net getName]
}
close $file
write_def $::env(RESULTS_DIR)/5_eco_edit.def
if {[catch {exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
       $::env(MCF_ROOT)/flow/eco_held_route.tcl >& $::env(LOG_DIR)/5_5_eco_held_route.log}]} {
  eco_fail "the held route stopped, see 5_5_eco_held_route.log"
}
puts "eco: [llength $held] clock nets held out of the route"

proc def_nets {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set first [string first "\nNETS " $text]
  set last [string first "\nEND NETS" $text $first]
  if {$first < 0 || $last < 0} {
    eco_fail "no nets in $path"
  }
  set nets {}
  foreach entry [lrange [split [string map {"\n    - " \x01} [string range $text $first $last]] \x01] 1 end] {
    dict set nets [lindex [split $entry] 0] $entry
  }
  return $nets
}

proc violations {path} {
  set file [open $path]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# WIRES READ BACK
# Every net whose DEF entry the held route changed gets its wire from that entry. A statement is a
# layer, TAPER on a net with a non-default rule, points, and a patch or a via.
set tech [[ord::get_db] getTech]
set before [def_nets $::env(RESULTS_DIR)/5_eco_edit.def]
set after [def_nets $::env(RESULTS_DIR)/5_eco_held_route.def]
set changed 0
dict for {name entry} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $entry} continue
  set net [$block findNet $name]
  if {$net eq "NULL" || [lsearch -exact $held $name] >= 0} {
    eco_fail "the held route changed net $name"
  }
  set rule [$net getNonDefaultRule]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
  set start [string first "+ ROUTED " $entry]
  if {$start < 0} continue
  set wiring [string trimright [string trim [string range $entry [expr {$start + 9}] end]] " ;\n"]
  if {[string first "+ " $wiring] >= 0} {
    eco_fail "net $name has more than a wiring after ROUTED"
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  regsub -all {\s+} $wiring " " wiring
  foreach statement [split [string map {" NEW " \x01} $wiring] \x01] {
    set words [lassign [split [string trim $statement]] layer_name]
    set layer [$tech findLayer $layer_name]
    if {[lindex $words 0] eq "TAPER" || $rule eq "NULL"} {
      set words [lsearch -all -inline -not -exact $words TAPER]
      $encoder newPath $layer ROUTED
    } else {
      $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
    }
    while {[llength $words] > 0} {
      set words [lassign $words word]
      if {$word eq "("} {
        set words [lassign $words x y close]
        if {$close ne ")"} {
          eco_fail "net $name has a point that is not x and y: $statement"
        }
        if {$x ne "*"} {
          set last_x $x
        }
        if {$y ne "*"} {
          set last_y $y
        }
        $encoder addPoint $last_x $last_y
      } elseif {$word eq "RECT"} {
        set words [lassign $words open x1 y1 x2 y2 close]
        $encoder addRect $x1 $y1 $x2 $y2
      } elseif {[set via [$tech findVia $word]] ne "NULL"} {
        $encoder addTechVia $via
      } elseif {[set via [$block findVia $word]] ne "NULL"} {
        $encoder addVia $via
      } else {
        eco_fail "net $name has a statement that is not read back: $statement"
      }
    }
  }
  $encoder end
}

# The database must now hold exactly the wires of the held route.
write_def $::env(RESULTS_DIR)/5_route.def
set after_read [def_nets $::env(RESULTS_DIR)/5_route.def]
if {$after_read ne $after} {
  eco_fail "the wires read back differ from those of the held route"
}
set routed_violations [violations $::env(REPORTS_DIR)/5_eco_metal_drc.rpt]
set final_violations [violations $::env(REPORTS_DIR)/5_eco_held_drc.rpt]
puts "eco: $changed nets read back from the held route"
puts "eco: $routed_violations violations left by the router, $final_violations in the check of the held wires put back"
