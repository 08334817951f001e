# the north pair moved 20 um north, which widens the channel to about 50 um
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
foreach name {u_part0 u_part1} {
    set inst [$block findInst $name]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + 20000}]
}
write_db $::env(FAULT_OUTPUT)
