# Spoilt floorplan: the second snoop-filter way mirrored, so that its pins face the next pair's back
set ways {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x34"} {
    lappend ways [list [$inst getName] $inst]
  }
}
set way [lindex [lsort -dictionary -index 0 $ways] 1 1]
$way setPlacementStatus PLACED
$way setOrient MY
