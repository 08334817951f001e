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

# Once routed, the top's registers on the core clock's trunk came 0.25 to 0.35 ns ahead of where the placement
# estimate put them against the partitions, and in scan shift the SPI slave's and the readout buffer's set the
# chip's earliest latency, 0.93 ns before the island's latest. Their aims lie this much later than the
# builder's latencies. The link island keeps its own aim. The SPI slave's registers sit close behind their
# multiplexer and still came first, so its test gate aims later again.
set top_aim_later 0.25
set spi_aim_later 0.15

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
# The gates in front of the clock multiplexers' test inputs open only in test mode, where they clock the link
# and SPI domains in scan shift. Each keeps the builder's latency at its multiplexer's test input, at the
# builder's or later, since shift paths from those domains into the core's gated registers have hold to meet
# and setup to spare; it takes the trunk's net itself, and its chain has no buffer at its end, so that the
# chain can come near that aim.
foreach iterm $gate_iterms {
    set gate [$iterm getInst]
    lassign [dict get $gate_sinks [$gate getName]] names target
    set test_gate [expr {[llength [lsearch -all -glob $names *_mux.*]] > 0}]
    set aim [expr {$target + $shift + ([string match u_link_island.* [$gate getName]] ? 0.0 : $top_aim_later)}]
    if {[string match *u_spi_test_gate* [$gate getName]]} { set aim [expr {$aim + $spi_aim_later}] }
    $iterm connect [expr {$test_gate ? $tap : $gate_hub}]
    set gclk [[$gate findITerm GCLK] getNet]
    set roots [lmap load [$gclk getITerms] { expr {[$load isOutputSignal] ? [continue] : $load} }]
    set behind [new_net [$gate getName]_delayed]
    foreach load $roots { $load disconnect; $load connect $behind }
    # A test gate keeps no chain when its sinks already come at or after the aim without one.
    if {$test_gate} {
        foreach load $roots { $load disconnect; $load connect $gclk }
        estimate_parasitics -placement
        set earliest [earliest_arrival [lmap name $names { list $name 0 }]]
        if {$earliest >= $aim} {
            odb::dbNet_destroy $behind
            puts [format "clock: %s with no chain, earliest sink at %.3f ns, aim %.3f ns" [$gate getName] $earliest $aim]
            continue
        }
        foreach load $roots { $load disconnect; $load connect $behind }
    }
    lassign [$gate getLocation] x y
    fit_hub [$gate getName] $gclk $behind [lmap name $names { list $name 0 }] $aim \
        [expr {$test_gate ? 0.0 : 0.075}] $x $y [expr {$test_gate ? "" : "sg13g2_buf_8"}]
}

# ungated sinks on leaves behind one chain off the trunk
set hub [new_net top_ungated_hub]
build_leaves top_sync $hub $sync_iterms sg13g2_buf_2 8
if {[llength [$hub getITerms]] > 8} { error "clock: [llength [$hub getITerms]] loads on the top's ungated hub, over the fanout of 8" }
upsize_leaves 0.23 sg13g2_buf_4
# A leaf whose sinks lie far apart, such as the link monitor's beside the heartbeat's long wire, still read
# 216 ps at the typical corner once routed, against sign-off's 150 ps.
upsize_leaves 0.18 sg13g2_buf_8
set sync_pins [lmap iterm $sync_iterms { list [iterm_name $iterm] 0 }]
set earliest [fit_hub top_sync $tap $hub $sync_pins [expr {$sync_latency + $shift + $top_aim_later}] 0.075 $tap_x $tap_y \
    sg13g2_buf_8]
puts [format "clock: partitions' pins %.3f ns later than the tree builder had them, at %.3f ns" $shift [expr {$partition_latency + $shift}]]
set_dont_touch [get_cells [lmap inst $::ungated_cells {$inst getName}]]

