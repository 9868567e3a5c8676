set clock_period 10000
set register_clock_period 10000
source [file join [file dirname [info script]] mcf.sdc]

# MODE
# Shift mode holds the scan multiplexers on and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
