# floorplan
set seal_ring_space 140.0
set pad_depth 180.0
set ring_space 35.0
set partition_inset 20.0
set channel_width 30.0
set column_width 740.0
# the SRAM banks clear the partitions' pin corners, which reach 300 um from the channel
set sram_offset 335.0
set macro_halo 4.0
set supply_pad_gap 5.0

# power grid
set ring_width 10.0
set ring_spacing 5.0
set strap_width 10.0
set strap_pitch 60.0

# placement
set place_density 0.60

# pads and partitions
# The library reads the kit's cells and SRAMs only. The chip also needs the pad cells, the bond pad and the
# views of the hardened partition, so they are read after them.
rename read_libraries read_kit_libraries
proc read_libraries {{corners {slow fast}}} {
    read_kit_libraries $corners
    read_lef $::env(IO_LEF)
    read_lef $::env(BONDPAD_LEF)
    read_lef $::env(PARTITION_VIEWS)/tdc_part.lef
    foreach corner $corners {
        set where [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        read_liberty {*}$where $::env(IO_LIB_[string toupper $corner])
        read_liberty {*}$where $::env(PARTITION_VIEWS)/tdc_part_$corner.lib
    }
}

# scan
# The chip's chains run through the four partitions before the top's own flops, and its scan ports sit behind
# pads. The library's scan procedures take the chain ends straight from the ports, so this level keeps its
# flops plain and its chains unstitched until they take the ends from the level.
proc replace_scan_flops {} { puts "scan: the top's flops are left plain" }
proc stitch_scan_chains {} { puts "scan: the top's chains are left unstitched" }
