source flow/lib/common.tcl
source flow/$level/setup.tcl

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)

# The scan controls are held as sign-off holds them in each mode.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
load_stage final $corner constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $results/final_$corner.spef

set block [ord::get_db_block]
set out [open $::env(PIN_TIMING_TABLE) w]
proc ns {seconds} { return [format %.3f [expr {$seconds * 1e9}]] }
proc row {args} { puts $::out [join $args \t] }

# clocks by source port, and each clock's source port
set clock_of {}
set source_port {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_of [get_full_name $source] [list [get_full_name $clock] [get_property $clock period]]
        dict set source_port [get_full_name $clock] [get_full_name $source]
    }
}

# the latest edge of a clock at or before a time, so that a path's launching edge is found from its first point
proc edge_before {time period} {
    set half [expr {$period / 2.0 * 1e-9}]
    return [expr {floor($time / $half + 1e-6) * $half}]
}

# the capturing clock, its source port and its edge
proc capture_edge {path_end} {
    set clock [$path_end target_clk]
    set half_periods [expr {round([$path_end target_clk_time] / ([get_property $clock period] * 0.5e-9))}]
    return [list [get_full_name $clock] [dict get $::source_port [get_full_name $clock]] \
        [expr {$half_periods % 2 ? "fall" : "rise"}]]
}

proc path_ends {direction port delay} {
    return [find_timing_paths -$direction $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
}

# the unit that an endpoint belongs to: a macro instance, or the first level of a flat register name
proc endpoint_unit {pin} {
    set name [get_full_name $pin]
    set instance [get_full_name [get_cells -of_objects $pin]]
    set master [[$::block findInst $instance] getMaster]
    if {[$master getType] eq "COVER" || [string match *antenna* [$master getName]]} { return "" }
    if {[$master getType] eq "BLOCK"} { return $name }
    return "[lindex [split $instance .] 0] [lindex [split $name /] end]"
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set port [get_ports $name]
    set direction [string tolower [$bterm getIoType]]

    # pad cell
    set pad ""
    foreach iterm [[$bterm getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[string match PAD* [$master getType]]} { set pad [$master getName] }
    }
    row pin $name $direction $pad
    if {$direction eq "input"} {
        row transition $name [format %.3f [get_property $port slew_min]] [format %.3f [get_property $port slew_max]]
    }

    if {[dict exists $clock_of $name]} {
        row clock $name {*}[dict get $clock_of $name]
    }
    with_output_to_variable constant { report_constant $port }
    if {[regexp {case=([01])} $constant -> value]} {
        row case $name $value
        continue
    }

    if {$direction eq "input"} {
        # setup and hold at the pin, each on its path of least slack: setup before the edge that captures, hold
        # after the edge that the input delay counts from
        set setup ""
        set hold ""
        set bound ""
        set delay ""
        set units {}
        foreach path_end [path_ends from $port max] {
            set through [expr {[$path_end data_arrival_time] - [[lindex [$path_end points] 0] arrival]}]
            if {[$path_end is_path_delay]} {
                set unit [endpoint_unit [$path_end pin]]
                if {$unit eq ""} continue
                dict incr units $unit
                set bound [expr {$bound eq "" ? [$path_end slack] : min($bound, [$path_end slack])}]
                set delay [expr {$delay eq "" ? $through : max($delay, $through)}]
                continue
            }
            if {$setup ne "" && [$path_end slack] >= [lindex $setup 0]} continue
            set edge [$path_end target_clk_time]
            set setup [list [$path_end slack] [capture_edge $path_end] [expr {$edge - ([$path_end required] - $through)}]]
        }
        foreach path_end [path_ends from $port min] {
            if {[$path_end is_path_delay]} continue
            if {$hold ne "" && [$path_end slack] >= [lindex $hold 0]} continue
            set first [[lindex [$path_end points] 0] arrival]
            set through [expr {[$path_end data_arrival_time] - $first}]
            set period [expr {[get_property [$path_end target_clk] period] * 1e-9}]
            set launch [expr {floor($first / $period + 1e-6) * $period}]
            set hold [list [$path_end slack] [capture_edge $path_end] [expr {[$path_end required] - $through - $launch}]]
        }
        if {$setup ne ""} { row setup $name {*}[lindex $setup 1] [ns [lindex $setup 2]] }
        if {$hold ne ""} { row hold $name {*}[lindex $hold 1] [ns [lindex $hold 2]] }
        if {$bound ne ""} {
            set sampled {}
            dict for {unit count} $units { lappend sampled "$unit:$count" }
            row bound $name [ns $delay] [ns $bound] [join $sampled ,]
        }
        if {$setup eq "" && $hold eq "" && $bound eq "" && ![dict exists $clock_of $name]} { row none $name }
        continue
    }

    # the board's load at the port
    with_output_to_variable report { report_net $name }
    if {[regexp -line {^ *\S+ output port pin ([0-9.]+)} $report -> load]} { row load $name $load }

    # outputs: the earliest and latest change, against the edge that launched it or against a forwarded clock
    set early ""
    set late ""
    set forward ""
    set reference ""
    foreach delay {min max} {
        foreach path_end [path_ends to $port $delay] {
            if {![$path_end is_output_delay] || [$path_end is_path_delay]} continue
            set target [$path_end target_clk]
            set arrival [$path_end data_arrival_time]
            set sources [get_property $target sources]
            set forwarded [expr {[llength $sources] == 1 && [get_ports -quiet [get_full_name $sources]] ne ""
                && [get_property [get_ports [get_full_name $sources]] direction] eq "output"}]
            if {$forwarded} {
                set value [expr {$arrival - [$path_end target_clk_arrival]}]
                set half_periods [expr {round([$path_end target_clk_time] / ([get_property $target period] * 0.5e-9))}]
                set reference "[get_full_name $target] [get_full_name $sources] [expr {$half_periods % 2 ? "fall" : "rise"}]"
                lappend forward [$path_end target_clk_delay]
                set master [dict get $source_port [get_full_name [$path_end source_clk]]]
            } else {
                set source [$path_end source_clk]
                set period [get_property $source period]
                set launch [edge_before [[lindex [$path_end points] 0] arrival] $period]
                set value [expr {$arrival - $launch}]
                set half_periods [expr {round($launch / ($period * 0.5e-9))}]
                set reference "[get_full_name $source] [dict get $source_port [get_full_name $source]] \
                    [expr {$half_periods % 2 ? "fall" : "rise"}]"
            }
            if {$delay eq "min"} {
                if {$early eq "" || $value < $early} { set early $value }
            } elseif {$late eq "" || $value > $late} {
                set late $value
            }
        }
    }
    if {$early ne "" || $late ne ""} {
        row output $name {*}$reference [expr {$early eq "" ? "-" : [ns $early]}] [expr {$late eq "" ? "-" : [ns $late]}]
    } elseif {![dict exists $clock_of $name]} {
        row none $name
    }
    if {$forward ne ""} {
        row forwarded [lindex $reference 1] [ns [tcl::mathfunc::min {*}$forward]] [ns [tcl::mathfunc::max {*}$forward]] $master
    }
}

close $out
