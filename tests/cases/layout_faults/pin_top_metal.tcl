# scan_en_i drawn on TopMetal1 in place of Metal3
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm scan_en_i] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set coordinates [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer TopMetal1] {*}$coordinates
write_db $::env(FAULT_OUTPUT)
