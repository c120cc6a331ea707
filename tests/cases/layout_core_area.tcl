set core [$top_block getCoreArea]
$top_block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMin] + [$core dx] * 9 / 10}] [$core yMax]]
