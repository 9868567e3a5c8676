source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# ROUTED TIMING
# The extraction reaches the timer through a SPEF read for each corner, since in a session of two
# corners it annotates neither by itself.
define_process_corner -ext_model_index 0 X
proc extract_routed {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
  }
}
extract_routed

proc routed_misses {} {
  sta::set_scene ss
  with_output_to_variable setup {report_worst_slack -max -digits 1}
  sta::set_scene ff
  with_output_to_variable hold {report_worst_slack -min -digits 1}
  regexp {worst slack max (\S+)} $setup -> setup
  regexp {worst slack min (\S+)} $hold -> hold
  with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
  set limits [regexp -all -line {VIOLATED} $limits]
  puts "eco: setup $setup ps at ss, hold $hold ps at ff, $limits slew or load violations"
  set misses {}
  if {$limits > 0} {
    lappend misses limits
  }
  if {$setup < 0} {
    lappend misses setup
  }
  if {$hold < 0} {
    lappend misses hold
  }
  return $misses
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
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# REPAIR
# Nothing is touched while the routed layout meets timing, so the stage costs one extraction. Only
# the kinds of check that fail are repaired, and setup by a few cells at a time, so the routed
# layout keeps its sizes.
set misses [routed_misses]
if {[llength $misses]} {
  set before [net_shapes]
  remove_fillers
  global_route -start_incremental
  if {"limits" in $misses} {
    repair_design_helper
  }
  if {"setup" in $misses} {
    repair_timing -setup -sequence sizeup,buffer -skip_pin_swap -setup_margin 0 -verbose
  }
  if {"hold" in $misses} {
    repair_timing -hold -skip_size_down -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  }
  detailed_placement
  check_placement -verbose

  # Every net whose pins changed or moved loses its wires and is routed again.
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
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  extract_routed
  routed_misses
}

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
