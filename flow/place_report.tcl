set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)

# DESIGN
foreach lib [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*] \
                    [glob $platform/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*]] {
  if {[string match *FAKE* $lib]} continue
  read_liberty $lib
}
foreach lib [glob -nocomplain $platform/lib/NLDM/fakeram7_128x64.lib $platform/lib/NLDM/fakeram7_256x32.lib] {
  read_liberty $lib
}
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(RESULTS)/3_place.odb
# The level's functional constraints, the grade's where a grade is built.
read_sdc $::env(PLACE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# LAYOUT
write_def $design.def
set block [ord::get_db_block]
set counts {}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [$master getType]
  if {[string match TAPCELL* [$master getName]]} {
    set kind TAP
  }
  dict incr counts $kind
  if {$kind eq "CORE"} {
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set report [open layout.rpt w]
puts $report "instances by kind: $counts"
puts $report [format "placed cell area: %.1f um2 (without taps)" [expr {$area / $dbu / $dbu}]]
puts $report [format "core area: %.1f um2" $core_area]
close $report
report_design_area

# TIMING
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > paths.rpt
report_checks -path_delay max -group_path_count 400 -format end -digits 1 > endpoints.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > electrical.rpt

# SLACK BY UNIT
# Units are the first two levels of a register's name; cells that no unit owns count as the level's own.
proc unit_of {pin} {
  set inst [$pin instance]
  if {$inst eq "NULL" || [get_full_name $inst] eq ""} {
    return "(ports)"
  }
  set parts [split [get_full_name $inst] .]
  if {[llength $parts] == 1} {
    if {[get_property $inst is_macro]} {
      return [lindex $parts 0]
    }
    return "($::design)"
  }
  return [join [lrange $parts 0 [expr {min(2, [llength $parts] - 1) - 1}]] .]
}
set by_end {}
set by_pair {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 200] {
  set slack [get_property $path slack]
  set start [unit_of [get_property $path startpoint]]
  set end [unit_of [get_property $path endpoint]]
  dict lappend by_end $end $slack
  set pair "$start -> $end"
  if {![dict exists $by_pair $pair] || $slack < [dict get $by_pair $pair]} {
    dict set by_pair $pair $slack
  }
}
set report [open units.rpt w]
puts $report [format "%-44s %10s %10s" "endpoint unit" "worst ps" "under 200"]
foreach end [lsort [dict keys $by_end]] {
  set slacks [dict get $by_end $end]
  puts $report [format "%-44s %10.1f %10d" $end [tcl::mathfunc::min {*}$slacks] [llength $slacks]]
}
puts $report ""
puts $report [format "%-70s %10s" "from -> to" "worst ps"]
foreach pair [lsort -real -index end [lmap {pair slack} $by_pair {list $pair $slack}]] {
  puts $report [format "%-70s %10.1f" [lindex $pair 0] [lindex $pair 1]]
}
close $report

# MACRO PATHS
set macros [get_cells -filter "ref_name =~ fakeram7_*"]
if {[llength $macros]} {
  report_checks -path_delay max -from $macros -group_path_count 20 -digits 1 > macro_reads.rpt
  report_checks -path_delay max -to [get_pins -of_objects $macros -filter "direction == input"] \
    -group_path_count 20 -digits 1 > macro_writes.rpt
}

# PORT PATHS
set displacement [get_ports -quiet disp_*]
if {[llength $displacement]} {
  report_checks -path_delay max -through $displacement -group_path_count 10 -digits 1 > disp_ports.rpt
}
report_checks -path_delay max -from [all_inputs] -group_path_count 10 -digits 1 > inputs.rpt
report_checks -path_delay max -to [all_outputs] -group_path_count 10 -digits 1 > outputs.rpt

# FLOW MODE
# The flow itself leaves scan_en free, so shift paths are also timed at the core clock.
unset_case_analysis [get_ports scan_en]
puts "flow mode, scan_en free:"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1 > flow_mode_paths.rpt

# CONGESTION
global_route -allow_congestion -congestion_report_file congestion.rpt -verbose
