# the even-tube spectra SRAM turned to R0 in its place, so its pins face the core edge
read_db $::env(FAULT_INPUT)
set sram [[ord::get_db_block] findInst {u_spectra.g_bank[0].u_bank.u_macro}]
set location [$sram getLocation]
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setLocation {*}$location
$sram setPlacementStatus FIRM
write_db $::env(FAULT_OUTPUT)
