read_db $::env(DFT_ODB)

# Physical-only cells have empty models, so the netlist keeps every instance.
write_verilog $::env(DFT_NETLIST)
