# scan flops and chains, by odb, since the placer has no scan commands of its own

set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_chain_count 4
set scan_column_width 40.0

proc port_net {name} {
    return [[[ord::get_db_block] findBTerm $name] getNet]
}

proc output_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Each flop is rebuilt as its scan twin under the same name, so that the register names stay those of the
# netlist. The enable goes on at once, the chain input once the flops have places.
proc replace_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [port_net scan_en_i]
    set count 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $::scan_twins $master_name]} continue
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} { dict set nets [[$iterm getMTerm] getName] $net }
        }
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $::scan_twins $master_name]] $name]
        if {$group ne "NULL"} { $group addInst $scan_flop }
        dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
        [$scan_flop findITerm SCE] connect $enable
        incr count
    }
    global_connect
    puts "scan: $count flops replaced by scan flops"
}

# the number of inversions between a flop's clock pin and the clock port
proc clock_inversions {iterm} {
    set inversions 0
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [output_iterm $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            incr inversions
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            break
        }
    }
    return $inversions
}

# a synchronizer's first stage takes its data straight from a port or a tie cell
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    if {[llength [$net getBTerms]]} { return 1 }
    set driver [output_iterm $net]
    return [expr {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

proc inst_x {inst} { return [expr {[lindex [$inst getLocation] 0] / 1000.0}] }
proc inst_y {inst} { return [expr {[lindex [$inst getLocation] 1] / 1000.0}] }

# columns from west to east, up and down in turn
proc serpentine {insts} {
    set keyed {}
    foreach inst $insts {
        set column [expr {int([inst_x $inst] / $::scan_column_width)}]
        set y [inst_y $inst]
        lappend keyed [list [expr {$column * 1e6 + ($column % 2 ? $y : 1e5 - $y)}] $inst]
    }
    return [lmap item [lsort -real -index 0 $keyed] { lindex $item 1 }]
}

# Chains are cut from bands of equal count, south to north, and run from west to east, so that each ends near
# the east edge. Falling-edge flops come first in their chain, so that no bit is lost at a change of edge, and
# a lockup latch ends every chain. No chain ends on a synchronizer's first stage.
proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in [dict values $::scan_twins]} { lappend flops [list [inst_y $inst] $inst] }
    }
    set flops [lmap item [lsort -real -index 0 $flops] { lindex $item 1 }]
    set total [llength $flops]

    for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
        set first [expr {$chain * $total / $::scan_chain_count}]
        set last [expr {($chain + 1) * $total / $::scan_chain_count - 1}]
        set falling {}
        set rising {}
        foreach inst [lrange $flops $first $last] {
            if {[clock_inversions [$inst findITerm CLK]] % 2} { lappend falling $inst } else { lappend rising $inst }
        }
        set rising [serpentine $rising]
        if {[first_stage [lindex $rising end]]} {
            for {set index [expr {[llength $rising] - 2}]} {$index >= 0} {incr index -1} {
                if {![first_stage [lindex $rising $index]]} break
            }
            set moved [lindex $rising $index]
            set rising [concat [lreplace $rising $index $index] [list $moved]]
        }
        set order [concat [serpentine $falling] $rising]

        set previous [port_net "scan_in_i\[$chain\]"]
        foreach inst $order {
            [$inst findITerm SCD] connect $previous
            set previous [[$inst findITerm Q] getNet]
        }

        set tail [lindex $order end]
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_lockup_tie_$chain"]
        set tie_net [odb::dbNet_create $block "scan_lockup_tie_$chain"]
        [$tie findITerm L_HI] connect $tie_net
        set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] "scan_lockup_$chain"]
        [$latch findITerm D] connect $previous
        [$latch findITerm GATE_N] connect [[$tail findITerm CLK] getNet]
        [$latch findITerm RESET_B] connect $tie_net

        set out [port_net "scan_out_o\[$chain\]"]
        foreach iterm [$out getITerms] {
            set driver [$iterm getInst]
            $iterm disconnect
            if {[string match sg13g2_tie* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
        }
        [$latch findITerm Q] connect $out

        foreach inst [list $tie $latch] {
            $inst setLocation {*}[$tail getLocation]
            $inst setPlacementStatus PLACED
        }
        puts "scan: chain $chain has [llength $order] flops, [llength $falling] on the falling edge, ends at [$tail getName]"
    }
    global_connect
}
