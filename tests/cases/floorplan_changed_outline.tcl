# Bad outline for the floorplan check: the die and the core are 20 sites wider to the east, and
# the core's top row is gone, as an outline sized again from a new netlist would differ.
set die [$block getDieArea]
set core [$block getCoreArea]
set wider [expr {20 * 54}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $wider}] [$die yMax]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $wider}] [expr {[$core yMax] - 270}]]
