set platform $::env(PLATFORM_DIR)

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
source $::env(EDITS)

# NEW CELLS
# Gates go in the first highlight group and flops in the second. The picture spans their bounding box
# with a margin, so the cells around them show how little the placement changed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach {names group} [list [lmap entry $eco_gates {lindex $entry 0}] 0 [lmap entry $eco_registers {lindex $entry 0}] 1] {
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "ERROR: new cell $name is not in the layout"
      exit 1
    }
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
    select -type Inst -name $name -highlight $group
  }
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set margin 12
set area [list [expr {[lindex $xs 0] / double($dbu) - $margin}] [expr {[lindex $ys 0] / double($dbu) - $margin}] \
  [expr {[lindex $xs end] / double($dbu) + $margin}] [expr {[lindex $ys end] / double($dbu) + $margin}]]
puts "new cells [llength $xs], area $area"

# DISPLAY
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} -display_option {{Misc/Scale bar} true}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -area $area -width 1000 {*}$options $::env(IMAGE)
exit
