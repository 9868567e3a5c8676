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
read_db $::env(RESULTS)/3_place.odb

# VIEWS
# No tree and no routes yet: ideal clocks and wires estimated from placement. The clock port gets no
# driving cell, or the model would count its delay into every arc.
set timing_views 1
read_sdc $::env(VIEW_SDC)
source $::env(MCF_ROOT)/flow/wire_rc.tcl
estimate_parasitics -placement
write_timing_model -library_name mcf_slice_$corner mcf_slice_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers mcf_slice.lef
}
puts "view $corner: placed slice, ideal clocks"
