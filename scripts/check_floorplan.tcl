# The placed design against the floorplan and scan targets of its level. The level comes from FLOW_LEVEL, as
# in the flow, the database from CHECK_DATABASE. CHECK_STAGE names the stage that the database comes from, so
# that what this stage cannot have yet (chains, routing) is left out and listed instead of failed.
set check_name check_floorplan
source [file join [file dirname [file normalize [info script]]] check_common.tcl]

proc not_built {name first} {
    if {[before $first]} {
        note $name "not judged at stage $::stage, built from stage $first"
        lappend ::unjudged $name
    } else {
        item FAIL $name "not built yet"
    }
}

proc setting {name} {
    if {![info exists ::$name]} { error "check_floorplan: flow/$::level/setup.tcl has no $name" }
    return [set ::$name]
}

read_libraries
set database $::env(CHECK_DATABASE)
if {![file exists $database]} { error "check_floorplan: no database $database" }
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { error "check_floorplan: $database holds no design" }
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
puts "check_floorplan: $level, $database[expr {$stage eq "" ? "" : ", stage $stage"}]"

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# instances by kind
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master isCore]} {
        lappend cells $inst
    }
}
if {![llength $macros]} { error "check_floorplan: $database has no macros" }
set srams [lmap inst $macros { if {[[$inst getMaster] getName] eq "tdc_part"} continue; set inst }]
set partitions [lmap inst $macros { if {[[$inst getMaster] getName] ne "tdc_part"} continue; set inst }]

