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
# Rails, straps and wires would hide the placement, so only macros and the cell density are drawn.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
lappend options -display_option {{Heat Maps/Placement Density} true}
lappend options -display_option {Misc/Instances/Names true} -display_option {{Misc/Scale bar} true}
save_image -width 640 {*}$options $::env(IMAGE)
