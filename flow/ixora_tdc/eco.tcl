# closing repairs on the routed layout
# A figure is repaired only where it misses its margin, so that a layout that meets every target passes
# through unchanged.
set eco_setup_margin 0.02
set eco_hold_margin 0.02
# The partitions count as placed cells, so the core reads over 90% full.
set eco_max_utilization 96
