read_db $::env(RESULTS)/2_4_floorplan_pdn.odb
set block [ord::get_db_block]

# One slice moves right by a tenth of the strap pitch, so its pin boxes leave the top's straps.
set inst [$block findInst u_slice0]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 1080}] $y
source $::env(MCF_ROOT)/flow/slice_feed_check.tcl
