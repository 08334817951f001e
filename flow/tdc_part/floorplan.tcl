# outline
# The core width comes from the chip. Its height gives the standard cells placement_growth times their
# synthesized area at 62% of the rows that the SRAMs and their halos leave, up to core_rows_max rows.
set block [ord::get_db_block]
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set row_height [expr {[$site getHeight] / 1000.0}]
set site_width [expr {[$site getWidth] / 1000.0}]

set cell_area 0.0
set sram_wide {}
set sram_narrow {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[string match *256x64* [$master getName]]} { lappend sram_wide $inst } else { lappend sram_narrow $inst }
    } else {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
}
set sram_wide [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $sram_wide]
set wide_master [[lindex $sram_wide 0] getMaster]
set narrow_master [[lindex $sram_narrow 0] getMaster]
set wide_width [expr {[$wide_master getWidth] / 1000.0}]
set narrow_width [expr {[$narrow_master getWidth] / 1000.0}]
set sram_height [expr {[$wide_master getHeight] / 1000.0}]

set sram_row_width [expr {$wide_width + $narrow_width + 3 * $macro_halo}]
if {$sram_row_width > $core_width} { error "floorplan: the SRAM row needs $sram_row_width um, the core is $core_width um wide" }

# The lower row and the upper SRAM sit on the core's south and west edges, so their halos stop there.
# Rows are lost to a halo in whole rows.
proc rows_over {height} { expr {ceil($height / $::row_height) * $::row_height} }
set lower_blocked [expr {$sram_row_width * [rows_over [expr {$sram_height + $macro_halo}]]}]
set upper_blocked [expr {($wide_width + $macro_halo) * [rows_over [expr {$sram_height + 2 * $macro_halo}]]}]
set row_area [expr {$cell_area * $placement_growth / $utilization}]
set core_height [expr {($row_area + $lower_blocked + $upper_blocked) / $core_width}]
set core_rows [expr {int(ceil($core_height / $row_height - 1e-6))}]
set kept_rows [expr {min($core_rows, $core_rows_max)}]
set core_height [expr {$kept_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $row_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $row_height [expr {$core_margin + $core_width}] [expr {$row_height + $core_height}]]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, synthesized cells %.0f um2, rows planned %.0f um2 (%d rows, %d kept)" \
    $die_width $die_height $core_width $core_height $cell_area $row_area $core_rows $kept_rows]

# tracks
# The kit's own pitches miss the cells' grid. Tracks at 0.48 um across and 0.42 um along the rows fit it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal Metal2-Metal5

# macros
# The 256x64 of even tubes and the walk 256x16 form a row along the channel edge (south, as drawn), with
# their pins facing up. The 256x64 of odd tubes faces them upside down across the spectra corridor.
set core_x $core_margin
set core_y $row_height
set narrow_x [expr {$core_x + $wide_width + 2 * $macro_halo}]
set narrow_x [expr {round($narrow_x / $site_width) * $site_width}]
set upper_y [expr {$core_y + $sram_height + $corridor_height}]
set upper_y [expr {round(($upper_y - $core_y) / $row_height) * $row_height + $core_y}]
place_macro -macro_name [[lindex $sram_wide 0] getName] -location [list $core_x $core_y] -orientation MX -exact
place_macro -macro_name [[lindex $sram_narrow 0] getName] -location [list $narrow_x $core_y] -orientation MX -exact
place_macro -macro_name [[lindex $sram_wide 1] getName] -location [list $core_x $upper_y] -orientation R0 -exact
foreach inst [concat $sram_wide $sram_narrow] { $inst setPlacementStatus FIRM }
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
# Tubes enter along the north edge, in order. Every other port sits on the south-east corner, which faces the
# middle of the die in u_part0 and, through the mirrors, in every other copy.
set tube_count [llength [get_ports tube_i*]]
set tube_pitch [expr {$core_width / $tube_count}]
for {set tube 0} {$tube < $tube_count} {incr tube} {
    set x [expr {$core_x + ($tube + 0.5) * $tube_pitch}]
    place_pin -pin_name "tube_i\[$tube\]" -layer Metal2 -location [list $x $die_height] -force_to_die_boundary
}
# The corner's pins keep one order from the corner up, buses bit by bit, three Metal3 tracks apart, so that the
# top's wires to them run side by side and do not move with the partition's netlist. The order is the one that
# the top's column was routed with in release 2.0.
set corner_pins [lmap port [get_ports *] { set name [get_name $port]; if {[string match tube_i* $name]} continue; set name }]
set pin_order {scan_in_i scan_en_i scan_out_o part_id_i hit_data_o reg_wdata_i reg_addr_i reg_we_i idle_o trig_i
    reg_req_i test_mode_i run_i rst_n reg_ack_o clk hit_valid_o hit_ready_i reg_rdata_o}
set ordered_pins {}
foreach name $pin_order {
    lappend ordered_pins {*}[lsort -dictionary [lsearch -all -inline -regexp $corner_pins "^${name}(\\\[\[0-9\]+\\\])?\$"]]
}
if {[lsort $ordered_pins] ne [lsort $corner_pins]} {
    error "floorplan: the pin order names [llength $ordered_pins] of the [llength $corner_pins] corner pins"
}
set pin_pitch [expr {3 * 0.42}]
set y [expr {4 * 0.42}]
foreach name $ordered_pins {
    place_pin -pin_name $name -layer Metal3 -location [list $die_width $y] -force_to_die_boundary
    set y [expr {$y + $pin_pitch}]
}
if {$y > $pin_corner_length} { error "floorplan: the corner's pins reach $y um, over $pin_corner_length um" }

# power grid
# Rails on Metal1 join straps on TopMetal1, which are also the supply pins. Over the SRAMs, Metal5 straps cross
# their Metal4 supply pins and join the TopMetal1 straps above.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 12.6 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 12.0 -offset 6.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
pdngen
