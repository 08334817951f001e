# outline
# The die is built outwards from the partitions: the 2 x 2 array with the top column between its halves, an
# inset for the partition pins and the tube wires, the core ring, the pads, and the seal ring with the bond pads.
set block [ord::get_db_block]
set db [ord::get_db]
set site [[lindex [$db getLibs] 0] findSite CoreSite]
set row_height [expr {[$site getHeight] / 1000.0}]
set site_width [expr {[$site getWidth] / 1000.0}]
set track_pitch 0.42

proc snap {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }

set partition_master [$db findMaster tdc_part]
set partition_width [expr {[$partition_master getWidth] / 1000.0}]
set partition_height [expr {[$partition_master getHeight] / 1000.0}]
set sram_master [$db findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set sram_width [expr {[$sram_master getWidth] / 1000.0}]
set sram_height [expr {[$sram_master getHeight] / 1000.0}]

set core_x [snap [expr {$seal_ring_space + $pad_depth + $ring_space}] $site_width]
set core_y [snap [expr {$seal_ring_space + $pad_depth + $ring_space}] $track_pitch]
set inset_x [snap $partition_inset_x $site_width]
set inset_y [snap $partition_inset_y $row_height]
set channel [expr {floor($channel_width / $track_pitch) * $track_pitch}]
set core_width [snap [expr {2 * ($inset_x + $partition_width) + $column_width}] $site_width]

# The column must also hold both SRAMs upright, each with its halos, and the rows between them.
set column_height [expr {2 * ($sram_width + 2 * $macro_halo) + $sram_gap}]
set core_height [snap [expr {max(2 * ($inset_y + $partition_height) + $channel, $column_height)}] $row_height]
set inset_y [expr {floor(($core_height - $channel - 2 * $partition_height) / 2 / $track_pitch) * $track_pitch}]
set die_width [expr {2 * $core_x + $core_width}]
set die_height [expr {2 * $core_y + $core_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
puts [format "floorplan: die %.2f x %.2f um (%.3f mm2, %.2f:1), core %.2f x %.2f um, partition %.2f x %.2f um" \
    $die_width $die_height [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}] \
    $core_width $core_height $partition_width $partition_height]

# tracks
# The kit's own pitches miss the cells' grid. Tracks at 0.48 um across and 0.42 um along the rows fit it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5

# column
set west_x [expr {$core_x + $inset_x}]
set east_x [expr {$west_x + $partition_width + $column_width}]
set south_y [expr {$core_y + $inset_y}]
set north_y [expr {$south_y + $partition_height + $channel}]

# readout SRAMs
# Each stands upright at the outer end of its half of the column, centred across it. The band between them
# holds the merge and the register ports where the partitions' pin corners meet, and signals between those
# corners cross the SRAMs on Metal5. Pins towards the west lane gave half the global-route overflow of pins
# towards the east one.
set column_x [expr {$west_x + $partition_width}]
set middle_y [expr {$south_y + $partition_height + $channel / 2}]
set srams [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [$sram_master getName]} continue
    $inst getName
}]]
set sram_x [expr {round(($column_x + ($column_width - $sram_height) / 2) / $site_width) * $site_width}]
set upper_y [expr {floor(($core_y + $core_height - $macro_halo - $sram_width) / $track_pitch) * $track_pitch}]
set lower_y [snap [expr {$core_y + $macro_halo}] $track_pitch]

# R270 turns the pin edge to the west.
foreach name $srams y [list $upper_y $lower_y] {
    place_macro -macro_name $name -location [list $sram_x $y] -orientation R270 -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# The SRAMs' rows are cut first, at their own halo, and the partitions' after them, at a narrower one.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# partitions
# u_part0 is placed as drawn in the north-west, and the others are its mirrors, so that every copy has its tube
# pins on the die edge and its other pins on the corner that faces the middle of the die. None is rotated.
foreach {name x y orientation} [list \
        u_part0 $west_x $north_y R0 \
        u_part1 $east_x $north_y MY \
        u_part2 $west_x $south_y MX \
        u_part3 $east_x $south_y R180] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
}
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo

# link island
# The link clock's ungated cells, its root gate and the output flops sit at the east end of the horizontal
# channel, beside the link pads, so that only the gated branch runs to the column.
set island_insts [lmap inst [$block getInsts] {
    expr {[string match u_link_island.* [$inst getName]] ? $inst : [continue]}
}]
if {![llength $island_insts]} { error "floorplan: no cells of u_link_island in the netlist" }
set island_x1 [expr {$core_x + $core_width}]
set island_x0 [snap [expr {$island_x1 - $island_length}] $site_width]
set island_y0 [expr {$south_y + $partition_height + $partition_halo}]
set island_y1 [expr {$north_y - $partition_halo}]
set dbu [$block getDbUnitsPerMicron]
set island [odb::dbRegion_create $block link_island]
$island setRegionType EXCLUSIVE
odb::dbBox_create $island [expr {round($island_x0 * $dbu)}] [expr {round($island_y0 * $dbu)}] \
    [expr {round($island_x1 * $dbu)}] [expr {round($island_y1 * $dbu)}]
set island_group [odb::dbGroup_create $island link_island]
foreach inst $island_insts { $island_group addInst $inst }
puts [format "floorplan: link island of %d cells in %.1f x %.1f um at (%.1f, %.1f)" [llength $island_insts] \
    [expr {$island_x1 - $island_x0}] [expr {$island_y1 - $island_y0}] $island_x0 $island_y0]


source flow/ixora_tdc/pads.tcl
source flow/ixora_tdc/pdn.tcl
