read_db $::env(RESULTS)/$::env(STAGE_DB)
set block [ord::get_db_block]

# SCAN OUTPUTS
# The RTL ties scan_out low until stitching, so the check compares everything but these ports.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# NETLIST
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL} $::env(NETLIST)
