# Clock tree figures of a level timed flat, for one mode and corner a session: insertion delay from the clock
# pad, skew over the sequential clock pins, SRAM clock lead over the registers that take their read data, and
# clock-path slew against the constraints' limit. Limits come from the environment.
set script_name clock_tree
source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

proc limit {name} {
    if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
        error "clock_tree: no limit $name in the environment"
    }
    return $::env($name)
}
set clock_port $::env(CLOCK_PORT)
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_NS)] ? [limit CLOCK_INSERTION_NS] : ""}]
set skew_limit [expr {[llength $parts] ? [limit CLOCK_SKEW_NS] : ""}]
set part_skew_limit [limit CLOCK_PART_SKEW_NS]
set lead_limit [limit CLOCK_SRAM_LEAD_NS]

set port [get_ports -quiet $clock_port]
if {$port eq ""} { error "clock_tree: no port $clock_port" }
set clock ""
foreach candidate [all_clocks] {
    if {[lsearch -exact [lmap source [get_property $candidate sources] {get_full_name $source}] $clock_port] >= 0} {
        set clock [get_name $candidate]
    }
}
if {$clock eq ""} { error "clock_tree: no clock is defined on $clock_port in $sdc" }
set half_period [expr {[get_property [get_clocks $clock] period] / 2.0}]

# latency at each sequential clock pin
# Skew and SRAM lead compare the arrivals of the clock's rising edge at every pin, whichever way the pin
# turns, so that they measure the tree alone. Insertion delay takes the edge that each pin acts on, less the
# time of the clock edge that caused it, so it also holds the pad's slower falling edge at the falling-edge
# samplers. Latches of this kit that open low have an enable named GATE_N, and every other sequential pin
# acts on a rising edge.
# The first report after linking times the design, and its output then escapes the capture below.
worst_slack -max
set latency [dict create]
set active [dict create]
set other_clocks 0
set unclocked 0
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set edge [expr {[string match *_N [get_name $pin]] ? "f" : "r"}]
    with_output_to_variable arrivals { report_arrival -digits 4 $pin }
    set rising ""
    set acting ""
    foreach line [split $arrivals \n] {
        if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> source source_edge rise_early rise_late fall_early fall_late]} continue
        if {$source ne $clock} continue
        set late [expr {$edge eq "r" ? $rise_late : $fall_late}]
        if {$late ne "---"} {
            set late [expr {$late - ($source_edge eq "v" ? $half_period : 0.0)}]
            if {$acting eq "" || $late > $acting} { set acting $late }
        }
        if {$source_edge eq "^"} {
            set late [lsearch -all -inline -not -exact [list $rise_late $fall_late] ---]
            if {[llength $late]} { set rising [tcl::mathfunc::max {*}$late] }
        }
    }
    # A pin that no clock reaches in this mode (a lockup latch behind a test multiplexer, say) is left to
    # sign-off, which checks that every register is clocked.
    if {$rising eq "" && $acting eq ""} {
        if {[string trim $arrivals] eq ""} {
            if {[get_property $pin clocks] ne ""} { error "clock_tree: no arrivals read at $name, which has clocks" }
            incr unclocked
            continue
        }
        if {[regexp {^\(} [string trim $arrivals]]} { incr other_clocks; continue }
        error "clock_tree: no arrival of $clock at $name:\n$arrivals"
    }
    if {$rising eq "" || $acting eq ""} { error "clock_tree: only one edge of $clock reaches $name" }
    dict set latency $name $rising
    dict set active $name $acting
}
if {![dict size $latency]} { error "clock_tree: no sequential clock pin is reached by $clock" }
note sinks "[dict size $latency] sequential clock pins on $clock, not judged: $other_clocks on other clocks only, $unclocked on no clock in this mode"

proc spread {names {table latency}} {
    set values [lmap name $names { dict get [set ::$table] $name }]
    set sorted [lsort -real $values]
    set low [lindex $names [lsearch -real -exact $values [lindex $sorted 0]]]
    set high [lindex $names [lsearch -real -exact $values [lindex $sorted end]]]
    list [lindex $sorted 0] [lindex $sorted end] $low $high
}
proc ns {value} { format %.3f $value }

lassign [spread [dict keys $active] active] least most first last
set name insertion_${mode}_$corner
set figure "[ns $most] ns at $last, least [ns $least] ns at $first, from $clock_port"
if {$insertion_limit eq ""} {
    note $name $figure
} else {
    judge [expr {$most <= $insertion_limit}] $name "$figure, limit $insertion_limit"
}

