# Spoilt floorplan: a data buffer moved 3 um east after the rows beside it were cut
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 3000}] $y
    break
  }
}
