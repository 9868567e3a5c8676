source [file join [file dirname [info script]] mcf_slice.sdc]

# MODE
# Functional mode holds the scan multiplexers and the clock gates' test pins off.
set_case_analysis 0 [get_ports scan_en]