# skew
# The spread of the rising edge's late latencies, over every sequential pin of the level and of each partition copy.
set groups {}
foreach part $parts { dict set groups $part [lsearch -all -inline [dict keys $latency] $part/*] }
if {![llength $parts]} { dict set groups $top [dict keys $latency] }
dict for {group names} $groups {
    if {![llength $names]} { error "clock_tree: no sequential clock pin of $group on $clock" }
    lassign [spread $names] least most first last
    judge [expr {$most - $least <= $part_skew_limit}] skew_${group}_${mode}_$corner \
        "[ns [expr {$most - $least}]] ns over [llength $names] pins, [ns $least] at $first to [ns $most] at $last, limit $part_skew_limit"
}
if {[llength $parts]} {
    lassign [spread [dict keys $latency]] least most first last
    judge [expr {$most - $least <= $skew_limit}] skew_${mode}_$corner \
        "[ns [expr {$most - $least}]] ns over [dict size $latency] pins, [ns $least] at $first to [ns $most] at $last, limit $skew_limit"
}

# SRAM clock lead
# An SRAM's read data goes to registers at its pins with no logic between, so its clock may lead theirs by
# the read budget at most. Each clock pin is paired with the outputs of its own port (A_CLK with A_DOUT).
set worst_lead ""
set srams 0
foreach name [dict keys $latency] {
    set pin [get_pins $name]
    set inst [get_property $pin instance]
    if {[get_property $pin is_register_clock] ne "1"} continue
    set cell [get_property $inst ref_name]
    if {![string match RM_* $cell]} continue
    set prefix [lindex [split [get_name $pin] _] 0]_
    set outputs {}
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        if {[string match $prefix* [get_name $output]]} { lappend outputs $output }
    }
    set loads [lsearch -all -inline -not -exact [lmap data [get_fanout -from $outputs -endpoints_only] {
        if {[get_property $data instance] eq $inst} continue; set data }] ""]
    if {![llength $loads]} {
        note sram_port "$name drives no read data, a write port"
        continue
    }
    incr srams
    set takers {}
    foreach data $loads {
        set taker [get_property $data instance]
        foreach clock_pin [get_pins -quiet -of_objects $taker] {
            set clock_name [get_full_name $clock_pin]
            if {[dict exists $latency $clock_name] && $clock_name ne $name} { lappend takers $clock_name }
        }
    }
    set takers [lsort -unique $takers]
    if {![llength $takers]} {
        item FAIL sram_lead_${mode}_$corner "no register on $clock takes the read data of $name"
        continue
    }
    lassign [spread $takers] least most first last
    set lead [expr {$most - [dict get $latency $name]}]
    if {$worst_lead eq "" || $lead > [lindex $worst_lead 0]} { set worst_lead [list $lead $name $last [llength $takers]] }
}
if {$worst_lead eq ""} {
    note sram_lead_${mode}_$corner "no SRAM on $clock"
} else {
    lassign $worst_lead lead sram register takers
    judge [expr {$lead <= $lead_limit}] sram_lead_${mode}_$corner \
        "[ns $lead] ns worst of $srams SRAM ports, $sram before $register, limit $lead_limit"
}

# clock-path slew
set name clock_slew_${mode}_$corner
if {![dict exists $clock_path_limits $clock]} {
    note $name "not judged: $sdc sets no set_max_transition -clock_path on $clock"
} else {
    set slew_limit [tcl::mathfunc::min {*}[dict get $clock_path_limits $clock]]
    set worst 0.0
    set worst_pin ""
    # Every leaf pin of the clock network, into the partition copies too. The pad's own input takes the
    # board's edge, which the limit does not cover.
    set board [get_pins -quiet -of_objects [get_nets -of_objects $port]]
    set tree 0
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin is_hierarchical] eq "1" || [get_property $pin is_clock] ne "1"} continue
        if {$pin in $board} continue
        if {$clock ni [lmap domain [get_property $pin clocks] {get_name $domain}]} continue
        incr tree
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
    }
    if {$worst_pin eq ""} { error "clock_tree: no clock tree pin of $clock" }
    judge [expr {$worst <= $slew_limit}] $name "[ns $worst] ns at $worst_pin, over $tree pins, limit $slew_limit"
}
finish
