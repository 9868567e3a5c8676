set platform $::env(PLATFORM_DIR)
set corner $::env(SDC_CORNER)
set tag [string toupper $corner]

# LIBRARIES AND LAYOUT
# The reference registers are picked at one corner, on the extracted tree, as sign-off picks them in
# its session of that corner: setup at SS, hold at FF. The two picks can differ.
foreach vt {LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*] {
    if {[string match *FAKE* $lib]} continue
    read_liberty $lib
  }
}
foreach lib [string map [list % $corner] $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(RESULTS)/6_final.odb
read_spef $::env(SPEF)

# CONSTRAINTS
set clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp -digits 6 $::env(RESOLVED)