proc inst_area {inst} {
    set master [$inst getMaster]
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}
proc inside {inner outer} {
    expr {[$inner xMin] >= [$outer xMin] && [$inner yMin] >= [$outer yMin] &&
          [$inner xMax] <= [$outer xMax] && [$inner yMax] <= [$outer yMax]}
}
proc overlap {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
proc bloated {box margin} {
    set margin [expr {round($margin * $::dbu)}]
    odb::new_Rect [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# utilization
# Placed standard cells, with scan flops, the clock tree and repair buffers but without fill and decaps, over
# the standard-cell rows, which the macros' halos cut and the lanes beside them keep. The partition is taken
# over its core, the top over its column between the partitions, with the cells in its channels apart. The
# figure is judged on the final layout only, because the tree and the repairs come after placement.
proc row_area {rows} {
    set area 0.0
    foreach row $rows {
        set box [$row getBBox]
        set area [expr {$area + [um [$box dx]] * [um [$box dy]]}]
    }
    return $area
}
proc counted {inst} { expr {![regexp {^sg13g2_(fill|decap)} [[$inst getMaster] getName]]} }
proc within {box x0 x1} { expr {[$box xMin] >= $x0 && [$box xMax] <= $x1} }

set utilization_target 0.62
if {$level eq "tdc_part"} {
    set target [setting utilization]
    judge [expr {abs($target - $utilization_target) < 1e-9}] utilization_setting $target
    set region_x0 [$core xMin]
    set region_x1 [$core xMax]
    set region "core"
} else {
    set edges {}
    foreach partition $partitions { lappend edges [[$partition getBBox] xMin] [[$partition getBBox] xMax] }
    set edges [lsort -integer $edges]
    set region_x0 [lindex $edges 3]
    set region_x1 [lindex $edges 4]
    set region "column"
}
set region_rows [lmap row [$block getRows] { if {![within [$row getBBox] $region_x0 $region_x1]} continue; set row }]
set rows_area [row_area $region_rows]
set cells_area 0.0
set outside_area 0.0
set outside_count 0
foreach cell $cells {
    if {![counted $cell]} continue
    if {[within [$cell getBBox] $region_x0 $region_x1]} {
        set cells_area [expr {$cells_area + [inst_area $cell]}]
    } else {
        set outside_area [expr {$outside_area + [inst_area $cell]}]
        incr outside_count
    }
}
if {$rows_area == 0.0} { error "check_floorplan: no standard-cell rows in the $region" }
set utilization [expr {$cells_area / $rows_area}]
set figure [format "%.2f%% (%.0f um2 of placed cells over %.0f um2 of rows in the %s, target %.0f%% +-2)" \
    [expr {100 * $utilization}] $cells_area $rows_area $region [expr {100 * $utilization_target}]]
if {$stage eq "final"} {
    judge_listed [expr {abs($utilization - $utilization_target) <= 0.02}] utilization $figure \
        $pending_level.floorplan.utilization
} else {
    note utilization "$figure, judged on the final layout"
    lappend unjudged utilization
}
if {$level eq "ixora_tdc"} {
    note utilization_channels [format "%d cells, %.0f um2, outside the column" $outside_count $outside_area]
}

# keep-outs
# A cell that touches the halo's edge is outside it, so only a strict overlap counts.
set halo [setting macro_halo]
judge [expr {abs($halo - 10.0) < 1e-9}] macro_halo_setting "$halo um at every SRAM"
set partition_halo [expr {$level eq "ixora_tdc" ? [setting partition_halo] : 0.0}]
set halos {}
foreach macro $srams { lappend halos $macro [bloated [$macro getBBox] $halo] }
foreach macro $partitions { lappend halos $macro [bloated [$macro getBBox] $partition_halo] }
set intruders {}
foreach cell $cells {
    set box [$cell getBBox]
    foreach {macro rect} $halos {
        if {[$box xMin] < [$rect xMax] && [$rect xMin] < [$box xMax] &&
            [$box yMin] < [$rect yMax] && [$rect yMin] < [$box yMax]} {
            lappend intruders "[$cell getName] near [$macro getName]"
        }
    }
}
judge [expr {![llength $intruders]}] macro_halo \
    "[llength $intruders] cells within $halo um of [llength $macros] macros[expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}]"

proc front_band {inst side depth} {
    set box [$inst getBBox]
    set depth [expr {round($depth * $::dbu)}]
    switch $side {
        south { odb::new_Rect [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin] }
        north { odb::new_Rect [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}] }
        west { odb::new_Rect [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax] }
        east { odb::new_Rect [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax] }
    }
}

# The halos as the rows show them. No row reaches into an SRAM's halo, and on every side where the core
# goes on past the halo and no other macro or its halo stands there, a row starts within one row or one
# site of the halo's edge, so that no lane is lost to a wider keep-out.
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
foreach sram $srams {
    set box [$sram getBBox]
    set gaps {}
    set intruding 0
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[overlap $r [bloated $box [expr {$halo - 0.01}]]]} { incr intruding; continue }
        set across_x [expr {[$r xMin] < [$box xMax] && [$box xMin] < [$r xMax]}]
        set across_y [expr {[$r yMin] < [$box yMax] && [$box yMin] < [$r yMax]}]
        if {$across_x && [$r yMin] >= [$box yMax]} { dict lappend gaps north [um [expr {[$r yMin] - [$box yMax]}]] }
        if {$across_x && [$r yMax] <= [$box yMin]} { dict lappend gaps south [um [expr {[$box yMin] - [$r yMax]}]] }
        if {$across_y && [$r xMin] >= [$box xMax]} { dict lappend gaps east [um [expr {[$r xMin] - [$box xMax]}]] }
        if {$across_y && [$r xMax] <= [$box xMin]} { dict lappend gaps west [um [expr {[$box xMin] - [$r xMax]}]] }
    }
    set sides {}
    set wide {}
    foreach side {south north west east} {
        set step [expr {$side in {north south} ? $row_height : $site_width}]
        set reach [expr {$halo + $step + 0.01}]
        set band [front_band $sram $side $reach]
        set open [inside $band $core]
        foreach {other rect} $halos { if {$other ne $sram && [overlap $band $rect]} { set open 0 } }
        if {!$open} continue
        set gap [expr {[dict exists $gaps $side] ? [tcl::mathfunc::min {*}[dict get $gaps $side]] : "none"}]
        lappend sides "$side [expr {$gap eq "none" ? $gap : [format %.2f $gap]}]"
        if {$gap eq "none" || $gap > $reach} { lappend wide $side }
    }
    judge [expr {!$intruding && ![llength $wide]}] sram_halo_rows \
        "[$sram getName]: nearest rows [join $sides {, }] um[expr {$intruding ? ", $intruding rows inside the halo" : ""}][expr {[llength $wide] ? ", wider than the halo on [join $wide { and }]" : ""}]"
}