# link island
# The builder balances the island's ungated sinks against the root gate's branch in the column with a chain
# of single-load buffers of about 0.13 ns each, which switch in every idle cycle. The chain gives way to delay
# cells beside the multiplexer that bring the first cell after it to about the same latency, since scan shift
# needs the island's flops there.
set link_root [[[$block findInst u_link_island.u_link_mux.u_cell] findITerm X] getNet]
set chain {}
foreach iterm [$link_root getITerms] {
    if {![$iterm isOutputSignal] && [is_tree_cell [$iterm getInst]]} { set cell [$iterm getInst] }
}
while {[info exists cell]} {
    set out [output_net $cell]
    set loads [lmap iterm [$out getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
    if {[llength $loads] != 1 || ![is_tree_cell [[lindex $loads 0] getInst]]} break
    lappend chain $cell
    set cell [[lindex $loads 0] getInst]
}
if {[llength $chain] > 1} {
    set after [input_iterm $cell]
    estimate_parasitics -placement
    set target [sink_arrival [iterm_name $after] 0]
    foreach link $chain {
        set out [output_net $link]
        odb::dbInst_destroy $link
        odb::dbNet_destroy $out
    }
    # The aim lies 0.15 ns under the builder's latency: in scan shift the island's flops came last of the chip,
    # 0.76 to 0.86 ns after its earliest sink from one build to the next, against 0.8 ns.
    set target [expr {$target - 0.15}]
    lassign [driver_location $link_root] x y
    fit_chain link_island $link_root $after $target $x $y
    puts [format "clock: %d chain cells of the link island's branch replaced by delay cells, %s at %.3f ns, aim %.3f ns" \
        [llength $chain] [iterm_name $after] [sink_arrival [iterm_name $after] 0] $target]
}
unset -nocomplain cell

# The data and frame flops take the falling edge through an inverter, which delay cells pass later than the
# rising edge, and sign-off holds registers at ports within 0.5 ns of the mean arrival of the link's registers.
# Their inverters hang on a delay chain of their own from the island's root, fitted to that mean, or on the
# root itself where that lies nearer.
proc gated_sinks {net} {
    lassign [walk_tree $net] cells sinks gates
    foreach gate $gates { lappend sinks {*}[gated_sinks [[[$gate getInst] findITerm GCLK] getNet]] }
    return $sinks
}
set port_pins [lmap pin [get_pins {u_link_island.data_q*/CLK u_link_island.frame_q*/CLK}] { get_full_name $pin }]
set port_inverters {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    foreach iterm [$output getITerms] {
        if {[iterm_name $iterm] in $port_pins} { lappend port_inverters $inst; break }
    }
}
set link_gated [gated_sinks [[[$block findInst u_link_island.u_link_gate.u_cell] findITerm GCLK] getNet]]
lassign [walk_tree $link_root] - island_sinks -
set rising_pins [lmap iterm [concat $link_gated $island_sinks] {
    set name [iterm_name $iterm]
    expr {[string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]] ? [continue] : $name}
}]
set half [expr {[get_property [lindex [get_property [get_pins [lindex $port_pins 0]] clocks] 0] period] / 2.0}]
proc rising_mean {} {
    estimate_parasitics -placement
    set total 0.0
    foreach pin $::rising_pins { set total [expr {$total + [sink_arrival $pin 0]}] }
    return [expr {$total / [llength $::rising_pins]}]
}
proc port_offset {} {
    set mean [rising_mean]
    set worst 0.0
    foreach pin $::port_pins { set worst [expr {max($worst, abs([sink_arrival $pin 0] - $::half - $mean))}] }
    return $worst
}
proc connect_inverters {net} {
    foreach inst $::port_inverters { [input_iterm $inst] disconnect; [input_iterm $inst] connect $net }
}
if {[llength $port_inverters]} {
    set old_net [[input_iterm [lindex $port_inverters 0]] getNet]
    connect_inverters $link_root
    set root_offset [port_offset]

    set port_hub [new_net link_port_hub]
    connect_inverters $port_hub
    lassign [driver_location $link_root] x y
    fit_hub link_port $link_root $port_hub [lmap pin $port_pins { list $pin 0 }] [expr {[rising_mean] + $half}] \
        0.075 $x $y
    if {$root_offset < [port_offset]} {
        # the hub, left to the chain's last cell alone, goes with the chain
        connect_inverters $link_root
        destroy_chain link_port
        set port_net $link_root
    } else {
        set_dont_touch [get_cells link_port_delay_*]
        set port_net $port_hub
    }

    # a leaf that drove only the inverters goes with its net
    set old_loads [lmap iterm [$old_net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
    if {[llength $old_loads] == 0} {
        foreach iterm [$old_net getITerms] {
            puts "clock: [[$iterm getInst] getName] drove only the port flops' inverters and goes"
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old_net
    }
    puts [format "clock: the link's port flops' inverters on %s, %.3f ns from the mean arrival of the link's registers" \
        [$port_net getName] [port_offset]]
}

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
# hold). A delay cell ahead of the clock pad moves the clock towards the middle of the window: of the delay
# cells, the one that leaves the most of the smaller of the outputs' setup and hold slacks, before any hold
# repair, since the port flops' latency moves with the island's chains.
set_propagated_clock [all_clocks]
set link_clock_delay [insert_buffer -load_pins u_pad_link_clk_o/c2p -buffer_cell sg13g2_dlygate4sd1_1 \
    -buffer_name link_clock_delay -net_name link_clock_delayed]
set link_outputs [get_ports {link_data_o[*] link_frame_o}]
set best_margin -1.0e9
foreach master {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
    replace_cell $link_clock_delay $master
    estimate_parasitics -placement
    set setup [tcl::mathfunc::min {*}[lmap port $link_outputs { get_property $port slack_max }]]
    set hold [tcl::mathfunc::min {*}[lmap port $link_outputs { get_property $port slack_min }]]
    puts [format "clock: %s ahead of the link clock pad leaves %.3f ns of setup and %.3f ns of hold at the outputs" \
        $master $setup $hold]
    if {min($setup, $hold) > $best_margin} { set best_margin [expr {min($setup, $hold)}]; set best_master $master }
}
replace_cell $link_clock_delay $best_master
set_dont_touch $link_clock_delay
puts "clock: [get_full_name $link_clock_delay] ($best_master) ahead of the link clock pad"
