# Outline fault for the floorplan check

set block [ord::get_db_block]

# Raise the north edge of the die by one row
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 3780}]]
