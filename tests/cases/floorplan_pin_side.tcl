# Spoilt floorplan: a fill-data pin moved from the west edge to the east edge
set block [ord::get_db_block]
set bpin [lindex [[$block findBTerm {hdata_data[7]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set x [[$block getDieArea] xMax]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {$x - 240}] [expr {$y - 12}] $x [expr {$y + 12}]
