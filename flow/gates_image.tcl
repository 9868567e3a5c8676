set platform $::env(PLATFORM_DIR)

# Highlights are drawn only by the GUI (openroad -gui).
if {![gui::enabled]} {
  puts "ERROR: the gate picture needs openroad -gui"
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

# CLOCK GATES
# The SRAM gates go in the first highlight group with their gated nets in the second, and the slice's
# root gates in the third.
set block [ord::get_db_block]
set sram_gates 0
set root_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set sram 0
  foreach iterm [$gated getITerms] {
    if {[[$iterm getInst] isBlock]} {
      set sram 1
    }
  }
  if {$sram} {
    select -type Inst -name [$inst getName] -highlight 0
    select -type Net -name [$gated getName] -highlight 1
    incr sram_gates
  } else {
    select -type Inst -name [$inst getName] -highlight 2
    incr root_gates
  }
}
if {$sram_gates == 0} {
  puts "ERROR: no SRAM clock gate in $::env(DEF)"
  exit 1
}

# DISPLAY
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Misc/Instances/Names false} \
  -display_option {{Misc/Scale bar} true}]
foreach layer {M1 M2 M3 M6 M7 M8 M9} {
  lappend options -display_option [list Layers/$layer false]
}
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
file delete -force $::env(IMAGE)
save_image -area $area -width 1000 {*}$options $::env(IMAGE)
if {![file exists $::env(IMAGE)]} {
  puts "ERROR: no picture written to $::env(IMAGE)"
  exit 1
}
puts "clock gates $sram_gates at SRAMs, $root_gates at the root, picture $::env(IMAGE)"
exit
