# HALOS
# The halo pieces have kept placement off the macro pin edges. From the clock tree on they are soft,
# so the tree and hold repair may buffer there.
set softened 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
    $blockage setSoft
    incr softened
  }
}
puts "halos: $softened pieces made soft"
