# the rows of the lane beside the north readout SRAM's pins taken away, so that its west halo has no rows
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set box [[$block findInst {u_readout_fifo.g_bank[0].u_sram.u_macro}] getBBox]
foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r yMin] < [$box yMax] && [$box yMin] < [$r yMax] && [$r xMax] <= [$box xMin] && [$r xMax] > [$box xMin] - 15000} {
        odb::dbRow_destroy $row
    }
}
write_db $::env(FAULT_OUTPUT)
