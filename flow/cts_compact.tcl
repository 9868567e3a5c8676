source $::env(MCF_ROOT)/flow/halos_soft.tcl
source $::env(MCF_ROOT)/flow/cts_detach.tcl
