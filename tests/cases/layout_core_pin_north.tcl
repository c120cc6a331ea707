set bpin [lindex [[$core_block findBTerm reg_ready] getBPins] 0]
set shape [lindex [$bpin getBoxes] 0]
set layer [$shape getTechLayer]
set width [expr {[$shape xMax] - [$shape xMin]}]
set height [expr {[$shape yMax] - [$shape yMin]}]
set die [$core_block getDieArea]
set x [expr {[$die dx] / 2}]
odb::dbBox_destroy $shape
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