# SRAM orientation
# Each SRAM has its signal pins on one edge. That edge must face the logic: the band in front of it, as deep
# as the halo and 10 um more, lies in the core and clear of every other macro. Two SRAMs that share a column
# face each other, across the corridor of the partition or the channel of the top.
proc pin_side {inst} {
    set box [$inst getBBox]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pins [$iterm getBBox]
        lappend xs [$pins xMin] [$pins xMax]
        lappend ys [$pins yMin] [$pins yMax]
    }
    if {![llength $xs]} { return "" }
    set gaps [list \
        south [expr {[tcl::mathfunc::max {*}$ys] - [$box yMin]}] \
        north [expr {[$box yMax] - [tcl::mathfunc::min {*}$ys]}] \
        west [expr {[tcl::mathfunc::max {*}$xs] - [$box xMin]}] \
        east [expr {[$box xMax] - [tcl::mathfunc::min {*}$xs]}]]
    return [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
}
set sides {}
foreach sram $srams {
    set name [$sram getName]
    set side [pin_side $sram]
    if {$side eq ""} {
        item FAIL "sram_orientation" "$name has no signal pins"
        continue
    }
    dict set sides $name $side
    set band [front_band $sram $side [expr {$halo + 10.0}]]
    set blocked [expr {![inside $band $core]}]
    foreach other $macros {
        if {$other ne $sram && [overlap $band [$other getBBox]]} { set blocked 1 }
    }
    judge [expr {!$blocked}] "sram_orientation" "$name [$sram getOrient], pins face $side[expr {$blocked ? ", into the core edge or a macro" : ""}]"
}
if {$level eq "ixora_tdc"} {
    foreach sram $srams {
        set box [$sram getBBox]
        judge [expr {[$box dy] > [$box dx]}] sram_upright "[$sram getName] [$sram getOrient], [format %.2f [um [$box dx]]] um wide"
    }
}
foreach lower $srams {
    foreach upper $srams {
        set a [$lower getBBox]
        set b [$upper getBBox]
        if {$lower eq $upper || [$a yMax] > [$b yMin] || [$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin]} continue
        if {[dict get $sides [$lower getName]] ni {north south} || [dict get $sides [$upper getName]] ni {north south}} continue
        set facing [expr {[dict get $sides [$lower getName]] eq "north" && [dict get $sides [$upper getName]] eq "south"}]
        judge $facing "sram_facing" "[$lower getName] faces [dict get $sides [$lower getName]], [$upper getName] above it faces [dict get $sides [$upper getName]]"
    }
}

# pins and routing layers
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
proc box_layer {box} {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} { return [$layer getName] }
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    return [[$via getTopLayer] getName]
}

proc signal_wire_layers {} {
    set layers {}
    set routed 0
    set shape [odb::new_dbShape]
    set shapes [odb::new_dbWireShapeItr]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        incr routed
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set layer [[$via getTopLayer] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer ni $::signal_layers} { dict lappend layers $layer [$net getName] }
        }
    }
    return [list $routed $layers]
}

proc layer_summary {layers} {
    set parts {}
    dict for {layer nets} $layers {
        set nets [lsort -unique $nets]
        lappend parts "[llength $nets] nets on $layer, such as [lindex $nets 0]"
    }
    return [join $parts "; "]
}

set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

