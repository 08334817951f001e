# the odd-tube spectra SRAM moved by 1 nm, off the 5 nm grid
read_db $::env(FAULT_INPUT)
set sram [[ord::get_db_block] findInst {u_spectra.g_bank[1].u_bank.u_macro}]
$sram setPlacementStatus PLACED
lassign [$sram getLocation] x y
$sram setLocation [expr {$x + 1}] $y
write_db $::env(FAULT_OUTPUT)
