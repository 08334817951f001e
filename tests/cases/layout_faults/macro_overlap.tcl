# the odd-tube spectra SRAM moved down onto the even-tube one
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set upper [$block findInst {u_spectra.g_bank[1].u_bank.u_macro}]
set lower [$block findInst {u_spectra.g_bank[0].u_bank.u_macro}]
$upper setPlacementStatus PLACED
$upper setLocation {*}[$lower getLocation]
write_db $::env(FAULT_OUTPUT)
