# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# TopMetal2 carries both supplies across the die from a ring that only the pads feed. Its lines are wider than
# 5 um and run side by side for far more than 50 um, so the ring and the straps keep 5 um apart or more (TM2.bR).
# Rails on Metal1 join TopMetal1 straps, which stay within the top column because the partitions own TopMetal1,
# and the ring, which the rails of the channel and of the strips along the core edge reach.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal2 TopMetal1} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_spacing -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
set column_strap_pitch 50.4
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch $column_strap_pitch \
    -offset [expr {$column_x - $core_x + $column_strap_pitch / 4}] \
    -number_of_straps [expr {int(($column_width - $column_strap_pitch / 2) / $column_strap_pitch)}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 4}] -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# partitions
# Their supply pins are TopMetal1 straps, joined from the TopMetal2 straps above.
define_pdn_grid -name partition_grid -macro -cells tdc_part -grid_over_boundary
add_pdn_connect -grid partition_grid -layers {TopMetal1 TopMetal2}

# readout SRAMs
# Turned upright, their Metal4 supply pins run across the column. TopMetal1 stripes over each SRAM, close
# enough that both nets cross every band of those pins, join them through via stacks and reach the
# TopMetal2 straps. Metal5 stays free for the signals that cross the SRAMs, and the lanes beside them keep
# the column's wider strap pitch, so that fewer via stacks take their vertical tracks.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_2P_256x32_c2_bm_bist} -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer TopMetal1 -width 2.2 -pitch 20.16 -offset 5.04
add_pdn_connect -grid sram_grid -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_grid -layers {TopMetal1 TopMetal2}

pdngen
