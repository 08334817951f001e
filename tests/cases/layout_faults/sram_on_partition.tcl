# a readout SRAM moved onto u_part0
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set sram [$block findInst {u_readout_fifo.g_bank[0].u_sram.u_macro}]
$sram setPlacementStatus PLACED
$sram setLocation {*}[[$block findInst u_part0] getLocation]
write_db $::env(FAULT_OUTPUT)
