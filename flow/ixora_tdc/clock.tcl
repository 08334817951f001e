# clock tree
# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold 8 sinks. The partitions' views carry
# the latency of their own trees on their clock pins, which the builder counts, so that their registers and the
# top's are balanced within the chip-wide 0.8 ns.
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.4 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# hold
# Inputs of the SRAMs need close to 1 ns of hold at the slow corner, so repair keeps a margin there.
set hold_margin 0.1
