# gatesyn tools/synth.tcl TOP OUT_DIR SDC SOURCES..
lassign $argv top out_dir sdc
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out_dir

set_thread_count 8

# LIBRARIES
# LVT comes first, so it sets the units and is the main flavour. Macros come last, since their views are in ns.
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
read_liberty $lib_dir/fakeram7_128x64.lib $lib_dir/fakeram7_256x32.lib
# Hardened blocks come in as the slow views of their placed layout.
set blocks [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : {}}]
if {[llength $blocks]} {
  read_liberty {*}$::env(BLOCK_LIBS)
  read_lef -library {*}$::env(BLOCK_LEFS)
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef -library $platform/lef/fakeram7_128x64.lef $platform/lef/fakeram7_256x32.lef

# CELL CHOICE
# Flops without a scan twin are barred, so the scan swap after the floorplan finds a twin for every flop.
# The asynchronous flop stays free for the two reset synchronizers, which are kept off the chains.
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL*}
# Flops, latches and clock gates stay LVT, and SLVT is used only where timing asks for it.
lappend barred *DFF*_SL ICG*_SL
set_dont_use $barred
set_layout_estimate -figures {leak_price 0.25}

# SOURCES
set boxes {}
foreach block $blocks {
  lappend boxes -blackbox $block
}
read_rtl -top $top {*}$boxes {*}$sources

# REGISTERS
# Registers keep their names and their polarity, so the sign-off register check and eqcheck can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc
set_dont_touch [get_cells -hierarchical *u_icg]

# SYNTHESIS
synthesize -stages $out_dir/stages

# RESULTS
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/$top.v
