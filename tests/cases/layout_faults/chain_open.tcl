# the lockup latch of chain 2 fed from its reset tie in place of the last flop, which leaves the chain open
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set data [[$block findInst scan_lockup_2] findITerm D]
$data disconnect
$data connect [[[$block findInst scan_lockup_2] findITerm RESET_B] getNet]
write_db $::env(FAULT_OUTPUT)
