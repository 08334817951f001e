# floorplan
set utilization 0.62
set corridor_height 80.0
set macro_halo 10.0
set core_margin 4.8
set corner_strip 240.0

# pins
set pin_corner_length 300.0

# placement
set place_density 0.70
