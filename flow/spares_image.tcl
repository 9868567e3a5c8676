set platform $::env(PLATFORM_DIR)

# Highlights are drawn only by the GUI (openroad -gui), and a picture without them would look like
# any other.
if {![gui::enabled]} {
  puts "ERROR: the spare picture needs openroad -gui"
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

# SPARE CELLS
# Gates go in the first highlight group, flops in the second and ties in the third.
set block [ord::get_db_block]
set counts {0 0 0}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [$inst getMaster]
  if {[$master isSequential]} {
    set group 1
  } elseif {[string match TIE* [$master getName]]} {
    set group 2
  } else {
    set group 0
  }
  select -type Inst -name [$inst getName] -highlight $group
  lset counts $group [expr {[lindex $counts $group] + 1}]
}
if {[lindex $counts 0] == 0 || [lindex $counts 1] == 0} {
  puts "ERROR: no spare gates or flops in $::env(DEF)"
  exit 1
}

# DISPLAY
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Misc/Instances/Names false} \
  -display_option {{Misc/Scale bar} true}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend options -display_option [list Layers/$layer false]
}
# The GUI writes nothing without an area when it has no window, and only warns, so the summary line
# follows a fresh file alone. AREA, in um, crops the die (the top's spine, say).
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
if {[info exists ::env(AREA)]} {
  set area $::env(AREA)
}
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1000}]
file delete -force $::env(IMAGE)
save_image -area $area -width $width {*}$options $::env(IMAGE)
if {![file exists $::env(IMAGE)]} {
  puts "ERROR: no picture written to $::env(IMAGE)"
  exit 1
}
puts "spare cells [lindex $counts 0] gates, [lindex $counts 1] flops, [lindex $counts 2] ties, picture $::env(IMAGE)"
exit
