# clock tree
# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold 8 sinks. The partitions' views carry
# the latency of their own trees on their clock pins, which the builder counts, so that their registers and the
# top's are balanced within the chip-wide 0.8 ns.
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.4 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# hold
# Inputs of the SRAMs need close to 1 ns of hold at the slow corner, so repair keeps a margin there.
set hold_margin 0.1

# falling-edge flops
# These take the clock through an inverter behind a leaf of the tree, which the builder does not count, so the
# link's data and frame flops came 0.52 ns after the mean arrival of their root, over the 0.5 ns that port
# registers may lie from it. Where a leaf buffer drives only such an inverter, the inverter takes its input
# one buffer up the tree and the leaf buffer goes.
set block [ord::get_db_block]
set bypasses {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] < 2} continue
    set clocked 1
    foreach iterm [$output getITerms] {
        if {$iterm ne [$inst findITerm Y] && [[$iterm getMTerm] getName] ne "CLK"} { set clocked 0 }
    }
    set input [[$inst findITerm A] getNet]
    if {!$clocked || $input eq "NULL" || [llength [$input getITerms]] != 2} continue
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
            lappend bypasses [list $inst [$iterm getInst]]
        }
    }
}
foreach bypass $bypasses {
    lassign $bypass inst leaf
    set input [[$inst findITerm A] getNet]
    set upper [[$leaf findITerm A] getNet]
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $upper
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $input
    puts "clock: [$inst getName] takes its clock from [$upper getName]"
}

# forwarded link clock
# Data and frame reach their pads through the tree and the link's flops, the forwarded clock reaches its pad
# straight from the multiplexer, which put the data at the late end of its window (no setup slack, 1.4 ns of
# hold). A delay cell ahead of the clock pad moves the clock towards the middle of the window.
set link_clock_delay [insert_buffer -load_pins u_pad_link_clk_o/c2p -buffer_cell sg13g2_dlygate4sd3_1 \
    -buffer_name link_clock_delay -net_name link_clock_delayed]
set_dont_touch $link_clock_delay
puts "clock: [get_full_name $link_clock_delay] ahead of the link clock pad"
