# clock tree
# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold 8 sinks. Skew is bounded well inside
# the partition's 0.6 ns, since the tree builder would otherwise spend it on timing.
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.25 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# hold
# Inputs of the SRAMs need close to 1 ns of hold at the slow corner, so repair keeps a margin there.
set hold_margin 0.1
