# the core supply pin of the clk_core_i pad taken off its net
read_db $::env(FAULT_INPUT)
[[[ord::get_db_block] findInst u_pad_clk_core_i] findITerm vdd] disconnect
write_db $::env(FAULT_OUTPUT)
