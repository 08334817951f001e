# A functional ECO on a released partition: the patch from the netlist comparison (scripts/eco_patch.py) is
# copied into the released database, placed with the released cells locked and routed incrementally. Release
# 1.4 made the tube mask this way; no make rule runs it now.
source flow/lib/common.tcl
source $flow_lib/scan.tcl
source $flow_lib/clock/branches.tcl
source $flow_lib/clock/ungated.tcl
source flow/$level/setup.tcl

set stage $::env(ECO_STAGE)
set ::clock_tree_built 1
set max_fanout 8

# The patch names objects as the netlist writes them. Inside a hierarchical name the database escapes the
# brackets, while a port's bit keeps them bare, so both spellings are tried.
proc db_name {name} { string map {[ \\[ ] \\]} $name }

proc find_object {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [db_name $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} { return $object }
    }
    error "eco: no [string tolower $kind] $name in the database"
}

proc read_patch {file} {
    set widths {net 2 cell 3 connect 4 sweep 2}
    set records {}
    set channel [open $file]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[string trim $line] eq ""} continue
        set fields [split $line " "]
        set kind [lindex $fields 0]
        if {![dict exists $widths $kind] || [llength $fields] != [dict get $widths $kind]} {
            close $channel
            error "eco: line $number of $file not understood: $line"
        }
        lappend records $fields
    }
    close $channel
    return $records
}

proc patch_cells {records} {
    lmap record $records { expr {[lindex $record 0] eq "cell" ? [find_object Inst [lindex $record 1]] : [continue]} }
}

# pins of every signal net
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set names [lmap iterm [$net getITerms] { iterm_name $iterm }]
        foreach bterm [$net getBTerms] { lappend names [$bterm getName] }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc changed_nets {before} {
    set changed {}
    dict for {name pins} [net_pins] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} { lappend changed $name }
    }
    return $changed
}

proc write_lines {file lines} {
    set channel [open $file w]
    foreach line $lines { puts $channel $line }
    close $channel
}

proc read_lines {file} {
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    return $lines
}

# place, status and master of cells
proc placements {names} {
    set block [ord::get_db_block]
    set places {}
    foreach name $names {
        set inst [$block findInst $name]
        dict set places $name [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
            [[$inst getMaster] getName]]
    }
    return $places
}

proc lock_cells {places} {
    set block [ord::get_db_block]
    foreach name [dict keys $places] { [$block findInst $name] setPlacementStatus LOCKED }
}

# former statuses back, and an error on any cell that moved, changed or went
proc release_cells {places step} {
    set block [ord::get_db_block]
    set moved {}
    set resized {}
    dict for {name place} $places {
        lassign $place x y orient status master
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "$step: $name is gone" }
        $inst setPlacementStatus $status
        if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} { lappend moved $name }
        if {[[$inst getMaster] getName] ne $master} { lappend resized $name }
    }
    puts "$step: [dict size $places] cells held, [llength $moved] moved, [llength $resized] resized"
    if {[llength $moved] || [llength $resized]} {
        error "$step: held cells changed: [join [lrange [concat $moved $resized] 0 9] {, }]"
    }
}

proc distance_um {inst other} {
    lassign [$inst getLocation] x y
    lassign [$other getLocation] other_x other_y
    expr {(abs($x - $other_x) + abs($y - $other_y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# nets of the same value in a buffer tree, ports' nets left out
proc same_value_nets {net} {
    set root $net
    set parity 0
    while {[set driver [output_iterm $root]] ne ""} {
        if {![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName] -> kind]} break
        set parity [expr {$parity ^ ($kind eq "inv")}]
        set root [[input_iterm [$driver getInst]] getNet]
    }
    set found {}
    set work [list [list $root 0]]
    while {[llength $work]} {
        set work [lassign $work item]
        lassign $item tree_net tree_parity
        if {$tree_parity == $parity && $tree_net ne $net && [llength [$tree_net getBTerms]] == 0} { lappend found $tree_net }
        foreach load [$tree_net getITerms] {
            if {[$load isOutputSignal]} continue
            set inst [$load getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind] && [output_net $inst] ne "NULL"} {
                lappend work [list [output_net $inst] [expr {$tree_parity ^ ($kind eq "inv")}]]
            }
        }
    }
    return $found
}

# worst slacks on the cells' pins
proc worst_slacks {insts} {
    set worst {slack_max "" slack_min ""}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins [iterm_name $iterm]]
            foreach side {slack_max slack_min} {
                set slack [get_property $pin $side]
                if {![string is double -strict $slack] || abs($slack) > 1e6} continue
                if {[dict get $worst $side] eq "" || $slack < [dict get $worst $side]} { dict set worst $side $slack }
            }
        }
    }
    lmap side {slack_max slack_min} { expr {[dict get $worst $side] eq "" ? "--" : [format %.3f [dict get $worst $side]]} }
}

