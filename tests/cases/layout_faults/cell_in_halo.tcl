# a cell moved to 2 um east of the walk SRAM, inside its halo
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set sram [$block findInst u_corrector.u_walk.u_macro]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} break
}
set box [$sram getBBox]
$inst setLocation [expr {[$box xMax] + 2000}] [$box yMin]
write_db $::env(FAULT_OUTPUT)
