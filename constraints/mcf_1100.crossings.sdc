# REGISTER HANDSHAKE CROSSINGS
# The bounds of the 1.0 constraints are one core period; at this grade the period is 909 ps, and each
# bound below replaces its 1.0 value for the same crossing.
set_max_delay -ignore_clock_latency $clock_period -from [get_clocks reg_clk] -to [get_pins {u_regs.u_req_sync.meta*/D u_regs.u_reset_sync.meta*/D}]
set_max_delay -ignore_clock_latency $clock_period -from [get_cells u_regs.hold_*] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clock_period -from [get_clocks clk] -to [get_pins u_regs.u_ack_sync.meta*/D]
set_max_delay -ignore_clock_latency $clock_period -from [get_cells u_regs.core_rdata*] -to [get_cells u_regs.reg_rdata*]