# a scan chain's flops in shift order
proc chain_flops {index} {
    set flops {}
    set nets [list [port_net "scan_in_i\[$index\]"]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend flops $inst
                set nets [list [[$inst findITerm Q] getNet]]
                break
            }
            if {[regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} { lappend nets [output_net $inst] }
        }
    }
    return $flops
}

proc wire_figures {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {0 0} }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    set vias 0
    while {[$shapes next $shape]} { if {[$shape isVia]} { incr vias } }
    list [$wire getLength] $vias
}

proc net_wires {} {
    set figures {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} { dict set figures [$net getName] [wire_figures $net] }
    }
    return $figures
}

if {$stage eq "patch"} {
    read_libraries
    read_db $::env(ECO_START)
    set block [ord::get_db_block]
    set db [ord::get_db]
    set patch [read_patch $::env(ECO_PATCH)]
    set before [net_pins]

    # nets and cells
    set counts {net 0 cell 0 connect 0 sweep 0}
    foreach record $patch {
        lassign $record kind name master
        dict incr counts $kind
        if {$kind eq "net"} {
            if {[odb::dbNet_create $block [db_name $name]] eq "NULL"} { error "patch: net $name exists" }
        } elseif {$kind eq "cell"} {
            set object [$db findMaster $master]
            if {$object eq "NULL"} { error "patch: no cell $master" }
            if {[odb::dbInst_create $block $object [db_name $name]] eq "NULL"} { error "patch: instance $name exists" }
        }
    }

    # connections
    set moved_ports {}
    foreach record $patch {
        lassign $record kind name pin net_name
        if {$kind ne "connect"} continue
        set net [find_object Net $net_name]
        if {$name eq "PORT"} {
            set bterm [find_object BTerm $pin]
            lappend moved_ports [list $bterm [$bterm getNet]]
            $bterm disconnect
            $bterm connect $net
            continue
        }
        set iterm [[find_object Inst $name] findITerm $pin]
        if {$iterm eq "NULL"} { error "patch: $name has no pin $pin" }
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $net
    }

    # A port keeps a net of its own name, as the netlist writes it. The net that it left is renamed, since
    # the patch may still read it, and the port's new net takes the port's name.
    set index 0
    foreach item $moved_ports {
        lassign $item bterm old_net
        set port_net [$bterm getNet]
        if {[$old_net getName] eq [$bterm getName]} {
            $old_net rename eco_port_net_$index
            $port_net rename [$bterm getName]
            incr index
        }
    }

    # dead cells and their empty nets
    foreach record $patch {
        lassign $record kind name
        if {$kind ne "sweep"} continue
        set inst [find_object Inst $name]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isSpecial]} continue
            if {[$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                error "patch: swept cell $name still drives [$net getName]"
            }
            lappend nets $net
        }
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
        }
    }
    puts "patch: [dict get $counts net] nets, [dict get $counts cell] cells, [dict get $counts connect] connections,\
        [dict get $counts sweep] cells swept"

    # scan twins
    set plain [llength [lmap record $patch {
        expr {[lindex $record 0] eq "cell" && [dict exists $scan_twins [lindex $record 2]] ? 1 : [continue]}
    }]]
    replace_scan_flops
    set twins [llength [lmap inst [patch_cells $patch] {
        expr {[[$inst getMaster] getName] in [dict values $scan_twins] ? 1 : [continue]}
    }]]
    if {$twins != $plain} { error "patch: $plain new flops, $twins of them scan flops" }

    # drivers of the touched nets
    set changed [changed_nets $before]
    foreach name $changed {
        set net [$block findNet $name]
        if {[output_iterm $net] eq "" && [llength [$net getBTerms]] == 0} { error "patch: net $name has no driver" }
    }
    write_lines $results/patch.nets $changed
    puts "patch: [llength $changed] nets changed"
    save_stage patch

} elseif {$stage eq "place"} {
    load_stage patch
    set_propagated_clock [all_clocks]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set patch [read_patch $::env(ECO_PATCH)]
    set new_cells [patch_cells $patch]
    set new_names {}
    foreach inst $new_cells { dict set new_names [$inst getName] 1 }
    set new_nets [lmap record $patch { expr {[lindex $record 0] eq "net" ? [db_name [lindex $record 1]] : [continue]} }]

    # A port that a new gate drives gets a buffer of its own, as every released port has.
    set index 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [set driver [output_iterm $net]] eq ""} continue
        if {![dict exists $new_names [[$driver getInst] getName]]} continue
        set inner [odb::dbNet_create $block eco_port_in_$index]
        $driver disconnect
        $driver connect $inner
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] eco_port_buffer_$index]
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
        lappend new_cells $buffer
        dict set new_names [$buffer getName] 1
        lappend new_nets eco_port_in_$index
        incr index
    }
    global_connect
    puts "place: $index ports driven by new gates take buffers of their own"
    set before [net_pins]
    set untouched [lmap inst [$block getInsts] { expr {[$inst isDoNotTouch] ? [$inst getName] : [continue]} }]

    # released cells held
    remove_fillers
    set released [lmap inst [$block getInsts] { expr {[dict exists $new_names [$inst getName]] ? [continue] : [$inst getName]} }]
    set places [placements $released]
    lock_cells $places

    # New cells start at the centroid of the placed pins on their nets. Cells whose nets reach only other new
    # cells wait for a later round. Scan pins are left out, since the scan enable starts on its port. A new
    # flop starts beside the logic that feeds it, since its output may run to every tube, and a new gate that
    # drives released pins starts beside them, since it often joins a far signal to a released endpoint. The
    # new flops' outputs are static mask bits, which may come from far, so they pull no gate towards control.
    set waiting $new_cells
    while {[llength $waiting]} {
        set starts {}
        foreach inst $waiting {
            set x 0.0
            set y 0.0
            set count 0
            set flop [string match sg13g2_sdf* [[$inst getMaster] getName]]
            set output [output_net $inst]
            set last 0
            if {!$flop && $output ne "NULL"} {
                foreach load [$output getITerms] {
                    if {![$load isOutputSignal] && ![dict exists $new_names [[$load getInst] getName]]} { set last 1 }
                }
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$iterm isSpecial] || [[$iterm getMTerm] getName] in {SCD SCE}} continue
                if {$flop && [$iterm isOutputSignal]} continue
                if {$last && ![$iterm isOutputSignal]} continue
                if {!$flop && ![$iterm isOutputSignal] && [set source [output_iterm $net]] ne ""} {
                    set source_inst [$source getInst]
                    if {[dict exists $new_names [$source_inst getName]] && [string match sg13g2_sdf* [[$source_inst getMaster] getName]]} continue
                }
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
                    set box [$other_inst getBBox]
                    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
                    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
                    incr count
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
                    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
                    incr count
                }
            }
            if {$count} { dict set starts $inst [list [expr {int($x / $count)}] [expr {int($y / $count)}]] }
        }
        if {![dict size $starts]} { error "place: [join [lmap inst $waiting { $inst getName }] {, }] reach no placed pin" }
        dict for {inst start} $starts {
            $inst setLocation {*}$start
            $inst setPlacementStatus PLACED
        }
        set waiting [lmap inst $waiting { expr {[dict exists $starts $inst] ? [continue] : $inst} }]
    }
    detailed_placement
    check_placement
    release_cells $places place

    # clock leaves
    # The new flops hang on leaf buffers of the root gate's branch that have fanout to spare, within a
    # leaf's usual reach, which is 35 um for half of the leaves and 55 um for nine in ten.
    set leaf_reach 60.0
    set clock_pins [lmap inst $new_cells {
        expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [continue]}
    }]
    set leaves {}
    set nets [list [[[$block findInst u_root_gate.u_cell] findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set flops 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                lappend nets [output_net [$iterm getInst]]
            } elseif {[string match sg13g2_*df* $master]} {
                incr flops
            }
        }
        if {$flops} { lappend leaves [[output_iterm $net] getInst] }
    }
    set room {}
    foreach leaf $leaves { dict set room $leaf [expr {$max_fanout - [llength [[output_net $leaf] getITerms]] + 1}] }

    lassign [centre $clock_pins] centre_x centre_y
    set keyed [lmap leaf $leaves {
        lassign [$leaf getLocation] x y
        list [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / $dbu}] $leaf
    }]
    puts "clock: free fanout on the root branch's leaves in the released layout, nearest the new flops first"
    puts [format "  %-26s %-14s %5s %5s %9s" leaf cell loads free "um away"]
    set free_total 0
    foreach item [lsort -real -index 0 $keyed] {
        lassign $item distance leaf
        set free [dict get $room $leaf]
        if {$free <= 0} continue
        incr free_total $free
        puts [format "  %-26s %-14s %5d %5d %9.1f" [$leaf getName] [[$leaf getMaster] getName] \
            [expr {$max_fanout - $free}] $free $distance]
    }
    puts "clock: [llength $leaves] leaves, [llength [lmap leaf $leaves { expr {[dict get $room $leaf] > 0 ? 1 : [continue]} }]]\
        with room, $free_total free loads in all"

    set pairs {}
    foreach iterm $clock_pins {
        foreach leaf $leaves {
            set distance [distance_um [$iterm getInst] $leaf]
            if {$distance <= $leaf_reach && [dict get $room $leaf] > 0} { lappend pairs [list $distance $leaf $iterm] }
        }
    }
    set hung {}
    foreach pair [lsort -real -index 0 $pairs] {
        lassign $pair distance leaf iterm
        if {[dict exists $hung $iterm] || [dict get $room $leaf] <= 0} continue
        $iterm connect [output_net $leaf]
        dict incr room $leaf -1
        dict set hung $iterm $leaf
        puts [format "clock: %s on %s, %.1f um away" [[$iterm getInst] getName] [$leaf getName] $distance]
    }
    set unhung [lmap iterm $clock_pins { expr {[dict exists $hung $iterm] ? [continue] : $iterm} }]

    # Flops that no leaf within reach can take get leaves of their own, copies of the nearest leaf, on the
    # nearest nets that drive leaves and have room for them, as many nets as they need.
    set ::ungated_cells {}
    set round 0
    while {[llength $unhung]} {
        lassign [centre $unhung] unhung_x unhung_y
        set needed [expr {int(ceil([llength $unhung] / double($max_fanout)))}]
        set parent ""
        set best ""
        foreach leaf $leaves {
            set net [[input_iterm $leaf] getNet]
            set room [expr {$max_fanout - ([llength [$net getITerms]] - 1)}]
            if {$room <= 0} continue
            lassign [$leaf getLocation] x y
            set distance [expr {abs($x - $unhung_x) + abs($y - $unhung_y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set parent $net
                set model $leaf
                set parent_room $room
            }
        }
        if {$parent eq ""} { error "clock: no net of the root branch has room for another leaf" }
        set count [expr {min($needed, $parent_room) * $max_fanout}]
        set keyed [lmap iterm $unhung {
            lassign [[$iterm getInst] getLocation] x y
            list [expr {abs($x - $unhung_x) + abs($y - $unhung_y)}] $iterm
        }]
        set taken [lmap item [lrange [lsort -real -index 0 $keyed] 0 [expr {$count - 1}]] { lindex $item 1 }]
        set first [llength $::ungated_cells]
        build_leaves eco_clock$round $parent $taken [[$model getMaster] getName] $max_fanout
        foreach inst [lrange $::ungated_cells $first end] {
            lassign [$inst getLocation] x y
            puts [format "clock: leaf buffer added, %s (%s) on %s at (%.1f, %.1f) for %d flops" [$inst getName] \
                [[$inst getMaster] getName] [$parent getName] [expr {$x / $dbu}] [expr {$y / $dbu}] \
                [expr {[llength [[output_net $inst] getITerms]] - 1}]]
        }
        set unhung [lmap iterm $unhung { expr {$iterm in $taken ? [continue] : $iterm} }]
        incr round
    }

    estimate_parasitics -placement
    set arrivals [lmap iterm $clock_pins { sink_arrival [iterm_name $iterm] 0 }]
    set sibling_arrivals {}
    foreach leaf $leaves {
        foreach iterm [[output_net $leaf] getITerms] {
            if {![$iterm isOutputSignal] && $iterm ni $clock_pins} { lappend sibling_arrivals [sink_arrival [iterm_name $iterm] 0] }
        }
    }
    puts [format "clock: new flops clocked from %.3f to %.3f ns at slow, the root branch's other flops from %.3f to %.3f ns" \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [tcl::mathfunc::min {*}$sibling_arrivals] [tcl::mathfunc::max {*}$sibling_arrivals]]

    # scan chains
    # Each new flop goes between two neighbouring flops of the rising edge, in whichever chain that adds the
    # least wire. Equal shares would send scan wires across the partition beside released nets, whose coupling
    # then moves the port views. Links to a chain's port and to its lockup latch are never taken.
    set chains {}
    set options {}
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set flops [chain_flops $chain]
        dict set chains $chain [llength $flops]
        for {set index 1} {$index < [llength $flops]} {incr index} {
            set previous [lindex $flops [expr {$index - 1}]]
            set next [lindex $flops $index]
            if {[clock_inversions [$previous findITerm CLK]] % 2 || [clock_inversions [$next findITerm CLK]] % 2} continue
            foreach iterm $clock_pins {
                set flop [$iterm getInst]
                set added [expr {[distance_um $flop $previous] + [distance_um $flop $next] - [distance_um $previous $next]}]
                lappend options [list $added $chain $previous $next $flop]
            }
        }
    }
    set taken {}
    foreach option [lsort -real -index 0 $options] {
        lassign $option added chain previous next flop
        if {[dict exists $taken $flop] || [dict exists $taken $next]} continue
        [$flop findITerm SCD] connect [[$next findITerm SCD] getNet]
        [$next findITerm SCD] connect [[$flop findITerm Q] getNet]
        dict set taken $flop 1
        dict set taken $next 1
        puts [format "scan: chain %d takes %s between %s and %s, %.1f um more wire" $chain [$flop getName] \
            [$previous getName] [$next getName] $added]
    }
    set stitched 0
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set flops [chain_flops $chain]
        set new [llength [lmap flop $flops { expr {[dict exists $new_names [$flop getName]] ? 1 : [continue]} }]]
        incr stitched $new
        puts "scan: chain $chain has [llength $flops] flops, [dict get $chains $chain] before, $new new, ends at [[lindex $flops end] getName]"
    }
    if {$stitched != [llength $clock_pins]} { error "scan: $stitched of [llength $clock_pins] new flops on the chains" }

    # loads on released nets
    # Released nets stay as they are. A load that the patch put on a port's own net, or on a net beyond the
    # fanout limit, moves to the nearest net of the same value in that net's buffer tree that has room, so
    # that the port keeps its one load. A new load far from all of a released net's own pins then goes behind
    # a buffer of its own beside the nearest of them, so that the long wire is a new net, which repair can
    # buffer and size.
    set far_load 100.0
    set new_drivers {}
    foreach inst [concat $new_cells $::ungated_cells] {
        set net [output_net $inst]
        if {$net ne "NULL"} { dict set new_drivers [$net getName] 1 }
    }
    set load_buffers {}
    set clones {}
    foreach inst $new_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isSpecial] || [$iterm isOutputSignal] || [$net getSigType] eq "CLOCK"} continue
            if {[dict exists $new_drivers [$net getName]]} continue
            if {[llength [$net getBTerms]] || [llength [$net getITerms]] - 1 > $max_fanout} {
                set nearest ""
                foreach tree_net [same_value_nets $net] {
                    if {[llength [$tree_net getITerms]] - 1 >= $max_fanout} continue
                    set distance [distance_um $inst [[output_iterm $tree_net] getInst]]
                    if {$nearest eq "" || $distance < $best} {
                        set best $distance
                        set nearest $tree_net
                    }
                }
                if {$nearest ne ""} {
                    $iterm connect $nearest
                    puts [format "loads: %s moves from %s to %s, whose driver is %.1f um away" [iterm_name $iterm] \
                        [$net getName] [$nearest getName] $best]
                    set net $nearest
                } elseif {[set driver [output_iterm $net]] ne "" && ![string match sg13g2_*df* \
                        [[[$driver getInst] getMaster] getName]] && ![string match sg13g2_dl* [[[$driver getInst] getMaster] getName]]} {
                    # No net of the same value has room, so a copy of the driver takes the new loads. It loads the
                    # driver's inputs once more, which the fanout check after repair judges.
                    set original [$driver getInst]
                    set index [llength $clones]
                    set clone [new_cell [[$original getMaster] getName] eco_clone_$index {*}[$original getLocation]]
                    foreach input [$original getITerms] {
                        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                            [$clone findITerm [[$input getMTerm] getName]] connect [$input getNet]
                        }
                    }
                    set clone_net [odb::dbNet_create $block eco_clone_net_$index]
                    [$clone findITerm [[$driver getMTerm] getName]] connect $clone_net
                    foreach load [$net getITerms] {
                        if {[$load isOutputSignal] || ![dict exists $new_names [[$load getInst] getName]]} continue
                        $load connect $clone_net
                    }
                    lappend clones $clone
                    lappend new_cells $clone
                    dict set new_names [$clone getName] 1
                    puts "loads: [$net getName] has no room and no net of its value has, so [$clone getName], a copy of\
                        [$original getName], takes its new loads"
                    set net $clone_net
                } else {
                    puts "loads: no net of the same value has room for [iterm_name $iterm], so [$net getName] keeps it\
                        with [expr {[llength [$net getITerms]] - 1}] loads"
                }
            }
            set neighbour ""
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {[dict exists $new_names [$other_inst getName]]} continue
                set distance [distance_um $inst $other_inst]
                if {$neighbour eq "" || $distance < $best} {
                    set best $distance
                    set neighbour $other_inst
                }
            }
            if {$neighbour eq "" || $best <= $far_load} continue

            # A gate that takes over a released pin's signal beside that pin needs no buffer of its own, since
            # the released wire already runs there.
            set output [output_net $inst]
            set beside 0
            if {$output ne "NULL"} {
                foreach load [$output getITerms] {
                    set load_inst [$load getInst]
                    if {[$load isOutputSignal] || [dict exists $new_names [$load_inst getName]]} continue
                    if {[distance_um $inst $load_inst] <= $far_load} { set beside 1 }
                }
            }
            if {$beside} continue
            set index [llength $load_buffers]
            set buffer [new_cell sg13g2_buf_4 eco_load_$index {*}[$neighbour getLocation]]
            set out [odb::dbNet_create $block eco_load_net_$index]
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $out
            $iterm connect $out
            lappend load_buffers $buffer
            puts [format "loads: %s beside %s on %s takes %s, %.1f um away" [$buffer getName] [$neighbour getName] \
                [$net getName] [iterm_name $iterm] $best]
        }
    }
    puts "loads: [llength $load_buffers] buffers for far loads on released nets"

    # repair of the new logic
    # Released cells and nets, the clock nets and the added leaves are left as they are. New nets behind the
    # coarse count switch in idle like the count itself, so they get no buffers either.
    lock_cells $places
    foreach name $released { [$block findInst $name] setDoNotTouch 1 }
    foreach inst $::ungated_cells { $inst setDoNotTouch 1 }
    set touchable {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {([dict exists $before $name] && $name ni $new_nets) || [$net getSigType] eq "CLOCK"} {
            $net setDoNotTouch 1
        } else {
            lappend touchable $net
        }
    }
    set idle {}
    foreach net [$block getNets] { if {[string match u_capture.count* [$net getName]]} { dict set idle [$net getName] 1 } }
    set growing 1
    while {$growing} {
        set growing 0
        foreach inst [concat $new_cells $load_buffers] {
            if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
            set output [output_net $inst]
            if {$output eq "NULL" || [dict exists $idle [$output getName]]} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $idle [[$iterm getNet] getName]]} {
                    dict set idle [$output getName] 1
                    $output setDoNotTouch 1
                    puts "repair: [$output getName] follows the coarse count and gets no buffers"
                    set growing 1
                    break
                }
            }
        }
    }
    puts "repair: [llength $released] released cells and [expr {[llength [$block getNets]] - [llength $touchable]}] nets left as they are,\
        [llength $touchable] nets open to repair"

    estimate_parasitics -placement
    repair_design
    repair_timing -setup
    repair_timing -hold -hold_margin 0.1
    set added [lmap inst [$block getInsts] { expr {[dict exists $places [$inst getName]] ? [continue] : $inst} }]
    lassign [worst_slacks $added] setup hold
    puts "repair: [llength $added] new cells, worst slack on their pins $setup ns setup, $hold ns hold in operation"
    report_stage place

    # Hold in the shift mode keeps the margin of operation, and setup is repaired there too. The session
    # stays in that mode.
    set ::hold_modes {shift}
    set ::mode_hold_margin 0.1
    repair_mode_hold -placement
    repair_timing -setup
    set added [lmap inst [$block getInsts] { expr {[dict exists $places [$inst getName]] ? [continue] : $inst} }]
    lassign [worst_slacks $added] setup hold
    puts "repair: [llength $added] new cells, worst slack on their pins $setup ns setup, $hold ns hold in shift"

    detailed_placement
    check_placement
    release_cells $places place
    foreach inst [$block getInsts] { $inst setDoNotTouch [expr {[$inst getName] in $untouched}] }
    foreach net [$block getNets] { $net setDoNotTouch 0 }

    set changed [lsort -unique [concat [read_lines $results/patch.nets] [changed_nets $before]]]
    write_lines $results/place.nets $changed
    puts "place: [llength $changed] nets to route again, [llength [$block getInsts]] cells"
    save_stage place

} elseif {$stage eq "route"} {
    load_stage place
    set_propagated_clock [all_clocks]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set wires_before [net_wires]
    set places [placements [lmap inst [$block getInsts] { $inst getName }]]
    lock_cells $places

    # wires off the changed nets
    set_routing_layers -signal Metal2-Metal5
    foreach {layers adjustment} $routing_adjustments { set_global_routing_layer_adjustment $layers $adjustment }
    global_route -start_incremental
    set cut {}
    foreach name [read_lines $results/place.nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        lappend cut $name
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "route: [llength $cut] nets to route, [llength [lmap name $cut { expr {[lindex [dict get $wires_before $name] 0] ? 1 : [continue]} }]] of them with their wires taken off"
    global_route -end_incremental

    # Antennas are repaired without the flow's margin, which sends released nets that pass the rule, the
    # clock's root net among them, to the router again.
    detailed_route -output_drc $results/reports/route_drc.rpt -verbose 1
    repair_antennas sg13g2_antennanp
    detailed_route -output_drc $results/reports/route_drc.rpt -verbose 1

    # fill
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    set antennas [check_antennas -report_file $results/reports/route_antennas.rpt]
    set faults [check_wiring]
    set unrouted [llength [lmap net [$block getNets] {
        expr {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 ? 1 : [continue]}
    }]]
    puts "route: $antennas antenna violations, $faults wiring faults, $unrouted nets without wires"
    if {$unrouted} { error "route: $unrouted nets without wires" }

    # changed wires, clock nets by name
    set clock_changed 0
    set other_changed 0
    dict for {name figures} [net_wires] {
        if {$name in $cut} continue
        lassign $figures length vias
        lassign [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : {0 0}}] old_length old_vias
        if {$length == $old_length && $vias == $old_vias} continue
        if {[[$block findNet $name] getSigType] ne "CLOCK"} {
            incr other_changed
            continue
        }
        puts [format "route: clock net %s from %.1f um and %d vias to %.1f um and %d vias" $name \
            [expr {double($old_length) / $dbu}] $old_vias [expr {double($length) / $dbu}] $vias]
        incr clock_changed
    }
    foreach name $cut {
        set net [$block findNet $name]
        if {[$net getSigType] ne "CLOCK"} continue
        lassign [dict get $wires_before $name] old_length old_vias
        lassign [wire_figures $net] length vias
        puts [format "route: clock net %s routed again, from %.1f um and %d vias to %.1f um and %d vias" $name \
            [expr {double($old_length) / $dbu}] $old_vias [expr {double($length) / $dbu}] $vias]
        incr clock_changed
    }
    puts "route: $clock_changed clock nets changed, $other_changed other nets changed beyond those routed again"

    release_cells $places route
    save_stage route

} else {
    error "eco: no stage $stage"
}
