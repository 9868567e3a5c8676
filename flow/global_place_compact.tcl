source $::env(MCF_ROOT)/flow/scan_stitch.tcl
source $::env(MCF_ROOT)/flow/halos_rows.tcl
source $::env(MCF_ROOT)/flow/spares.tcl
