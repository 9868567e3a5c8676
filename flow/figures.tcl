proc text_of {command} {
  with_output_to_variable text {uplevel #0 $command}
  return $text
}

proc first_number {pattern text} {
  if {[regexp $pattern $text -> value]} {
    return $value
  }
  return "-"
}

proc stage_figures {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* $name]} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {![string match FILLER* $name] && ![string match DECAP* $name]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  set figures [list stage $stage cells $cells cell_area_um2 [format %.1f $cell_area] \
    utilization_pct [format %.1f [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]]

  sta::set_scene ss
  lappend figures setup_wns_ss_ps [first_number {worst slack max (\S+)} [text_of {report_worst_slack -max -digits 1}]]
  lappend figures setup_tns_ss_ps [first_number {tns max (\S+)} [text_of {report_tns -max -digits 1}]]
  sta::set_scene ff
  lappend figures hold_wns_ff_ps [first_number {worst slack min (\S+)} [text_of {report_worst_slack -min -digits 1}]]
  sta::set_scene ss

  # Skew and insertion count the registers' late arrivals at SS, without the clock gates, whose pins
  # sit at the root, and without the macros, which are listed on their own.
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [$inst getName] 1
    }
  }
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} continue
    set name [get_name $clock]
    set registers {}
    set macro_arrivals {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF"} continue
      if {[dict exists $macros [get_full_name [$pin instance]]]} {
        lappend macro_arrivals $arrival
      } else {
        lappend registers $arrival
      }
    }
    if {![llength $registers]} continue
    set least [tcl::mathfunc::min {*}$registers]
    set most [tcl::mathfunc::max {*}$registers]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    lappend figures skew_${name}_ps [format %.1f [expr {$most - $least}]]
    lappend figures insertion_${name}_ps [format "%.1f (%.1f..%.1f)" $mean $least $most]
    if {[llength $macro_arrivals]} {
      lappend figures macro_clock_${name}_ps [format "%.1f..%.1f" [tcl::mathfunc::min {*}$macro_arrivals] \
        [tcl::mathfunc::max {*}$macro_arrivals]]
    }
  }

  set text ""
  foreach {key value} $figures {
    append text [format "%-22s %s\n" $key $value]
  }
  puts -nonewline $text
  if {[info exists ::env(FIGURES_DIR)]} {
    file mkdir $::env(FIGURES_DIR)
    set out [open $::env(FIGURES_DIR)/$stage.txt w]
    puts -nonewline $out $text
    close $out
  }
}

# The stock flow's hooks source this file with FIGURES_STAGE set.
if {[info exists ::env(FIGURES_STAGE)]} {
  stage_figures $::env(FIGURES_STAGE)
}
