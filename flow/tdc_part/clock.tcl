# clock tree
# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold 8 sinks. Skew is bounded well inside
# the partition's 0.6 ns, since the tree builder would otherwise spend it on timing.
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.25 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# ungated branch
# The builder holds the sinks before any gate (the samplers' synchronizers, the coarse count's low bits, the
# reset synchronizer and the gates' enables) at the gated trees' latency through a chain of buffers that
# switch in every idle cycle. Only its cells on the way to the root and capture gates stay. The other
# ungated sinks hang on two short branches from the root gate's clock net:
# - the synchronizers and the rest behind one delay chain, the shortest that keeps them within the skew
#   target of the latest sink of the partition;
# - the count gate and the count's low bits behind a chain that keeps them where the builder had them, at
#   the edge buffers' latency, so that no hold delay goes on the count's nets, which switch in idle.
source $flow_lib/clock/branches.tcl
source $flow_lib/clock/ungated.tcl
set ungated_skew_target 0.45
set leaf_cell sg13g2_buf_1
set inverter_cell sg13g2_inv_2
set block [ord::get_db_block]
set root_gate u_root_gate.u_cell
set count_gate u_capture.u_count_gate.u_cell
set fall_gate u_capture.u_fall_gate.u_cell
set count_pattern u_capture.count_low*

# The cells kept on the way to the gates will drive a few loads each, so they are resized first, without
# those that drive a single load over a few microns, and the count's aims are read after that, on the
# builder's tree.
set keep_pins [list $root_gate/CLK u_capture.u_capture_gate.u_cell/CLK]
set clock_net [[$block findBTerm clk] getNet]
resize_trunk [drop_repeaters $clock_net [trunk_cells $clock_net $keep_pins] $keep_pins 100] sg13g2_buf_4

# the builder's latency at the count gate and at the count's low bits
estimate_parasitics -placement
set count_gate_latency [sink_arrival $count_gate/CLK 0]
set count_flop_latency 0.0
set count_flops 0
foreach inst [$block getInsts] {
    if {![string match $count_pattern [$inst getName]]} continue
    set count_flop_latency [expr {$count_flop_latency + [sink_arrival [iterm_name [$inst findITerm CLK]] 0]}]
    incr count_flops
}
set count_flop_latency [expr {$count_flop_latency / $count_flops}]

lassign [strip_ungated [[$block findBTerm clk] getNet] $keep_pins] sinks inverted trunk
set count_sinks {}
set sync_sinks {}
set inverters {}
foreach iterm $sinks {
    set name [[$iterm getInst] getName]
    if {$name eq $count_gate || [string match $count_pattern $name]} {
        lappend count_sinks $iterm
    } elseif {[dict exists $inverted $name]} {
        lappend inverters $iterm
    } elseif {$name eq $fall_gate} {
        set fall_gate_iterm $iterm
    } else {
        lappend sync_sinks $iterm
    }
}
set tap [[[$block findInst $root_gate] findITerm CLK] getNet]
set ::ungated_cells {}

# the count: its gate behind one chain, its low bits on one leaf behind a second chain after it
set gate_iterm [[$block findInst $count_gate] findITerm CLK]
set count_flops [lsearch -all -inline -not -exact $count_sinks $gate_iterm]
lassign [centre $count_sinks] count_x count_y
set count_net [fit_chain count $tap $gate_iterm $count_gate_latency $count_x $count_y]
set count_leaf [new_cell $leaf_cell count_leaf_0 $count_x $count_y]
set count_leaf_net [new_net count_leaf_net_0]
[$count_leaf findITerm X] connect $count_leaf_net
foreach iterm $count_flops { $iterm connect $count_leaf_net }
lappend ::ungated_cells $count_leaf
upsize_leaves 0.23 sg13g2_buf_2
set count_low_hub [new_net count_low_hub]
[input_iterm $count_leaf] connect $count_low_hub
fit_hub count_low $count_net $count_low_hub [lmap iterm $count_flops { list [iterm_name $iterm] 0 }] $count_flop_latency 0.075 \
    $count_x $count_y

# the synchronizers: leaves, the inverters of the falling-edge samplers and the falling samples' gate on the
# chain's output, the inverters' sinks on leaves of their own
lassign [centre $sync_sinks] sync_x sync_y
set sync_net [new_net ungated_hub]
set leaf_inputs [build_leaves sync $sync_net $sync_sinks $leaf_cell 8]
foreach iterm $inverters {
    set inst [$iterm getInst]
    $inst swapMaster [[ord::get_db] findMaster $inverter_cell]
    lappend ::ungated_cells $inst
    $iterm connect $sync_net
    set out [output_net $inst]
    build_leaves [$inst getName]_fall $out [dict get $inverted [$inst getName]] $leaf_cell 8
}
$fall_gate_iterm connect $sync_net
if {[llength [$sync_net getITerms]] > 8} { error "clock: [llength [$sync_net getITerms]] loads on the synchronizers' hub, over the fanout of 8" }
upsize_leaves 0.23 sg13g2_buf_2

# the latest sink of the partition, gated or the count, sets the synchronizers' aim
set latest 0.0
dict for {branch data} [clock_branches clk] {
    if {$branch eq "ungated"} continue
    foreach sink [dict get $data sinks] {
        lassign $sink pin level turned
        set latest [expr {max($latest, [sink_arrival $pin $turned])}]
    }
}
set sync_pins [lmap iterm $sync_sinks { list [iterm_name $iterm] 0 }]
dict for {name behind} $inverted { foreach iterm $behind { lappend sync_pins [list [iterm_name $iterm] 1] } }
set earliest [fit_hub sync $tap $sync_net $sync_pins [expr {$latest - $ungated_skew_target}] 0.0 $sync_x $sync_y]
puts [format "clock: ungated sinks from %.3f ns, latest gated sink %.3f ns, target skew %.2f ns" $earliest $latest $ungated_skew_target]

# the falling samples' branch
# Its gate now hangs on the synchronizers' hub, after where the builder had it, so the builder's tree behind
# it would bring its flops long after the partition's latest sink. The flops, packed beside the
# synchronizers, take leaves of their own on the gate's output instead.
set fall_net [output_net [$block findInst $fall_gate]]
lassign [strip_ungated $fall_net {}] fall_sinks fall_inverted fall_kept
if {[dict size $fall_inverted]} { error "clock: inverters behind the falling samples' gate" }
build_leaves fall $fall_net $fall_sinks $leaf_cell 8
upsize_leaves 0.23 sg13g2_buf_2
estimate_parasitics -placement
puts [format "clock: falling samples' flops from %.3f ns" [earliest_arrival [lmap iterm $fall_sinks { list [iterm_name $iterm] 0 }]]]
set_dont_touch [get_cells [lmap inst $::ungated_cells {$inst getName}]]

# The capture block's cells stay fixed through the second placement alone. They abut in their rows, and the
# tree resizes the samplers' inverters and repair may resize their flops, so from here the legalizer places
# them with the rest.
set released 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
puts "clock: $released cells of the capture block released to the legalizer"

# hold
# Inputs of the SRAMs need close to 1 ns of hold at the slow corner, so repair keeps a margin there.
set hold_margin 0.1