if {$level eq "tdc_part"} {
    # pin sides, as drawn
    set corner_length [setting pin_corner_length]
    set corner_top [expr {$die_y0 + round($corner_length * $::dbu)}]
    set edge_misses {}
    set corner_misses {}
    set edge_count 0
    set corner_count 0
    set layer_misses {}
    set supply_misses {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            lappend edge_misses "$name unplaced"
            continue
        }
        foreach pin $pins {
            foreach box [$pin getBoxes] {
                set layer [box_layer $box]
                if {[$bterm getSigType] in {POWER GROUND}} {
                    if {$layer ne "TopMetal1"} { lappend supply_misses "$name on $layer" }
                } elseif {$layer ni $signal_layers} {
                    lappend layer_misses "$name on $layer"
                }
            }
        }
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set box [$bterm getBBox]
        if {[string match tube_i* $name]} {
            incr edge_count
            if {[$box yMax] != $die_y1} { lappend edge_misses "$name at [um [$box xMin]] [um [$box yMin]]" }
        } else {
            incr corner_count
            if {[$box xMax] != $die_x1 || [$box yMax] > $corner_top} {
                lappend corner_misses "$name at [um [$box xMin]] [um [$box yMin]]"
            }
        }
    }
    judge [expr {$edge_count > 0 && ![llength $edge_misses]}] pins_tube_edge \
        "[expr {$edge_count - [llength $edge_misses]}] of $edge_count tube pins on the north edge[expr {[llength $edge_misses] ? ", not [lindex $edge_misses 0]" : ""}]"
    judge [expr {$corner_count > 0 && ![llength $corner_misses]}] pins_corner \
        "[expr {$corner_count - [llength $corner_misses]}] of $corner_count other pins on the east edge within $corner_length um of the south-east corner[expr {[llength $corner_misses] ? ", not [lindex $corner_misses 0]" : ""}]"
    judge [expr {![llength $layer_misses]}] pins_signal_layers \
        "[llength $layer_misses] signal pin shapes off Metal1 to Metal5[expr {[llength $layer_misses] ? ", such as [lindex $layer_misses 0]" : ""}]"
    judge [expr {![llength $supply_misses]}] pins_supply_layer \
        "[llength $supply_misses] supply pin shapes off TopMetal1[expr {[llength $supply_misses] ? ", such as [lindex $supply_misses 0]" : ""}]"

    # supply routing, which pdngen adds with the floorplan
    set supply_layers {}
    set supply_shapes 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                incr supply_shapes
                set layer [box_layer $box]
                if {$layer ni [concat $signal_layers TopMetal1]} { dict lappend supply_layers $layer [$net getName] }
            }
        }
    }
    if {!$supply_shapes} {
        item FAIL routing_supply_layers "no supply wires"
    } else {
        judge [expr {![dict size $supply_layers]}] routing_supply_layers \
            "$supply_shapes shapes[expr {[dict size $supply_layers] ? ", [layer_summary $supply_layers]" : ", all on Metal1 to TopMetal1"}]"
    }
}

# signal routing
lassign [signal_wire_layers] routed wrong_layers
if {!$routed} {
    not_built routing_signal_layers route
} else {
    judge [expr {![dict size $wrong_layers]}] routing_signal_layers \
        "$routed routed nets[expr {[dict size $wrong_layers] ? ", [layer_summary $wrong_layers]" : ", all on Metal1 to Metal5"}]"
}

# scan chains
# They are stitched after the first global placement, so a floorplan has none yet. The chain rules are those
# of the netlist check, which reads a netlist written from this database.
if {$level eq "tdc_part"} {
    set stitched 0
    foreach inst $cells {
        set scan_in [$inst findITerm SCD]
        if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} { incr stitched }
    }
    if {!$stitched} {
        not_built scan_chains place
    } else {
        set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/checks/$level"}]
        file mkdir $work
        set netlist $work/[file rootname [file tail $database]].chains.v
        write_verilog $netlist
        set status [catch { exec scripts/check_chains $netlist 4 2>@1 } chain_report]
        set lines [lsearch -all -inline -not [split [string trim $chain_report] \n] "child process exited abnormally"]
        foreach line [lrange $lines 0 end-1] { puts "     $line" }
        set first_fault [lindex [lsearch -all -inline -glob $lines "FAIL *"] 0]
        judge [expr {!$status}] scan_chains "[lindex $lines end][expr {$first_fault eq "" ? "" : ", [string range $first_fault 5 end]"}]"
    }
}

