# the database as it is, for the cases that give the check no stage
read_db $::env(FAULT_INPUT)
write_db $::env(FAULT_OUTPUT)
