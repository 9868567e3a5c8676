set platform $::env(PLATFORM_DIR)

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# DISPLAY
# Supply straps would hide everything else, so they stay off. A placement is drawn as cell density
# and a routed layout as its wires on M5 and above, which show the buses and the clock tree.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(ROUTED)]} {
  foreach layer {M1 M2 M3 M4} {
    lappend options -display_option [list Layers/$layer false]
  }
  lappend options -display_option {Misc/Instances/Names false}
} else {
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    lappend options -display_option [list Layers/$layer false]
  }
  lappend options -display_option {{Heat Maps/Placement Density} true} -display_option {Misc/Instances/Names true}
}
lappend options -display_option {{Misc/Scale bar} true}
save_image -width 640 {*}$options $::env(IMAGE)