# top level
if {$level eq "ixora_tdc"} {
    # partitions: mirrored, never turned
    set expected {u_part0 R0 u_part1 MY u_part2 MX u_part3 R180}
    set def_names {R0 N MY FN MX FS R180 S R90 W MXR90 FW R270 E MYR90 FE}
    dict for {name orient} $expected {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            item FAIL partition_orientation "$name missing"
            continue
        }
        set actual [$inst getOrient]
        judge [expr {$actual eq $orient}] partition_orientation \
            "$name [dict get $def_names $actual], planned [dict get $def_names $orient]"
    }

    # channels between the north and south pairs
    set channel_width [setting channel_width]
    judge [expr {$channel_width <= 30.0}] channel_setting "$channel_width um, at most 30 um"
    foreach {north south} {u_part0 u_part2 u_part1 u_part3} {
        set a [$block findInst $north]
        set b [$block findInst $south]
        if {$a eq "NULL" || $b eq "NULL"} {
            item FAIL channel "$north or $south missing"
            continue
        }
        set gap [um [expr {[[$a getBBox] yMin] - [[$b getBBox] yMax]}]]
        judge [expr {$gap > 0 && $gap <= 30.0}] channel "$north over $south, [format %.2f $gap] um"
    }

    # pads by edge, by the pad cell of each port and by its bond pad
    proc nearest_edge {box} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set gaps [list west [expr {$x - $::die_x0}] east [expr {$::die_x1 - $x}] \
            south [expr {$y - $::die_y0}] north [expr {$::die_y1 - $y}]]
        return [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    }
    set pad_edges {}
    for {set bit 0} {$bit < 64} {incr bit} { dict set pad_edges "tube_i\[$bit\]" [expr {$bit < 32 ? "north" : "south"}] }
    foreach port {clk_core_i trig_i rst_n_i test_mode_i scan_en_i} { dict set pad_edges $port west }
    foreach port {clk_link_i link_clk_o link_frame_o spi_sck_i spi_cs_n_i spi_mosi_i spi_miso_o} { dict set pad_edges $port east }
    for {set bit 0} {$bit < 4} {incr bit} {
        dict set pad_edges "scan_in_i\[$bit\]" west
        dict set pad_edges "link_data_o\[$bit\]" east
        dict set pad_edges "scan_out_o\[$bit\]" east
    }
    set misses {}
    dict for {port edge} $pad_edges {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
            lappend misses "$port has no pin"
            continue
        }
        set pad ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] getType] in {PAD_INPUT PAD_OUTPUT PAD_INOUT}} { set pad [$iterm getInst] }
        }
        if {$pad eq ""} {
            lappend misses "$port has no pad cell"
            continue
        }
        set pin_edge [nearest_edge [$bterm getBBox]]
        set pad_edge [nearest_edge [$pad getBBox]]
        if {$pin_edge ne $edge || $pad_edge ne $edge} { lappend misses "$port pad on $pad_edge, bond pad on $pin_edge, planned $edge" }
    }
    judge [expr {![llength $misses]}] pads_by_edge \
        "[expr {[dict size $pad_edges] - [llength $misses]}] of [dict size $pad_edges] signal pads on their edge[expr {[llength $misses] ? ", not [join [lrange $misses 0 2] {; }]" : ""}]"

    # die area, a goal
    set die_area [expr {[um [$die dx]] * [um [$die dy]] / 1e6}]
    note die_area [format "%.3f mm2, %.2f x %.2f mm" $die_area [expr {[um [$die dx]] / 1e3}] [expr {[um [$die dy]] / 1e3}]]
    set figure [format "%.3f mm2, at most 7 mm2" $die_area]
    judge_listed [expr {$die_area <= 7.0}] die_area_limit $figure $pending_level.floorplan.die_area_limit
}

if {[llength $unjudged]} { puts "not judged at stage $stage: [join $unjudged {, }]" }
puts [last_line check_floorplan]
exit [expr {$failures ? 1 : 0}]
