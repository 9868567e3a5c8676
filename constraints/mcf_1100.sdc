# The 1.1 GHz grade: the core clock at 909 ps, everything else as in the 1.0 constraints.
set clock_period 909
source [file join [file dirname [info script]] mcf.sdc]
source [file join [file dirname [info script]] mcf_1100.crossings.sdc]

# SCAN ENABLE
# The flow leaves scan_en free, so it also reaches the register clock's flops, timed from the core
# clock. At 1.0 the two clocks' edges met every core cycle; at 909 ps the nearest pair is 1 ps apart,
# so that path gets one core period here. Functional mode holds scan_en low and never sees it.
set_max_delay $clock_period -from [get_ports scan_en] -to [get_clocks reg_clk]
