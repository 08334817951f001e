# pad rails
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# pad rows
# The rows stand 140 um inside the die edge, which leaves the bond pads room outside the pads and the seal ring
# its space beyond them.
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $seal_ring_space

set pad_width 80.0
set row_first [expr {$seal_ring_space + $pad_depth}]

proc pad_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [lsort -dictionary [lmap inst [get_cells $pattern] { get_full_name $inst }]]
        if {![llength $found]} { error "pads: no instance matches $pattern" }
        lappend names {*}$found
    }
    return $names
}

proc tube_pads {first last} {
    set step [expr {$last >= $first ? 1 : -1}]
    set names {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend names u_pad_tube_i_$bit }
    return [pad_names $names]
}

proc supply_pad {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    return [expr {[$master getType] eq "PAD_POWER"}]
}

# Offsets of the pads of a group from its start. Signal pads abut, and each supply pad keeps an I/O filler
# between itself and its neighbours, because some supply pads break the kit's rules where they abut a pad.
proc pad_offsets {names} {
    set offsets {}
    set position 0.0
    set previous ""
    foreach name $names {
        if {$previous ne "" && ([supply_pad $previous] || [supply_pad $name])} {
            set position [expr {$position + $::supply_pad_gap}]
        }
        lappend offsets $position
        set position [expr {$position + $::pad_width}]
        set previous $name
    }
    return [list $offsets $position]
}

proc place_pad_group {row names start} {
    lassign [pad_offsets $names] offsets length
    set start [expr {round($start)}]
    foreach name $names offset $offsets { place_pad -row $row -location [expr {$start + $offset}] $name }
    return [expr {$start + $length}]
}

proc group_length {names} { return [lindex [pad_offsets $names] 1] }

# north and south
# The tubes of each partition lie over it, centered where the supply pads at the corners allow. The other
# supply pads of the edge sit over the top column.
set row_last [expr {$die_width - $row_first}]
set column_center [expr {$column_x + $column_width / 2}]
foreach {row side west_tubes east_tubes} {IO_NORTH north {0 15} {31 16} IO_SOUTH south {32 47} {63 48}} {
    set west_supplies [pad_names [list u_pad_vdd_${side}_0 u_pad_vss_${side}_0]]
    set column_supplies [pad_names [list u_pad_iovdd_${side}_0 u_pad_vdd_${side}_1 u_pad_vss_${side}_1 u_pad_iovss_${side}_0]]
    set east_supplies [pad_names [list u_pad_vdd_${side}_2 u_pad_vss_${side}_2]]
    set west_group [tube_pads {*}$west_tubes]
    set east_group [tube_pads {*}$east_tubes]

    set west_end [place_pad_group $row $west_supplies [expr {$row_first + $supply_pad_gap}]]
    set start [expr {max($west_end + $supply_pad_gap, $west_x + ($partition_width - [group_length $west_group]) / 2)}]
    place_pad_group $row $west_group $start

    set east_start [expr {$row_last - $supply_pad_gap - [group_length $east_supplies]}]
    place_pad_group $row $east_supplies $east_start
    set start [expr {min($east_start - $supply_pad_gap - [group_length $east_group], $east_x + ($partition_width - [group_length $east_group]) / 2)}]
    place_pad_group $row $east_group $start

    place_pad_group $row $column_supplies [expr {$column_center - [group_length $column_supplies] / 2}]
}

# west and east, south to north
# The core clock sits at the channel, between reset and trigger, so that its wire enters the channel straight.
# On the east edge the forwarded link clock takes that place, between the link data bits.
proc place_centered {row names center_name center} {
    lassign [pad_offsets $names] offsets length
    set offset [lindex $offsets [lsearch -exact $names $center_name]]
    place_pad_group $row $names [expr {$center - $offset - $::pad_width / 2}]
}

set west_pads [pad_names {
    u_pad_vdd_west_1 u_pad_vss_west_1 u_pad_scan_in_i_3 u_pad_scan_in_i_2 u_pad_iovss_west_0
    u_pad_rst_n_i u_pad_clk_core_i u_pad_trig_i
    u_pad_iovdd_west_0 u_pad_scan_in_i_1 u_pad_scan_in_i_0 u_pad_scan_en_i u_pad_test_mode_i
    u_pad_vss_west_0 u_pad_vdd_west_0
}]
place_centered IO_WEST $west_pads u_pad_clk_core_i $middle_y

set east_pads [pad_names {
    u_pad_scan_out_o_3 u_pad_scan_out_o_2 u_pad_scan_out_o_1 u_pad_scan_out_o_0
    u_pad_iovss_east_1 u_pad_clk_link_i u_pad_iovdd_east_0
    u_pad_link_data_o_0 u_pad_link_data_o_1 u_pad_link_clk_o u_pad_link_frame_o u_pad_link_data_o_2 u_pad_link_data_o_3
    u_pad_iovss_east_0 u_pad_spi_miso_o u_pad_spi_mosi_i u_pad_spi_cs_n_i u_pad_spi_sck_i
}]
place_centered IO_EAST $east_pads u_pad_link_clk_o $middle_y

# every pad cell of the netlist has its place
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER} && ![$inst isPlaced]} {
        error "pads: [$inst getName] has no place in the ring"
    }
}

# corners, fillers, bond pads
place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_SOUTH IO_WEST IO_EAST} { place_io_fill -row $row {*}$io_fillers }
connect_by_abutment
place_bondpad -bond bondpad_70x70 u_pad_* -offset {5.0 -70.0}
remove_io_rows
