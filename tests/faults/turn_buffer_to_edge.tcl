# deliberate test bug: turns weight buffer A so that its pins face the core's west edge
set odb_file build/ssa_tile/results/asap7/ssa_tile/base/3_place.odb
read_db $odb_file
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32" && [string match {*buffer\\\[0\\\]*} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}
write_db $odb_file
