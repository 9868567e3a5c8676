read_db $::env(RESULTS)/3_place.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setLocation -20000 -20000
    break
  }
}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "POWER"} {
      $term disconnect
      break
    }
  }
  break
}
write_db $::env(BAD)/3_place.odb
