source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set reports $::env(MCF_REPORTS)
file mkdir $reports

# FIGURES
source $::env(MCF_ROOT)/flow/figures.tcl
stage_figures final

# PATHS
sta::set_scene ss
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup_ss.rpt
report_checks -path_delay max -group_path_count 400 -format end -digits 1 > $reports/endpoints_ss.rpt
report_clock_skew -setup -include_internal_latency -digits 1 > $reports/clock_ss.rpt
report_clock_latency -include_internal_latency -digits 1 >> $reports/clock_ss.rpt
sta::set_scene ff
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold_ff.rpt
report_clock_skew -hold -include_internal_latency -digits 1 > $reports/clock_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# TILE STORE
# Each pair's request runs from its address, enable and write registers to both macros, and its read
# from the macros' outputs through the side select to the pair's data register; the select register
# feeds the same multiplexer.
proc slack_of {args} {
  with_output_to_variable text {report_checks -path_delay max -scenes ss -format slack_only {*}$args}
  if {[regexp {\n\S+\s+(-?[0-9.]+)} $text -> slack]} {
    return $slack
  }
  return ""
}

set store u_ingest.u_tile_store
if {[llength [get_cells -quiet $store.u_pair0_a.u_ram]]} {
  set out [open $::env(MCF_REPORTS)/../pair_slack.csv w]
  puts $out "pair,request_slack_ps,read_slack_ps,select_slack_ps"
  for {set pair 0} {$pair < 8} {incr pair} {
    set macros [get_cells "$store.u_pair${pair}_a.u_ram $store.u_pair${pair}_b.u_ram"]
    set data {}
    # The low-power slice's data registers have an enable, which synthesis names $_DFFE_PP_.
    for {set bit [expr {64 * $pair}]} {$bit < 64 * ($pair + 1)} {incr bit} {
      lappend data "$store.data\[$bit\]\$_DFF*"
    }
    set requests [list "$store.ce_a\[$pair\]\$_DFF_P_" "$store.ce_b\[$pair\]\$_DFF_P_" "$store.write_en\[$pair\]\$_DFF_P_"]
    for {set bit [expr {7 * $pair}]} {$bit < 7 * ($pair + 1)} {incr bit} {
      lappend requests "$store.addr\[$bit\]\$_DFF_P_"
    }
    set data [get_cells $data]
    set request [slack_of -from [get_cells -quiet $requests] -to [get_pins -of_objects $macros -filter "direction == input"]]
    set read [slack_of -from $macros -to $data]
    set select [slack_of -from [get_cells "$store.read_b\[$pair\]\$_DFF_P_"] -to $data]
    puts $out "$pair,$request,$read,$select"
  }
  close $out
}
