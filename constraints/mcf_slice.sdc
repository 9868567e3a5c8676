# CLOCK
if {![info exists clock_period]} {
  set clock_period 1000
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The tile and displacement stores have a typical view only, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# DRIVERS AND LOADS
set data_inputs [lsearch -inline -all -not -exact [all_inputs] [get_ports clk]]
# Every input comes from a spine repeater and the clock from a leaf of the top's tree, and every output
# drives about 50 um of wire into a spine repeater.
# Timing views are written without drivers, because the model would add the clock driver to every arc.
if {![info exists timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORTS
# Each port is registered in the slice, and the spine gives it 300 ps of the cycle.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -max 300 $data_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $data_inputs
set_output_delay {*}[at_mean_arrival clk] -max 300 [all_outputs]
set_output_delay {*}[at_mean_arrival clk] -min 0 [all_outputs]
