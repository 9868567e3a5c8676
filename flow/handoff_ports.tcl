set design $::env(DESIGN)
set corner $::env(CHECK_CORNER)
set side $::env(CHECK_SIDE)
set platform $::env(PLATFORM_DIR)
set tag [string toupper $corner]
set delay [dict get {ss max ff min} $corner]

# LIBRARIES
foreach vt {LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*] {
    if {[string match *FAKE* $lib]} continue
    read_liberty $lib
  }
}
foreach lib [string map [list % $corner] $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# DESIGN
# The model is timed as the one instance of a wrapper with the design's own ports, taken from the
# handed-off netlist.
if {$side eq "model"} {
  set file [open $::env(NETLIST)]
  set text [read $file]
  close $file
  set ports [regexp -all -line -inline {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $text]
  set names [lmap {-> kind range name} $ports {set name}]
  set wrapper $::env(CHECK_DIR)/${design}_wrapper.v
  set file [open $wrapper w]
  puts $file "module ${design}_wrapper ([join $names {, }]);"
  foreach {-> kind range name} $ports {
    puts $file "  $kind $range$name;"
  }
  puts $file "  $design u_$design ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design ${design}_wrapper
} else {
  read_db $::env(RESULTS)/6_final.odb
  # The parasitics come ahead of the constraints, as in sign-off, so that at_mean_arrival picks its
  # reference register on the extracted tree.
  read_spef $::env(SPEF)
}

# CONSTRAINTS
# The model reads the copy from handoff_board_sdc.py, whose port budgets are on board clocks.
set clock_tree_built 1
read_sdc $::env(SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

set report [open $::env(REPORT) w]
puts $report "# $design $side $corner [dict get {max setup min hold} $delay]"

# REFERENCE REGISTERS
# The layout's budgets count from the early and late clock arrival at the register that at_mean_arrival
# picks, so the model's board clocks are given both.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
  if {$side eq "model"} continue
  set name [get_name $clock]
  set pin [lindex [at_mean_arrival $name] 3]
  if {$pin eq ""} {
    error "at_mean_arrival finds no register on $name"
  }
  with_output_to_variable arrival {report_arrival -digits 3 $pin}
  if {![regexp "\\($name \\^\\) r (\\S+):(\\S+)" $arrival -> early late]} {
    error "no rising arrival of $name at [get_full_name $pin]"
  }
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  puts $report [format "clock %s %.1f %.1f %.1f %s" $name [mean_clock_arrival $name] \
    [expr {$early - $rise}] [expr {$late - $rise}] [get_full_name $pin]]
}

# PORT SLACK
proc port_slacks {clock_ports delay} {
  set slacks {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set direction [get_property $port direction]
    set side_arg [expr {$direction eq "input" ? "-from" : "-to"}]
    set path [lindex [find_timing_paths $side_arg $port -path_delay $delay -sort_by_slack] 0]
    if {$path eq ""} {
      dict set slacks $name [list $direction - none]
      continue
    }
    set clock [get_property $path [expr {$direction eq "input" ? "endpoint_clock" : "startpoint_clock"}]]
    set clock [expr {$clock eq "" ? "-" : [get_name $clock]}]
    dict set slacks $name [list $direction $clock [format %.1f [get_property $path slack]]]
  }
  return $slacks
}

# Each slack is reported with its credit from clock reconvergence pessimism removal. In the layout an
# output earns it where its register shares tree with the reference register; a chip's own registers
# share none of the block's tree, and the model has none to share.
set slacks [port_slacks $clock_ports $delay]
set sta_crpr_enabled 0
set pessimistic [port_slacks $clock_ports $delay]
dict for {name values} $slacks {
  lassign $values direction clock slack
  if {$slack eq "none"} {
    puts $report "port $name $direction $clock none"
  } else {
    set credit [format %.1f [expr {$slack - [lindex [dict get $pessimistic $name] 2]}]]
    puts $report "port $name $direction $clock $slack $credit"
  }
}
puts $report "end [dict size $slacks] ports"
close $report
puts "handoff check: $design $side $corner, [dict size $slacks] ports"
