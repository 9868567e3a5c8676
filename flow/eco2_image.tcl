set platform $::env(PLATFORM_DIR)

# Highlights are drawn only by the GUI (openroad -gui).
if {![gui::enabled]} {
  puts "ERROR: the ECO picture needs openroad -gui"
  exit 1
}

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
source $::env(EDITS)

# USED SPARES AND NEW WIRES
# The spares that the ECO uses go in the first highlight group, the nets of their outputs in the second
# and the existing nets that were rewired in the third. The picture spans the spares and every pin of
# those nets, with a margin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set xs {}
set ys {}
set new_nets {}
foreach entry $eco_spares {
  lassign $entry name output connections
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$block findNet $output] eq "NULL"} {
    puts "ERROR: spare $name or net $output is not in the layout"
    exit 1
  }
  select -type Inst -name $name -highlight 0
  select -type Net -name $output -highlight 1
  lappend new_nets $output
  foreach {pin net} $connections {
    select -type Net -name $net -highlight 2
  }
}
foreach name $new_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set margin 12
set area [list [expr {[lindex $xs 0] / double($dbu) - $margin}] [expr {[lindex $ys 0] / double($dbu) - $margin}] \
  [expr {[lindex $xs end] / double($dbu) + $margin}] [expr {[lindex $ys end] / double($dbu) + $margin}]]

# DISPLAY
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Misc/Instances/Names false} \
  -display_option {{Misc/Scale bar} true}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend options -display_option [list Layers/$layer false]
}
file delete -force $::env(IMAGE)
save_image -area $area -width 1600 {*}$options $::env(IMAGE)
if {![file exists $::env(IMAGE)]} {
  puts "ERROR: no picture written to $::env(IMAGE)"
  exit 1
}
puts "eco picture [llength $eco_spares] spares, [llength $new_nets] new nets, area $area, picture $::env(IMAGE)"
exit
