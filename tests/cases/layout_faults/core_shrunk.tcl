# the core cut by a tenth of its height, which raises the utilization by about 7 points
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set core [$block getCoreArea]
set height [expr {[$core yMax] - [$core yMin]}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - $height / 10}]]
write_db $::env(FAULT_OUTPUT)
