# The core loses its upper half, as if the outline were drawn at half height.
set block [ord::get_db_block]
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {([$core yMin] + [$core yMax]) / 2}]]
