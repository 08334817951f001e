# the pad of tube_i[5] moved from the north row to the south row
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set pad [$block findInst u_pad_tube_i_5]
set south [$block findInst u_pad_tube_i_37]
$pad setPlacementStatus PLACED
$pad setOrient [$south getOrient]
lassign [$pad getLocation] x y
$pad setLocation $x [lindex [$south getLocation] 1]
write_db $::env(FAULT_OUTPUT)
