# tube_i[3] moved from the north edge to the south edge
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm {tube_i[3]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x0 [$box xMin]
set x1 [$box xMax]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x0 0 $x1 $height
write_db $::env(FAULT_OUTPUT)
