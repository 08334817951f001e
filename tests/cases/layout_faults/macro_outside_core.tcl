# the walk SRAM moved 100 um across the east edge of the core
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set sram [$block findInst u_corrector.u_walk.u_macro]
$sram setPlacementStatus PLACED
set width [[$sram getMaster] getWidth]
$sram setLocation [expr {[[$block getCoreArea] xMax] - $width + 100000}] [lindex [$sram getLocation] 1]
write_db $::env(FAULT_OUTPUT)
