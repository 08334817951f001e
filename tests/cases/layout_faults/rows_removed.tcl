# every tenth row taken away, which raises the utilization by about 7 points
read_db $::env(FAULT_INPUT)
set count 0
foreach row [[ord::get_db_block] getRows] {
    if {[incr count] % 10 == 0} { odb::dbRow_destroy $row }
}
write_db $::env(FAULT_OUTPUT)
