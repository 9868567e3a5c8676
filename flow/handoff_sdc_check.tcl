set design $::env(DESIGN)
set corner $::env(CHECK_CORNER)
set platform $::env(PLATFORM_DIR)
set tag [string toupper $corner]
set delay [dict get {ss max ff min} $corner]

# LIBRARIES
# This timer passes no rising edge through a clock gate whose ENA or SE is held at 1, which would
# leave every gated register untimed in shift mode. The gates' CLK to GCLK arc is therefore read
# without its when condition, as in sign-off.
set copies [file dirname $::env(REPORT)]/liberty_$corner
file mkdir $copies
foreach vt {LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*] {
    if {[string match *FAKE* $lib]} continue
    if {[string match *_SEQ_* $lib]} {
      set file [open $lib]
      set text [read $file]
      close $file
      set gates [regsub -all {(timing_type : combinational_fall;)\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      if {!$gates} {
        error "no clock gate arc with a when condition in $lib"
      }
      set lib $copies/[file tail $lib]
      set file [open $lib w]
      puts -nonewline $file $text
      close $file
      puts "handoff sdc check: $gates clock gate arcs read without their condition from [file tail $lib]"
    }
    read_liberty $lib
  }
}
foreach lib [string map [list % $corner] $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# DESIGN
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF)

# CONSTRAINTS
# Sign-off times on chip variation, with recovery, removal and clock gating checks. These are
# settings of the timer rather than constraints, so they are made here and not in the SDC.
read_sdc $::env(SDC)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# PORT PATHS
# Sign-off lists the worst path to every endpoint. The worst path from each input to each of its
# endpoints, and the worst path to each output, are listed here, so that a port's slack can be taken
# over exactly the paths that sign-off gives it.
set report [open $::env(REPORT) w]
puts $report "# $design $::env(MODE) $corner $delay"
set count 0
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output inout}} continue
  set name [get_full_name $port]
  puts $report [join [list port $name $direction] \t]
  set side_arg [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach path [find_timing_paths $side_arg $port -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    puts $report [join [list slack $end $start [format %.3f [get_property $path slack]]] \t]
    incr count
  }
}
puts $report "end $count paths"
close $report
puts "handoff sdc check: $design $::env(MODE) $corner, $count port paths"
