# deliberate test bug: the merge moves 8 um east, which widens the channel between the quad and the merge to about 20 um
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/ssa_top/results/asap7/ssa_top/base/3_place.odb"}]
read_db $odb_file
set merge [[ord::get_db_block] findInst u_merge]
lassign [$merge getLocation] x y
$merge setPlacementStatus PLACED
$merge setLocation [expr {$x + 8000}] $y
$merge setPlacementStatus FIRM
write_db $odb_file
