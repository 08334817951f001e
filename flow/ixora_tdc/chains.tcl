# trace of the chip's chains in a database, from the scan_in pads through the partitions and the top's flops to
# the scan_out pads, through the buffers and inverter pairs that repair put on them
source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/$level/setup.tcl

read_libraries
set stage $::env(CHAINS_STAGE)
read_db $results/$stage.odb
set block [ord::get_db_block]

proc chain_elements {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inversions
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend queue [list [[output_iterm_of $inst] getNet] $inversions]
            } elseif {[string match sg13g2_inv_* $master] && $inversions < 12} {
                lappend queue [list [[output_iterm_of $inst] getNet] [expr {$inversions + 1}]]
            } elseif {$inversions % 2 == 0 && ($pin eq "SCD" || [string match scan_in_i* $pin]
                    || ($pin eq "c2p" && [string match u_pad_scan_out_o_* [$inst getName]])
                    || ($master eq "sg13g2_dllrq_1" && $pin eq "D"))} {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc output_iterm_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
}

set report [open $results/reports/${stage}_chains.rpt w]
set failures {}
set on_chain {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [port_net "scan_in_i\[$chain\]"]
    set partitions {}
    set flops 0
    set latches 0
    set previous ""
    set since_latch 1
    while 1 {
        set ahead [chain_elements $net]
        if {[llength $ahead] != 1} {
            lappend failures "chain $chain: [$net getName] reaches [llength $ahead] chain elements after $flops top flops"
            break
        }
        set iterm [lindex $ahead 0]
        set inst [$iterm getInst]
        set name [$inst getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "c2p"} {
            if {$name ne "u_pad_scan_out_o_$chain"} { lappend failures "chain $chain: ends at $name" }
            if {!$since_latch} { lappend failures "chain $chain: no lockup latch ahead of the pad" }
            break
        } elseif {[string match scan_in_i* $pin]} {
            lappend partitions $name
            set net [[$inst findITerm "scan_out_o\[$chain\]"] getNet]
        } elseif {$pin eq "D"} {
            incr latches
            set since_latch 1
            if {$previous ne "" && [synchronizer_stage $previous]} {
                lappend failures "chain $chain: a lockup latch follows the synchronizer first stage [$previous getName]"
            }
            set net [[$inst findITerm Q] getNet]
        } else {
            if {[dict exists $on_chain $name]} {
                lappend failures "chain $chain: $name is on a chain twice"
                break
            }
            dict set on_chain $name 1
            set clock [$inst findITerm CLK]
            set key [list [expr {[clock_inversions $clock] % 2}] [clock_root $clock]]
            if {$previous ne "" && !$since_latch} {
                set before [$previous findITerm CLK]
                set previous_key [list [expr {[clock_inversions $before] % 2}] [clock_root $before]]
                if {[lindex $key 0] == [lindex $previous_key 0] && [lindex $key 1] ne [lindex $previous_key 1]} {
                    lappend failures "chain $chain: [$previous getName] to $name changes root without a lockup latch"
                }
            }
            set previous $inst
            set since_latch 0
            incr flops
            set net [[$inst findITerm Q] getNet]
        }
    }
    if {$partitions ne $scan_partitions} {
        lappend failures "chain $chain: passes the partitions [join $partitions {, }]"
    }
    puts $report "chain $chain: [join $partitions {, }], $flops top flops, $latches lockup latches"
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [dict values $scan_twins]} { incr scan_flops }
}
if {[dict size $on_chain] != $scan_flops} {
    lappend failures "[expr {$scan_flops - [dict size $on_chain]}] of $scan_flops scan flops are on no chain"
}
foreach failure $failures { puts $report "FAIL $failure" }
puts $report "chains [expr {[llength $failures] ? "FAIL" : "PASS"}] ([dict size $on_chain] of $scan_flops scan flops)"
close $report
puts [exec cat $results/reports/${stage}_chains.rpt]
if {[llength $failures]} { exit 1 }
