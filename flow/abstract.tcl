set corner $::env(VIEW_CORNER)
set platform $::env(PLATFORM_DIR)
set tag [string toupper $corner]

# LIBRARIES AND LAYOUT
foreach vt {LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*] {
    if {[string match *FAKE* $lib]} continue
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_db $::env(RESULTS)/6_final.odb

# VIEWS
# The clock port gets no driving cell here, or the model would count its delay into every arc.
set timing_views 1
set clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS)/6_final.spef
# The model carries the tree's own latency; the source latency stays out of it.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name mcf_slice_$corner mcf_slice_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers mcf_slice.lef
}
with_output_to_variable latency {report_clock_latency -digits 1}
regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency} $latency -> least most
puts "view $corner: clock latency $least to $most ps"
