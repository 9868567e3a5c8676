# CLOCKS
if {![info exists clock_period]} {
  set clock_period 1000
}
if {![info exists register_clock_period]} {
  set register_clock_period 10000
}
create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name reg_clk -period $register_clock_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT GROUPS
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set core_scan_inputs [get_ports {scan_en scan_in[*]}]
set core_scan_outputs [get_ports {scan_out[*]}]
# Scan bit 33 is the chain of the register clock, so it is timed against that clock.
set register_scan_input [get_ports {scan_in[33]}]
set register_scan_output [get_ports {scan_out[33]}]
set core_scan_inputs [lsearch -inline -all -not -exact $core_scan_inputs $register_scan_input]
set core_scan_outputs [lsearch -inline -all -not -exact $core_scan_outputs $register_scan_output]

# DRIVERS AND LOADS
# The chip drives every input, clocks and resets too, through a buffer, and loads every output with
# about 50 um of wire.
# Timing views are written without drivers, because the model would add the clock driver to every arc.
if {![info exists timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# SAMPLE PORTS
source /opt/signoff/sdc.tcl
# The flow repairs hold at the core clock's inputs against a budget shorter by port_hold_margin than
# the one that sign-off reads (where it is 0). In the flat netlist the mean clock arrival, which the
# budgets count from, lies among the slices' registers, about 20 ps ahead of the mean of the top's own
# run, so an input register of the top that just meets hold alone misses it flat.
if {![info exists port_hold_margin]} {
  set port_hold_margin 0
}
set early [expr {-$port_hold_margin}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 450 [get_ports {in_valid in_data* in_first}]
set_input_delay {*}$outside -min $early [get_ports {in_valid in_data* in_first}]
set_output_delay {*}$outside -max 450 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]
set_input_delay {*}$outside -max 400 [get_ports out_ready]
set_input_delay {*}$outside -min $early [get_ports out_ready]
set_output_delay {*}$outside -max 400 [get_ports {out_valid out_data* out_first}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_data* out_first}]

# REGISTER PORT
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 4000 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 4000 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# SCAN PORTS
# Scan shifts at 10 ns. The flow leaves scan_en free and times these paths at the core clock, where
# a chain end may cross the die, so they get only 100 ps outside the block.
set_input_delay {*}[at_mean_arrival clk] -max 100 $core_scan_inputs
set_input_delay {*}[at_mean_arrival clk] -min $early $core_scan_inputs
set_output_delay {*}[at_mean_arrival clk] -max 100 $core_scan_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $core_scan_outputs
set_input_delay {*}[at_mean_arrival reg_clk] -max 100 $register_scan_input
set_input_delay {*}[at_mean_arrival reg_clk] -min 0 $register_scan_input
set_output_delay {*}[at_mean_arrival reg_clk] -max 100 $register_scan_output
set_output_delay {*}[at_mean_arrival reg_clk] -min 0 $register_scan_output

# RESETS
# Both resets are asserted asynchronously at the pins and released through a two-flop synchronizer,
# so their paths to the synchronizers' clear pins are bounded, not timed against a clock.
set_max_delay 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 1000 -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
# The core reset also drops in_ready and out_valid at once, through the synchronizer's clear and an AND
# gate behind their registers (DR8): that path from the pin is bounded here, and overrides the bound above.
# The timer follows a flop's clear arc only when asked to.
set sta_preset_clear_arcs_enabled 1
set_max_delay 1500 -from [get_ports rst_n] -to [get_ports {in_ready out_valid}]

# REGISTER HANDSHAKE CROSSINGS
# The request and the register reset cross into clk through two-flop synchronizers. Their first stages
# get at most one core period, so the request settles long before the second stage samples it.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks reg_clk] -to [get_pins {u_regs.u_req_sync.meta*/D u_regs.u_reset_sync.meta*/D}]
set_false_path -hold -from [get_clocks reg_clk] -to [get_pins {u_regs.u_req_sync.meta*/D u_regs.u_reset_sync.meta*/D}]
# Address, write data and kind are held while the request is up and read only behind the synchronized
# request, two core cycles after it; one core period bounds their skew against it.
set_max_delay -ignore_clock_latency 1000 -from [get_cells u_regs.hold_*] -to [get_clocks clk]
set_false_path -hold -from [get_cells u_regs.hold_*] -to [get_clocks clk]
# The acknowledge crosses back into reg_clk through a two-flop synchronizer.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_pins u_regs.u_ack_sync.meta*/D]
set_false_path -hold -from [get_clocks clk] -to [get_pins u_regs.u_ack_sync.meta*/D]
# Read data is held from before the acknowledge until the request falls, and is taken two register
# cycles behind the synchronized acknowledge.
set_max_delay -ignore_clock_latency 1000 -from [get_cells u_regs.core_rdata*] -to [get_cells u_regs.reg_rdata*]
set_false_path -hold -from [get_cells u_regs.core_rdata*] -to [get_cells u_regs.reg_rdata*]
