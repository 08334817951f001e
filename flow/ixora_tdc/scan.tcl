# scan at the chip level
# Chip chain i enters at the scan_in_i[i] pad, runs through chain i of u_part0 to u_part3 and ends in the top's own
# flops, whose lockup latch drives the scan_out_o[i] pad. The pads' core pins stand for the ports.

set scan_partitions {u_part0 u_part1 u_part2 u_part3}

proc pad_net {pad pin} {
    return [[[[ord::get_db_block] findInst $pad] findITerm $pin] getNet]
}

# the library swaps the flops with the enable from port_net, which here is the pad's core side
proc port_net {name} {
    regsub {\[(\d+)\]$} $name {_\1} pad
    return [pad_net u_pad_$pad p2c]
}

# the pin or port that a clock pin reaches through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [output_iterm $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(inv|buf|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [$inst getName]/[[$driver getMTerm] getName]
        }
    }
    return [$net getName]
}

proc synchronizer_stage {inst} {
    return [expr {[first_stage $inst] || [string match *stage1* [$inst getName]]}]
}

# a group may not end on a synchronizer's first stage, so the last other flop is moved to its end
proc safe_tail {order} {
    if {![synchronizer_stage [lindex $order end]]} { return $order }
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
        if {![synchronizer_stage [lindex $order $index]]} {
            set moved [lindex $order $index]
            return [concat [lreplace $order $index $index] [list $moved]]
        }
    }
    error "scan: a group holds only synchronizer first stages"
}

proc buffered_source {net} {
    while {$net ne "NULL"} {
        set driver [output_iterm $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

proc partition_iterm {name pin} {
    return [[[ord::get_db_block] findInst $name] findITerm $pin]
}

# The latch is open while the clock of the flop before it is low, so the next flop on another root sees the bit
# half a cycle after it changed.
proc add_lockup {name from net} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
    set tie_net [odb::dbNet_create $block ${name}_high]
    [$tie findITerm L_HI] connect $tie_net
    set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
    [$latch findITerm D] connect $net
    [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
    [$latch findITerm RESET_B] connect $tie_net
    set out [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $out
    foreach inst [list $tie $latch] {
        $inst setLocation {*}[$from getLocation]
        $inst setPlacementStatus PLACED
    }
    return $latch
}

proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set report [open $::results/reports/scan_chains.rpt w]

    # partition chains, in the netlist's order from the scan_in pads, through the buffers that placement added
    for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
        set net [port_net "scan_in_i\[$chain\]"]
        foreach partition $::scan_partitions {
            set input [partition_iterm $partition "scan_in_i\[$chain\]"]
            if {[buffered_source [$input getNet]] ne $net} {
                $input disconnect
                $input connect $net
                puts $report "chain $chain: $partition/scan_in_i\[$chain\] joined to [$net getName]"
            }
            set output [partition_iterm $partition "scan_out_o\[$chain\]"]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_${partition}_out_$chain"]
                $output connect $net
            }
        }
    }

    # top flops in bands of equal count, south to north, given to the chains in the order of their scan_out pads
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in [dict values $::scan_twins]} { lappend flops [list [inst_y $inst] $inst] }
    }
    set flops [lmap item [lsort -real -index 0 $flops] { lindex $item 1 }]
    set total [llength $flops]
    set pads {}
    for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
        lappend pads [list [inst_y [[ord::get_db_block] findInst u_pad_scan_out_o_$chain]] $chain]
    }
    set band_chains [lmap item [lsort -real -index 0 $pads] { lindex $item 1 }]

    set latches 0
    set band 0
    foreach chain $band_chains {
        set first [expr {$band * $total / $::scan_chain_count}]
        set last [expr {($band + 1) * $total / $::scan_chain_count - 1}]
        incr band

        # Falling-edge flops come first, so that no bit is lost at the change of edge. Within an edge the flops
        # are grouped by clock root, and a lockup latch goes between groups and at the end.
        set groups {}
        foreach inst [lrange $flops $first $last] {
            set clock [$inst findITerm CLK]
            set edge [expr {[clock_inversions $clock] % 2 ? "fall" : "rise"}]
            dict lappend groups [list $edge [clock_root $clock]] $inst
        }
        set keys [concat [lsort [lsearch -all -inline -index 0 [dict keys $groups] fall]] \
            [lsort [lsearch -all -inline -index 0 [dict keys $groups] rise]]]

        set start [partition_iterm [lindex $::scan_partitions end] "scan_out_o\[$chain\]"]
        set previous [$start getNet]
        puts $report "chain $chain: scan_in_i\[$chain\], then chain $chain of [join $::scan_partitions {, }], then the top"
        set count 0
        set tail ""
        set tail_key ""
        foreach key $keys {
            lassign $key edge root
            if {$tail ne "" && [lindex $tail_key 0] eq $edge} {
                set latch [add_lockup scan_lockup_${chain}_$latches $tail $previous]
                set previous [[$latch findITerm Q] getNet]
                puts $report "  lockup [$latch getName] on [[[$tail findITerm CLK] getNet] getName]"
                incr latches
            }
            set order [safe_tail [serpentine [dict get $groups $key]]]
            foreach inst $order {
                [$inst findITerm SCD] connect $previous
                set previous [[$inst findITerm Q] getNet]
                puts $report "  [$inst getName] $edge $root"
                incr count
            }
            set tail [lindex $order end]
            set tail_key $key
        }

        # end latch to the pad, whose tie is freed once it drives nothing else
        set latch [add_lockup scan_lockup_${chain}_$latches $tail $previous]
        incr latches
        set pad [[ord::get_db_block] findInst u_pad_scan_out_o_$chain]
        set pad_in [$pad findITerm c2p]
        set old [$pad_in getNet]
        $pad_in disconnect
        if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
            set driver [output_iterm $old]
            if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$driver getInst]
                odb::dbNet_destroy $old
            }
        }
        $pad_in connect [[$latch findITerm Q] getNet]
        puts $report "  lockup [$latch getName] on [[[$tail findITerm CLK] getNet] getName] to [$pad getName]"
        puts $report "chain $chain: $count top flops, [llength [dict keys $groups]] clock groups, ends at [$tail getName]"
        puts "scan: chain $chain has $count top flops in [llength [dict keys $groups]] clock groups, ends at [$tail getName]"
    }
    puts $report "lockup latches $latches"
    close $report
    global_connect
}
