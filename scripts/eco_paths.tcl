# LIBRARIES
foreach file $::env(ECO_LIBERTY) {
  read_liberty $file
}

# NETLISTS
# Flat, the slices come as netlists with their own parasitics; at the top's level, as their views.
set flat [expr {$::env(ECO_BLOCK_NETLIST) ne ""}]
if {$flat} {
  read_verilog $::env(ECO_BLOCK_NETLIST)
}
read_verilog $::env(ECO_TOP_NETLIST)
link_design mcf
read_spef $::env(ECO_TOP_SPEF)
if {$flat} {
  foreach block [get_cells -filter "ref_name == mcf_slice" *] {
    read_spef -path [get_full_name $block] $::env(ECO_BLOCK_SPEF)
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set memories [get_lib_cells -quiet */fakeram7_*]
if {[llength $memories]} {
  set_timing_derate -early 0.90 -cell_delay $memories
  set_timing_derate -late 1.10 -cell_delay $memories
}

# NEW PATHS
# The worst setup and hold path through each net that the ECO gave a spare's output. Hold is false
# from the held register-port words, so some nets have no hold path.
set nets [lsort [lmap net [get_nets eco2_*] {get_full_name $net}]]
if {![llength $nets]} {
  error "eco paths: no ECO nets in $::env(ECO_TOP_NETLIST)"
}
set report [open $::env(ECO_REPORT) w]
set worst [dict create max {} min {}]
foreach net $nets {
  foreach delay {max min} {
    set path [find_timing_paths -through [get_nets $net] -path_delay $delay]
    if {![llength $path]} {
      puts $report [format "%-18s %s     none, every path through it is false for this check" $net $delay]
      continue
    }
    # One path a path group comes back, and the worst of them counts.
    set slack ""
    foreach candidate $path {
      set candidate_slack [get_property $candidate slack]
      if {$slack eq "" || $candidate_slack < $slack} {
        set slack $candidate_slack
        set worst_path $candidate
      }
    }
    set path $worst_path
    puts $report [format "%-18s %s %8.1f ps  %s -> %s" $net $delay $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {[dict get $worst $delay] eq "" || $slack < [lindex [dict get $worst $delay] 0]} {
      dict set worst $delay [list $slack $net]
    }
  }
}
foreach delay {max min} {
  if {[dict get $worst $delay] eq ""} {
    error "eco paths: no $delay path through any ECO net"
  }
  lassign [dict get $worst $delay] slack net
  puts $report "\nworst $delay path through an ECO net, $net"
  puts $report [with_output_to_variable text {
    report_checks -through [get_nets $net] -path_delay $delay -format full_clock_expanded -digits 1
  }]
}
close $report
puts [format "eco paths: %d nets, worst setup %.1f ps through %s, worst hold %.1f ps through %s" [llength $nets] \
  {*}[dict get $worst max] {*}[dict get $worst min]]
