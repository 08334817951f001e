# the tree builder's cells, as distinct from the design's own buffers and inverters
proc is_tree_cell {inst} { string match clkbuf_* [$inst getName] }

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc iterm_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    error "ungated: [$inst getName] has no input"
}

# Walks the builder's cells from a net and returns {cells sinks gates}: the builder's cells in the order
# found, and the other clock pins (sinks) and clock gate pins that they reach, as ITerms.
proc walk_tree {net} {
    set cells {}
    set sinks {}
    set gates {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_tree_cell $inst]} {
                lappend cells $inst
                lappend nets [output_net $inst]
            } elseif {[string match *lgcp* [[$inst getMaster] getName]]} {
                lappend gates $iterm
            } else {
                lappend sinks $iterm
            }
        }
    }
    list $cells $sinks $gates
}

# the builder's cells on the way from the root net to the pins named (inst/pin)
proc trunk_cells {root keep_pins} {
    set block [ord::get_db_block]
    set keep {}
    foreach kept $keep_pins {
        lassign [split $kept /] inst_name pin_name
        set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
        while {$net ne $root} {
            set driver ""
            foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
            if {$driver eq "" || ![is_tree_cell $driver]} { error "ungated: $kept is not reached through the tree from [$root getName]" }
            lappend keep [$driver getName]
            set net [[input_iterm $driver] getNet]
        }
    }
    return [lsort -unique $keep]
}

