proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform $::env(FLOW_HOME)/platforms/asap7
set odb [setting PATHS_ODB]
set def [setting PATHS_DEF]
set sdc [setting PATHS_SDC]
set report [setting PATHS_REPORT]
if {($odb eq "") == ($def eq "") || $sdc eq "" || $report eq ""} {
  error "timing paths: set PATHS_SDC, PATHS_REPORT and exactly one of PATHS_ODB and PATHS_DEF"
}

# LIBRARIES
suppress_message STA 1212
set libraries {}
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_*.lib*]] {
  if {![string match *FAKE* [file tail $file]]} {
    lappend libraries $file
  }
}
lappend libraries $platform/lib/NLDM/fakeram7_128x64.lib $platform/lib/NLDM/fakeram7_256x32.lib
foreach file [concat $libraries [setting PATHS_LIBS]] {
  read_liberty $file
}

# LAYOUT
if {$odb ne ""} {
  read_db $odb
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach file [concat $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                  $platform/lef/fakeram7_128x64.lef $platform/lef/fakeram7_256x32.lef [setting PATHS_LEFS]] {
    read_lef $file
  }
  read_def $def
}

# PARASITICS AND CONSTRAINTS
# The port budgets count from the mean clock arrival, which is measured while the SDC is read, so the
# extracted wires go in ahead of it. They are read again afterwards, because once an arrival has been
# asked for the timer keeps each net's reduced model, which a later set_load does not reach.
set spef [setting PATHS_SPEF]
proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
if {$spef ne ""} {
  read_parasitics $spef
}
if {![file readable /opt/signoff/sdc.tcl]} {
  error "timing paths: the constraints source /opt/signoff/sdc.tcl, which can't be read"
}
# Only a built tree may be marked as built, because the constraints' helper then propagates every clock.
set propagated [setting PATHS_PROPAGATED 0]
set ::clock_tree_built $propagated
read_sdc $sdc
if {$spef ne ""} {
  read_parasitics $spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
if {$propagated} {
  set_propagated_clock [all_clocks]
}
# The libraries count in ps, and the report is read in ns.
set_cmd_units -time ns

# FAILING ENDPOINTS
report_checks -path_delay max -group_path_count [setting PATHS_COUNT 100000] -endpoint_path_count 1 -slack_max 0 \
  -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 4 > $report
set stream [open $report]
set reported [regexp -all -line {slack \(VIOLATED\)$} [read $stream]]
close $stream
set failing [sta::endpoint_violation_count max]
if {$reported != $failing} {
  error "timing paths: $report holds $reported failing paths, but $failing endpoints fail"
}
puts "timing paths: $failing failing setup endpoints, worst slack [format %.4f [worst_slack -max]] ns, report $report"
