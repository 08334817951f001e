# clk moved up the east edge to 600 um, beyond the pin corner
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x0 [$box xMin]
set x1 [$box xMax]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x0 600000 $x1 [expr {600000 + $height}]
write_db $::env(FAULT_OUTPUT)
