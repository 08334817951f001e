# floorplan
set seal_ring_space 140.0
set pad_depth 180.0
set ring_space 35.0
# The inset along the die's long edges holds the tube wires from the pads to the partitions' tube edges. At
# five rows it leaves the partitions the height that the die of 2,245.32 um gives them.
set partition_inset_x 20.0
set partition_inset_y 18.0
set channel_width 30.0
# The column holds the two readout SRAMs turned upright, with lanes of cells beside them, at 62% of its rows.
set column_width 258.0
# rows between the two SRAMs' halos, across the channel
set sram_gap 58.0
set macro_halo 10.0
set partition_halo 4.0
set supply_pad_gap 5.0
# the link island's length along the horizontal channel, from the core's east edge
set island_length 80.0

# power grid
set ring_width 10.0
set ring_spacing 5.0
set strap_width 10.0
set strap_pitch 60.0

# placement
set place_density 0.72

# routing
# The ports are pads, which take no buffers.
set port_buffers 0
# Beside the upright SRAMs, which block Metal2 to Metal4, the lanes carry every vertical wire of the column
# on Metal2 and Metal4, so Metal2 keeps more of its tracks than in the partition.
set routing_adjustments {Metal2 0.45 Metal3 0.4 Metal4-Metal5 0.15}
# The column's mouth at the seam between the north and south partitions, where the partitions' inner pins
# meet, keeps a few crowded edges in global routing (0.2 to 0.3% of the die over its adjusted capacity);
# the detailed router clears them, and its DRC count and the kit's deck judge the wiring. Release 1.1's
# global route reported 312 such edges, and release 2.0's 258 um column 430; more than 500 stop the flow.
set allow_congestion 1
set congestion_edges_allowed 500

# pads and partitions
# The library reads the kit's cells and SRAMs only. The chip also needs the pad cells, the bond pad and the
# views of the hardened partition, so they are read after them.
rename read_libraries read_kit_libraries
proc read_libraries {{corners {slow fast}}} {
    read_kit_libraries $corners
    read_lef $::env(IO_LEF)
    read_lef $::env(BONDPAD_LEF)
    read_lef $::env(PARTITION_VIEWS)/tdc_part.lef
    foreach corner $corners {
        set where [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        read_liberty {*}$where $::env(IO_LIB_[string toupper $corner])
        read_liberty {*}$where $::env(PARTITION_VIEWS)/tdc_part_$corner.lib
    }
}

# scan
source flow/ixora_tdc/scan.tcl

# antennas at the partitions
# The partition's abstract carries no gate area of its own inputs' real wiring, so the check passes wires into it
# and from its outputs that break the rule in the merged GDS. A diode goes beside each of its input pins and
# beside each gate that it drives, and the router joins it low on the net.
proc before_global_route {} {
    set block [ord::get_db_block]
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set count 0
    # The readout SRAMs' signal inputs take a diode each too, their tied pins aside: sign-off counts their gate
    # area, which the router's own check does not see (one address pin read a ratio of 202.7 against 200).
    set srams [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist" ? [$inst getName] : [continue]}
    }]
    foreach partition [concat $::scan_partitions $srams] {
        set is_sram [expr {$partition in $srams}]
        foreach iterm [[$block findInst $partition] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] ne "SIGNAL"} continue
            if {$is_sram && ![$iterm isInputSignal]} continue
            if {$is_sram && [llength [lmap driver [$net getITerms] {
                expr {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] ? 1 : [continue]}
            }]]} continue
            if {[$iterm isInputSignal]} {
                set places [list [$iterm getBBox]]
            } else {
                set places {}
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] eq "CORE"} {
                        lappend places [[$load getInst] getBBox]
                    }
                }
            }
            foreach box $places {
                regsub -all {[^A-Za-z0-9]+} "${partition}_[[$iterm getMTerm] getName]" _ name
                set inst [odb::dbInst_create $block $diode antenna_${name}_$count]
                [$inst findITerm A] connect $net
                $inst setLocation [$box xMin] [$box yMin]
                $inst setPlacementStatus PLACED
                incr count
            }
        }
    }
    global_connect
    detailed_placement
    check_placement
    puts "antennas: $count diodes at the partitions' pins, the gates they drive and the readout SRAMs' inputs"
}

# pad-side parasitics
# The nets from the ports to the pads and bond pads have no routed wire. The extractor takes the pad's own pin
# shapes for wire (1.5 pF a pad), which the pad's Liberty pin capacitance already holds, so these nets are left
# out of the SPEF and are timed by their pins and the board's load.
proc after_extraction {spef} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] { dict set ports [$bterm getName] 1 }
    set in [open $spef]
    set text [read $in]
    close $in
    set indices {}
    foreach {line index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $text] {
        if {[dict exists $ports [string map {\\ {}} $name]]} { dict set indices $index 1 }
    }
    set out [open $spef w]
    set skip 0
    set dropped 0
    foreach line [split $text \n] {
        if {[regexp {^\*D_NET \*(\d+) } $line -> index] && [dict exists $indices $index]} {
            set skip 1
            incr dropped
        }
        if {!$skip} { puts $out $line }
        if {$skip && $line eq "*END"} { set skip 0 }
    }
    close $out
    puts "spef: $dropped pad-side nets left out"
}

# clock branches, by the unit whose gate is at their root, for the flow's branch report
set clock_port clk_core_i
set branch_names {* unit}

# hold in scan shift
# In scan shift the test inputs clock the link and SPI domains from the core clock, which the operating
# constraints keep off, so the paths between those domains and the core's registers get their hold repaired
# in the shift mode too, at the end of the tree stage.
set hold_modes {shift}
# The chip's shift-mode hold read 0.057 ns worse flat, with the partitions' netlists, than at the top with
# their views, so the margin is 0.1.
set mode_hold_margin 0.1
