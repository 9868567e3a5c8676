source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
source $::env(ECO_EDITS)

proc eco_fail {message} {
  puts "eco: $message"
  exit 1
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set before [net_pins]
set start_cells [llength [$block getInsts]]

# The new wires are guided on the layers up to ECO_TOP_LAYER, so the masks above it are left as they
# were. This alone left them on M6 and M7, so the rewired nets are held there by net as well, below.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER)
global_route -start_incremental

# SPARES
# Each chosen spare leaves its kit's tie on the inputs that the patch uses, and its output gets a
# net of its own. Spares and their ties are dont_touch, which the edit lifts from the chosen ones.
proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco* $name]} {
      eco_fail "no net $name in the routed layout"
    }
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

foreach entry $eco_spares {
  lassign $entry name output connections
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "no spare $name"
  }
  $inst setDoNotTouch 0
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    if {$tie eq "NULL" || ![string match spare_* [$tie getName]]} {
      eco_fail "$name/$pin is not on a spare tie"
    }
    $tie setDoNotTouch 0
    $iterm disconnect
    $iterm connect [eco_net $net]
  }
  [$inst findITerm Y] connect [eco_net $output]
  puts "eco: $name ([[$inst getMaster] getName]) drives $output"
}

# ENDPOINTS
foreach entry $eco_endpoints {
  lassign $entry name pin net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "no register $name"
  }
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect [eco_net $net]
}
if {[llength [$block getInsts]] != $start_cells} {
  eco_fail "the cell count changed"
}
write_db $::env(RESULTS_DIR)/5_eco_edit.odb

# ROUTING
# Only the nets whose pins changed lose their wires, and they are routed again on the layers up to
# ECO_TOP_LAYER. The router may still move a few neighbours to make way. The fill and the cells stay.
set touched 0
set routed {}
dict for {name pins} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  puts "eco: route $name"
  lappend routed [$block findNet $name]
  incr touched
}
puts "eco: $touched nets to route again"

# The router moves clock wires to make way even where they are FIXED or dont_touch. Unless
# ECO_HOLD_CLOCKS is 0, the route therefore runs in a session of its own from the DEF, in which the
# clock nets are special, and the wires that it changed are read back from its DEF.
if {[info exists ::env(ECO_HOLD_CLOCKS)] && !$::env(ECO_HOLD_CLOCKS)} {
  foreach net $routed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set ::eco_routed $routed
  source $::env(ECO_ROUTE_TCL)
  global_route -end_incremental
  write_db $::env(RESULTS_DIR)/5_eco_grt.odb
  # The router keeps the flow's top layer, since below it it would route anew every net with wire above.
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_metal_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
} else {
  source $::env(MCF_ROOT)/flow/eco_clock_hold.tcl
}
if {[llength [$block getInsts]] != $start_cells} {
  eco_fail "the router changed the cell count"
}

# ROUTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_metal.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_metal.spef
}
sta::set_scene ss
with_output_to_variable setup {report_worst_slack -max -digits 1}
sta::set_scene ff
with_output_to_variable hold {report_worst_slack -min -digits 1}
puts "eco: [string trim $setup] at ss, [string trim $hold] at ff"

# The routed database is also the filled one, since the fill stays as it was.
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