# The builder's cells that lie on the way from the root net to the pins named stay; the others go, and the
# sinks that they served are returned as ITerms, with the names of the cells kept. Design inverters on the
# ungated branch count as sinks, and the builder's cells behind them go as well, their sinks being returned
# under the inverter's name.
proc strip_ungated {root keep_pins} {
    set block [ord::get_db_block]
    lassign [walk_tree $root] cells sinks gates
    set keep [trunk_cells $root $keep_pins]
    set remove [lmap inst $cells { expr {[$inst getName] in $keep ? [continue] : $inst} }]
    # sinks: every pin of the branch that is not kept
    set ungated_sinks {}
    set inverted {}
    foreach iterm [concat $sinks $gates] {
        set inst [$iterm getInst]
        if {"[$inst getName]/[[$iterm getMTerm] getName]" in $keep_pins} continue
        lappend ungated_sinks $iterm
        if {[regexp {^sg13g2_inv_} [[$inst getMaster] getName]]} {
            lassign [walk_tree [output_net $inst]] behind behind_sinks behind_gates
            if {[llength $behind_gates]} { error "ungated: a clock gate behind the inverter [$inst getName]" }
            set remove [concat $remove $behind]
            dict set inverted [$inst getName] $behind_sinks
        }
    }
    # take the cells out, with their output nets, and leave the sinks unconnected
    set dead_nets {}
    foreach inst $remove { lappend dead_nets [output_net $inst] }
    foreach inst $remove { odb::dbInst_destroy $inst }
    foreach iterm $ungated_sinks { $iterm disconnect }
    dict for {name behind_sinks} $inverted { foreach iterm $behind_sinks { $iterm disconnect } }
    foreach net [lsort -unique $dead_nets] {
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }
    puts "ungated: [llength $remove] of the tree builder's cells taken out, [llength [lsort -unique $keep]] kept on the way to $keep_pins"
    list $ungated_sinks $inverted [lsort -unique $keep]
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc new_cell {master name x y} {
    set block [ord::get_db_block]
    set object [[ord::get_db] findMaster $master]
    if {$object eq "NULL"} { error "ungated: no cell $master" }
    set inst [odb::dbInst_create $block $object $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# where a net's driver stands, so that a chain from that net starts beside it and its last cell drives the
# long wire
proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
    }
    error "ungated: [$net getName] has no driver"
}

proc centre {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# Clusters of at most size sinks, close together: first in rows from the bottom, each row from the left and
# the next from the right, then refined by assigning every sink, nearest pairs first, to the nearest centre
# with room, and moving each centre to its sinks' mean.
proc clusters {iterms size} {
    set keyed {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend keyed [list $y $x $iterm]
    }
    set ordered {}
    set row {}
    set row_y ""
    set forward 1
    foreach item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
        lassign $item y x iterm
        if {$row_y ne "" && $y != $row_y} {
            set ordered [concat $ordered [expr {$forward ? $row : [lreverse $row]}]]
            set forward [expr {!$forward}]
            set row {}
        }
        set row_y $y
        lappend row $iterm
    }
    set ordered [concat $ordered [expr {$forward ? $row : [lreverse $row]}]]
    set count [expr {int(ceil(double([llength $ordered]) / $size))}]
    set per [expr {int(ceil(double([llength $ordered]) / $count))}]
    set result {}
    for {set start 0} {$start < [llength $ordered]} {incr start $per} {
        lappend result [lrange $ordered $start [expr {$start + $per - 1}]]
    }
    for {set round 0} {$round < 10} {incr round} {
        set centres [lmap cluster $result { centre $cluster }]
        set pairs {}
        foreach iterm $ordered {
            lassign [[$iterm getInst] getLocation] x y
            set index 0
            foreach point $centres {
                lassign $point cx cy
                lappend pairs [list [expr {abs($x - $cx) + abs($y - $cy)}] $index $iterm]
                incr index
            }
        }
        set taken {}
        set next [lrepeat [llength $centres] {}]
        foreach pair [lsort -real -index 0 $pairs] {
            lassign $pair distance index iterm
            if {[dict exists $taken $iterm] || [llength [lindex $next $index]] >= $size} continue
            dict set taken $iterm 1
            lset next $index [concat [lindex $next $index] [list $iterm]]
        }
        set result [lmap cluster $next { expr {[llength $cluster] ? $cluster : [continue]} }]
    }
    return $result
}

# Leaf buffers for the sinks, each at its cluster's centre, driven from net; returns the leaves' input pins.
proc build_leaves {prefix net iterms leaf size} {
    set inputs {}
    set index 0
    foreach cluster [clusters $iterms $size] {
        lassign [centre $cluster] x y
        set inst [new_cell $leaf ${prefix}_leaf_$index $x $y]
        set leaf_net [new_net ${prefix}_leaf_net_$index]
        [input_iterm $inst] connect $net
        [$inst findITerm X] connect $leaf_net
        foreach iterm $cluster { $iterm connect $leaf_net }
        lappend ::ungated_cells $inst
        lappend inputs [input_iterm $inst]
        incr index
    }
    return $inputs
}

# A chain of cells from the tap net, near the loads; returns the chain's output net, which drives nothing yet.
proc build_chain {prefix tap masters x y} {
    set net $tap
    set index 0
    foreach master $masters {
        set inst [new_cell $master ${prefix}_delay_$index $x $y]
        [input_iterm $inst] connect $net
        set net [new_net ${prefix}_delay_net_$index]
        [$inst findITerm X] connect $net
        lappend ::ungated_cells $inst
        incr index
    }
    return $net
}

proc destroy_chain {prefix} {
    set block [ord::get_db_block]
    for {set index 0} {[set inst [$block findInst ${prefix}_delay_$index]] ne "NULL"} {incr index} {
        set net [output_net $inst]
        set ::ungated_cells [lsearch -all -inline -not -exact $::ungated_cells $inst]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
}

# the earliest arrival over pins given as {name inverted}
proc earliest_arrival {pins} {
    tcl::mathfunc::min {*}[lmap item $pins { sink_arrival {*}$item }]
}

# delay chains, shortest first, about 0.12 to 2.2 ns at the slow corner in steps of about 0.1 ns; a small
# buffer makes the odd steps, ahead of the delay cells, so that the last cell of a chain is its strongest
set ::delay_steps {}
foreach step {
    {buf_4} {dlygate4sd1_1} {dlygate4sd2_1} {buf_1 dlygate4sd1_1} {buf_1 dlygate4sd2_1}
    {dlygate4sd1_1 dlygate4sd1_1} {dlygate4sd1_1 dlygate4sd2_1} {dlygate4sd3_1} {dlygate4sd2_1 dlygate4sd2_1}
    {buf_1 dlygate4sd3_1} {dlygate4sd3_1 dlygate4sd1_1} {dlygate4sd3_1 dlygate4sd2_1}
    {buf_1 dlygate4sd3_1 dlygate4sd2_1} {dlygate4sd3_1 dlygate4sd3_1} {buf_1 dlygate4sd3_1 dlygate4sd3_1}
    {dlygate4sd3_1 dlygate4sd3_1 dlygate4sd1_1} {dlygate4sd3_1 dlygate4sd3_1 dlygate4sd2_1}
    {buf_1 dlygate4sd3_1 dlygate4sd3_1 dlygate4sd2_1} {dlygate4sd3_1 dlygate4sd3_1 dlygate4sd3_1}
    {buf_1 dlygate4sd3_1 dlygate4sd3_1 dlygate4sd3_1} {dlygate4sd3_1 dlygate4sd3_1 dlygate4sd3_1 dlygate4sd1_1}
    {dlygate4sd3_1 dlygate4sd3_1 dlygate4sd3_1 dlygate4sd2_1}
} {
    lappend ::delay_steps [lmap cell $step { string cat sg13g2_ $cell }]
}

# Fits a chain from net to the pin of load_iterm, the one that brings the pin nearest target, and returns the
# chain's output net.
proc fit_chain {prefix net load_iterm target x y} {
    set hub [new_net ${prefix}_hub]
    $load_iterm connect $hub
    fit_hub $prefix $net $hub [list [list [iterm_name $load_iterm] 0]] $target 0.075 $x $y
    return $hub
}

# Fits a chain from the tap to the hub, which already drives its loads: with no tolerance the first whose
# earliest sink (pins as {name inverted}) comes at target or after it, with one the chain whose earliest
# sink comes nearest target. Returns that sink's latency. With a
# driver named, the chain ends in that cell, so that the delay cells drive a short net whatever the hub's
# length.
proc fit_hub {prefix tap hub pins target tolerance x y {driver ""}} {
    set block [ord::get_db_block]
    foreach step $::delay_steps {
        if {$driver ne ""} { lappend step $driver }
        build_hub_chain $prefix $tap $hub $step $x $y
        set last [$block findInst ${prefix}_delay_[expr {[llength $step] - 1}]]
        estimate_parasitics -placement
        set earliest [earliest_arrival $pins]
        # with a tolerance the chain nearest the aim is taken, else the first at or after it
        set done [expr {$earliest >= $target - $tolerance || $step eq [lindex $::delay_steps end]}]
        if {$done && $tolerance > 0.0 && [info exists previous] && $target - [lindex $previous 1] < $earliest - $target} {
            [$last findITerm X] disconnect
            destroy_chain $prefix
            lassign $previous step earliest
            build_hub_chain $prefix $tap $hub $step $x $y
            estimate_parasitics -placement
            set done 1
        }
        if {$done} {
            puts [format "clock: %s hub behind %s, earliest sink at %.3f ns, aim %.3f ns" $prefix $step $earliest $target]
            return $earliest
        }
        set previous [list $step $earliest]
        [$last findITerm X] disconnect
        destroy_chain $prefix
    }
}

proc build_hub_chain {prefix tap hub step x y} {
    set block [ord::get_db_block]
    set out [build_chain $prefix $tap $step $x $y]
    set last [$block findInst ${prefix}_delay_[expr {[llength $step] - 1}]]
    [$last findITerm X] disconnect
    odb::dbNet_destroy $out
    [$last findITerm X] connect $hub
}

# A kept trunk cell that drives one load over a short wire only delays the clock, so it goes and its load takes
# its input, where every pin named has the same number of such cells on its way from the root, so that the pins
# stay balanced. Returns the names of the cells that stay.
proc drop_repeaters {root names pins max_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set single {}
    foreach name $names {
        set net [output_net [$block findInst $name]]
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
        set box [$net getTermBBox]
        set length [expr {double([$box dx] + [$box dy]) / $dbu}]
        if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0 && $length <= $max_um} { lappend single $name }
    }
    set counts [lsort -unique [lmap pin $pins {
        llength [lmap name [trunk_cells $root [list $pin]] { expr {$name in $single ? $name : [continue]} }]
    }]]
    if {[llength $counts] != 1} {
        puts "clock: single-load trunk cells [join $single {, }] kept, since the pins have [join $counts { or }] of them on their way"
        return $names
    }
    foreach name $single {
        set inst [$block findInst $name]
        set out [output_net $inst]
        set in [[input_iterm $inst] getNet]
        set load [lindex [lmap iterm [$out getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }] 0]
        $load disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        $load connect $in
        puts "clock: $name drove only [iterm_name $load], which now takes [$in getName]"
    }
    lmap name $names { expr {$name in $single ? [continue] : $name} }
}

# The builder's cells kept on a trunk drive a few loads each once the rest is gone, so they take the given cell.
proc resize_trunk {names master} {
    set block [ord::get_db_block]
    foreach name $names {
        set inst [$block findInst $name]
        set net [output_net $inst]
        set box [$net getTermBBox]
        set length [expr {double([$box dx] + [$box dy]) / [$block getDbUnitsPerMicron]}]
        puts [format "clock: %s (%s) drives %d loads over %.0f um, now %s" $name [[$inst getMaster] getName] \
            [expr {[llength [$net getITerms]] - 1}] $length $master]
        $inst swapMaster [[ord::get_db] findMaster $master]
    }
}

# A leaf whose sinks see a slow edge at the slow corner takes the larger cell. Sign-off bounds the clock's
# edge at the registers to 150 ps at the typical corner, where it reads about 0.6 of the slow corner's, so
# 0.23 ns at slow leaves about 10 ps.
proc upsize_leaves {limit master} {
    estimate_parasitics -placement
    foreach inst $::ungated_cells {
        if {![string match *_leaf_* [$inst getName]]} continue
        set worst 0.0
        foreach iterm [[output_net $inst] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set worst [expr {max($worst, [get_property [get_pins [iterm_name $iterm]] slew_max_rise])}]
        }
        if {$worst > $limit} {
            puts [format "clock: %s sees %.3f ns at its sinks, now %s" [$inst getName] $worst $master]
            $inst swapMaster [[ord::get_db] findMaster $master]
        }
    }
}
