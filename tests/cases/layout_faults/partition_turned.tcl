# u_part3 turned by 90 degrees
read_db $::env(FAULT_INPUT)
set partition [[ord::get_db_block] findInst u_part3]
$partition setPlacementStatus PLACED
$partition setOrient R90
$partition setPlacementStatus FIRM
write_db $::env(FAULT_OUTPUT)
