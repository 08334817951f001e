# clock tree
# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold 8 sinks. The partitions' views carry
# the latency of their own trees on their clock pins, which the builder counts, so that their registers and the
# top's are balanced within the chip-wide 0.8 ns.
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.4 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# ungated branch of the core clock
# The builder brings the top's gates and its ungated sinks (the readout buffer's and link monitor's
# synchronizers, the reset synchronizers and a scan lockup) to the partitions' latency through a chain of
# buffers that switch in every idle cycle. Only its trunk to the partitions' clock pins stays, in small
# buffers, since each drives a few loads once the rest is gone, and without the cells that drive a single
# load over a few microns, which only delay the clock. Each gate, the gates in front of the clock
# multiplexers' test inputs among them, moves to a hub off that trunk, and a delay chain behind the gate
# takes its registers back to where the builder had them, so that the delay that balances them with the
# partitions is gated. The ungated sinks hang on a few leaves behind one delay chain off the trunk, which
# keeps them at the builder's latency relative to the partitions, inside the chip-wide skew, so that the
# reset they release still meets removal at the gated flops. Every chain starts beside the trunk cell that
# drives the tap and ends in a buffer that drives the long wire.
source $flow_lib/clock/branches.tcl
source $flow_lib/clock/ungated.tcl
set block [ord::get_db_block]
set core_net [[[$block findInst u_pad_clk_core_i] findITerm p2c] getNet]
estimate_parasitics -placement

# The gates in front of the clock multiplexers' test inputs open only in test mode, so the branches are
# timed with test_mode_i high, as in scan shift, where every other gate is open too. The constraints hold it
# low again at the end.
unset_case_analysis [get_ports test_mode_i]
set_case_analysis 1 [get_ports test_mode_i]

# the builder's latencies: partition pins, each gate's registers, the ungated sinks
proc pin_arrivals {pins} { lmap pin $pins { sink_arrival $pin 0 } }
lassign [walk_tree $core_net] tree_cells core_sinks core_gates
set partition_pins {}
set sync_names {}
foreach iterm $core_sinks {
    if {[[[$iterm getInst] getMaster] isBlock]} { lappend partition_pins [iterm_name $iterm] } else { lappend sync_names [iterm_name $iterm] }
}
if {[llength [lsearch -all -glob $sync_names *_mux.*]]} {
    error "clock: a clock multiplexer's input on the core clock's ungated branch, with no test gate in front of it"
}
set partition_latency [tcl::mathfunc::max {*}[pin_arrivals $partition_pins]]
set sync_latency [earliest_arrival [lmap name $sync_names { list $name 0 }]]
set gate_sinks [dict create]
foreach iterm $core_gates {
    set gate [$iterm getInst]
    lassign [walk_tree [[$gate findITerm GCLK] getNet]] behind_cells behind_sinks behind_gates
    set names [lmap sink $behind_sinks { iterm_name $sink }]
    dict set gate_sinks [$gate getName] [list $names [earliest_arrival [lmap name $names { list $name 0 }]]]
}

lassign [strip_ungated $core_net $partition_pins] sinks inverted trunk
if {[dict size $inverted]} { error "clock: inverters on the core clock's ungated branch" }
set ::ungated_cells {}
set trunk [drop_repeaters $core_net $trunk $partition_pins 100]
resize_trunk $trunk sg13g2_buf_4
set tap [[[$block findInst [lindex [split [lindex $partition_pins 0] /] 0]] findITerm clk] getNet]
estimate_parasitics -placement
set shift [expr {[tcl::mathfunc::max {*}[pin_arrivals $partition_pins]] - $partition_latency}]

# gates on a hub off the trunk, each with its delay behind it
set gate_iterms [lmap iterm $sinks { expr {[string match *lgcp* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]} }]
set sync_iterms [lmap iterm $sinks { expr {$iterm in $gate_iterms ? [continue] : $iterm} }]
lassign [driver_location $tap] tap_x tap_y
set gate_hub_cell [new_cell sg13g2_buf_4 top_gate_hub $tap_x $tap_y]
lappend ::ungated_cells $gate_hub_cell
[input_iterm $gate_hub_cell] connect $tap
set gate_hub [new_net top_gate_hub_net]
[$gate_hub_cell findITerm X] connect $gate_hub
foreach iterm $gate_iterms {
    $iterm connect $gate_hub
    set gate [$iterm getInst]
    set gclk [[$gate findITerm GCLK] getNet]
    set roots [lmap load [$gclk getITerms] { expr {[$load isOutputSignal] ? [continue] : $load} }]
    set behind [new_net [$gate getName]_delayed]
    foreach load $roots { $load disconnect; $load connect $behind }
    lassign [dict get $gate_sinks [$gate getName]] names target
    lassign [$gate getLocation] x y
    # The gates in front of the clock multiplexers' test inputs open only in test mode, where they clock the
    # link and SPI domains in scan shift, so each keeps its latency at the builder's or later, since shift
    # paths from those domains into the core's gated registers have hold to meet and setup to spare.
    set tolerance [expr {[llength [lsearch -all -glob $names *_mux.*]] ? 0.0 : 0.075}]
    fit_hub [$gate getName] $gclk $behind [lmap name $names { list $name 0 }] [expr {$target + $shift}] $tolerance $x $y \
        sg13g2_buf_8
}

# ungated sinks on leaves behind one chain off the trunk
set hub [new_net top_ungated_hub]
build_leaves top_sync $hub $sync_iterms sg13g2_buf_2 8
if {[llength [$hub getITerms]] > 8} { error "clock: [llength [$hub getITerms]] loads on the top's ungated hub, over the fanout of 8" }
upsize_leaves 0.23 sg13g2_buf_4
set sync_pins [lmap iterm $sync_iterms { list [iterm_name $iterm] 0 }]
set earliest [fit_hub top_sync $tap $hub $sync_pins [expr {$sync_latency + $shift}] 0.075 $tap_x $tap_y sg13g2_buf_8]
puts [format "clock: partitions' pins %.3f ns later than the tree builder had them, at %.3f ns" $shift [expr {$partition_latency + $shift}]]
set_dont_touch [get_cells [lmap inst $::ungated_cells {$inst getName}]]
unset_case_analysis [get_ports test_mode_i]
set_case_analysis 0 [get_ports test_mode_i]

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
