set bpin [lindex [[$top_block findBTerm s_axis_tvalid] getBPins] 0]
set shape [lindex [$bpin getBoxes] 0]
set layer [$shape getTechLayer]
set width [expr {[$shape xMax] - [$shape xMin]}]
set x [expr {[[$top_block getDieArea] dx] / 2}]
set y0 [$shape yMin]
set y1 [$shape yMax]
odb::dbBox_destroy $shape
odb::dbBox_create $bpin $layer $x $y0 [expr {$x + $width}] $y1
