# the VDD pin of one cell taken off its net
read_db $::env(FAULT_INPUT)
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isCore]} break
}
[$inst findITerm VDD] disconnect
write_db $::env(FAULT_OUTPUT)
