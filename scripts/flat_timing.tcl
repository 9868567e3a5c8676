# LIBRARIES
foreach file $::env(FLAT_LIBERTY) {
  read_liberty $file
}

# NETLISTS
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

set blocks [get_cells -quiet -filter "ref_name == $::env(FLAT_BLOCK)" *]
if {[llength $blocks] == 0} {
  error "flat timing: $::env(FLAT_TOP) holds no $::env(FLAT_BLOCK)"
}

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach block $blocks {
  read_spef -path [get_full_name $block] $::env(FLAT_BLOCK_SPEF)
}

# Drivers without a load are left out of the count, since extraction gives their nets no parasitics.
# The fanout also holds the driver's own cell pins where Liberty has an arc between two outputs (FAx1).
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare [dict create unannotated {} partially {}]
set kind unannotated
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated} $name -> partially]} {
    set kind [expr {$partially eq "" ? "unannotated" : "partially"}]
    continue
  }
  if {$name eq ""} continue
  set driver [get_pins -quiet $name]
  set cell ""
  if {[llength $driver]} {
    set cell [get_full_name [get_cells -of_objects $driver]]/
  } else {
    set driver [get_ports -quiet $name]
  }
  if {![llength $driver]} {
    dict lappend bare $kind $name
    continue
  }
  foreach load [get_fanout -from $driver -flat -pin_levels 1] {
    set load_name [get_full_name $load]
    if {$load_name ne $name && ($cell eq "" || [string first $cell $load_name] != 0)} {
      dict lappend bare $kind $name
      break
    }
  }
}

# CONSTRAINTS
# The port budgets count from the mean arrival of the built tree, which the constraints' helper
# gives only once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
# The memories have a typical view only. The slice's constraints derate them by 10%, and the top's
# name no memory, so the derates are set again here.
set memories [get_lib_cells -quiet */fakeram7_*]
if {[llength $memories]} {
  set_timing_derate -early 0.90 -cell_delay $memories
  set_timing_derate -late 1.10 -cell_delay $memories
}

# SLACK
with_output_to_variable setup { report_worst_slack -max -digits 2 }
with_output_to_variable hold { report_worst_slack -min -digits 2 }
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 2
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 2
}

# CLOCK ARRIVAL AT EVERY SINK
# Flops of both levels and the memories' clock pins count alike, by the latest and by the earliest
# arrival, so the spread holds no derate between two sinks.
set clock [get_clocks $::env(FLAT_CLOCK)]
set block_names [lmap block $blocks { get_full_name $block }]
set kinds [dict create top 0 block 0 memory 0]
set unreached {}
set spread [dict create]
foreach pin [all_registers -clock_pins] {
  if {$clock ni [get_property $pin clocks]} continue
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  if {[string match fakeram* [get_property $cell ref_name]]} {
    dict incr kinds memory
  } elseif {[lindex [split [get_full_name $cell] /] 0] in $block_names} {
    dict incr kinds block
  } else {
    dict incr kinds top
  }
  foreach edge {max min} {
    set arrival [get_property $pin arrival_${edge}_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      lappend unreached $name
      break
    }
    if {![dict exists $spread $edge]} {
      dict set spread $edge [list $arrival $name $arrival $name]
      continue
    }
    lassign [dict get $spread $edge] first first_name last last_name
    if {$arrival < $first} {
      set first $arrival
      set first_name $name
    }
    if {$arrival > $last} {
      set last $arrival
      set last_name $name
    }
    dict set spread $edge [list $first $first_name $last $last_name]
  }
}

# FIGURES
with_output_to_variable units { report_units }
set figures [open $::env(FLAT_FIGURES) w]
puts $figures "session $::env(FLAT_SESSION)"
puts $figures "instances [llength $blocks]"
puts $figures "units [string trim [lindex [split [string trim $units] \n] 0]]"
dict for {kind names} $bare {
  puts $figures "$kind [llength $names]"
  foreach name [lrange $names 0 2] {
    puts $figures "${kind}_driver $name"
  }
}
puts $figures "setup [string trim $setup]"
puts $figures "hold [string trim $hold]"
dict for {kind count} $kinds {
  puts $figures "sinks $kind $count"
}
puts $figures "unreached [llength $unreached]"
foreach name [lrange $unreached 0 4] {
  puts $figures "unreached_sink $name"
}
dict for {edge values} $spread {
  lassign $values first first_name last last_name
  puts $figures "arrival $edge first $first $first_name"
  puts $figures "arrival $edge last $last $last_name"
}
puts $figures "end"
close $figures

set report [open $::env(FLAT_PATHS) w]
puts $report $paths
close $report
