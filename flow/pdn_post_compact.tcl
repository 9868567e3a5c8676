# After the compact slice's grid: the vias at the SRAMs' pin ends go, then the supply pins are drawn.
source $::env(MCF_ROOT)/flow/pdn_macro_vias.tcl
source $::env(MCF_ROOT)/flow/slice_pins.tcl
