set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)
set platform $::env(PLATFORM_DIR)
set out $::env(HANDOFF)
set tag [string toupper $corner]

# LIBRARIES AND LAYOUT
# Only this corner's libraries are loaded, since with several corners every view gets the slow
# clock-to-output.
foreach vt {LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*] {
    if {[string match *FAKE* $lib]} continue
    read_liberty $lib
  }
}
foreach lib [string map [list % $corner] $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(RESULTS)/6_final.odb

# TIMING VIEW
# The clock port gets no driving cell here, or the model would count its delay into every arc.
set timing_views 1
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
# The model carries the tree's own latency; the source latency stays out of it.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
foreach clock [all_clocks] {
  with_output_to_variable latency {report_clock_latency -clock $clock -digits 1}
  regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency} $latency -> least most
  puts "handoff $design $corner: [get_name $clock] latency $least to $most ps"
}

# ABSTRACT AND NETLISTS
# These don't depend on the corner, so only the SS session writes them. The plain netlist leaves out
# cells without a signal pin (taps, fillers, decaps), as the flow's own does; the one with supplies
# keeps every cell, for a comparison against the layout.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef

  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set signal 1
          break
        }
      }
      if {!$signal} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/$design.v
  write_verilog -include_pwr_gnd $out/$design.pg.v
  puts "handoff $design: [llength $physical] masters without signal pins left out of $design.v"
}
