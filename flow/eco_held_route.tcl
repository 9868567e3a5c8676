read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_eco_edit.def
set block [ord::get_db_block]

proc read_names {path} {
  set file [open $path]
  set names [split [string trim [read $file]] "\n"]
  close $file
  return $names
}

# HELD NETS
# Each held net becomes special, with its shapes as special wires, which the router routes around
# and never moves. Its own wire is detached and put back after the route.
set kept {}
foreach name [read_names $::env(RESULTS_DIR)/5_eco_held.txt] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      continue
    }
    # A via is placed by its origin, which lies off its box by the box of its definition.
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    set box [$via getBBox]
    odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
  }
  $wire detach
  $net setSpecial
  lappend kept $net $wire
}
puts "eco: [expr {[llength $kept] / 2}] clock nets held as special nets"

# ROUTING
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER)
global_route -start_incremental
set routed {}
foreach name [read_names $::env(RESULTS_DIR)/5_eco_routed.txt] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend routed $net
}
set ::eco_routed $routed
source $::env(ECO_ROUTE_TCL)
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_metal_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# HELD NETS BACK
foreach {net wire} $kept {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  $wire attach $net
}
drt::check_drc -output_file $::env(REPORTS_DIR)/5_eco_held_drc.rpt
write_def $::env(RESULTS_DIR)/5_eco_held_route.def
