# floorplan
set utilization 0.62
set corridor_height 80.0
set macro_halo 10.0
set core_margin 4.8

# The chip's width is set by its north and south pad rows, and the partitions take what the top column and
# the ring leave (plan, Floorplan). The height then follows from the placed area.
set core_width 1530.24

# Scan flops, the clock tree and repair grow the synthesized cells by this factor before the final layout
# (measured with correction at one edge per cycle: 427,618 um2 synthesized, 546,376 um2 on the final layout).
set placement_growth 1.28

# The die is kept at 2,245.32 um, which leaves the partition 192 rows of core, so the height that the placed
# area asks for is cut to that.
set core_rows_max 192

# pins
set pin_corner_length 150.0

# placement
set place_density 0.70

# routing
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15}

# clock branches, by the gate at their root, for the flow's branch report
set clock_port clk
set branch_names {u_root_gate.* root u_capture.u_capture_gate.* capture u_capture.u_count_gate.* count
    u_capture.u_fall_gate.* fall u_capture.* tube}
