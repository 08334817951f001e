# What the flow must never leave behind at a stage: unconstrained endpoints, constraints that match nothing,
# illegal macros, unconnected supply pins, unrouted nets once routed, and negative slack that the pending list
# does not name. The level comes from FLOW_LEVEL, the database from CHECK_DATABASE, the constraints from
# CHECK_SDC (read in order) and the stage from CHECK_STAGE.
set check_name check_flow
source [file join [file dirname [file normalize [info script]]] check_common.tcl]

read_libraries
set database $::env(CHECK_DATABASE)
if {![file exists $database]} { error "check_flow: no database $database" }
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { error "check_flow: $database holds no design" }
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
puts "check_flow: $level, $database[expr {$stage eq "" ? "" : ", stage $stage"}]"

# constraints
# A name that matches nothing shows as a warning of read_sdc (an object not found, or a command that does
# nothing because one of its lists is empty). Port budgets count from the mean arrival once the tree is built, as in the flow.
set ::clock_tree_built [expr {$stage ni {"" floorplan place}}]
# the constraints are read as sign-off reads its main mode, with the test controls held
set ::env(SIGNOFF_MODE) func
set sdc_files $::env(CHECK_SDC)
if {![llength $sdc_files]} { error "check_flow: no constraints given" }
set sdc_warnings {}
foreach sdc $sdc_files {
    if {![file exists $sdc]} { error "check_flow: no constraints file $sdc" }
    set messages ""
    if {[catch { with_output_to_variable messages { read_sdc $sdc } } error_text]} {
        lappend sdc_warnings "$sdc: $error_text"
    }
    foreach line [split $messages \n] {
        if {[regexp {ERROR|not found|does nothing|is empty|matches nothing} $line]} { lappend sdc_warnings "$sdc: [string trim $line]" }
    }
}
foreach line $sdc_warnings { puts "     $line" }
judge [expr {![llength $sdc_warnings]}] sdc_matches "[llength $sdc_warnings] names or lines that match nothing, in [llength $sdc_files] files"
source $::env(PLATFORM)/setRC.tcl
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

set report ""
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $report -> unconstrained
foreach line [lrange [split [string trim $report] \n] 0 5] { if {$line ne ""} { puts "     $line" } }

# An endpoint that the timer lists but that a set_max_delay bounds (an asynchronous input into its sampler)
# is timed all the same: it counts only if no path to it has a finite slack.
set bounded 0
foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match *unconstrained* $name] || [string match Warning* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} continue
    set paths [find_timing_paths -to $pin -path_delay max]
    if {[llength $paths] && abs([get_property [lindex $paths 0] slack]) < 1e29} { incr bounded }
}
set unbounded [expr {$unconstrained - $bounded}]
judge [expr {$unbounded == 0 && ![regexp -nocase {error} $report]}] unconstrained_endpoints \
    "$unbounded endpoints, beside $bounded that a maximum delay bounds"

# macros
set tech [[ord::get_db] getTech]
if {![$tech hasManufacturingGrid]} { error "check_flow: the technology has no manufacturing grid" }
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {![llength $macros]} { error "check_flow: $database has no macros" }
set macro_faults {}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {![$macro isPlaced]} { lappend macro_faults "$name unplaced" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_faults "$name outside the core"
    }
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {$value % $grid} {
            lappend macro_faults "$name off the [um $grid] um grid at [um [$box xMin]] [um [$box yMin]]"
            break
        }
    }
    foreach other $macros {
        if {[string compare [$other getName] $name] <= 0} continue
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            lappend macro_faults "$name overlaps [$other getName]"
        }
    }
}
judge [expr {![llength $macro_faults]}] macros_legal \
    "[llength $macros] macros, [llength $macro_faults] faults[expr {[llength $macro_faults] ? ": [join [lrange $macro_faults 0 2] {; }]" : ""}]"

# supply pins: each power pin on a power net, each ground pin on a ground net
set supply_pins 0
set supply_faults {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName][expr {$net eq "NULL" ? "" : " on [$net getName]"}]"
        }
    }
}
judge [expr {$supply_pins > 0 && ![llength $supply_faults]}] supply_pins \
    "[llength $supply_faults] of $supply_pins supply pins off their supply net[expr {[llength $supply_faults] ? ", such as [lindex $supply_faults 0]" : ""}]"

# routing
# A net that joins two or more pins needs wires once the stage is routed.
set routed 0
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        incr routed
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
if {!$routed && [before route]} {
    note unrouted_nets "not judged at stage $stage, routed from stage route"
    lappend unjudged unrouted_nets
} elseif {!$routed} {
    item FAIL unrouted_nets "not built yet"
} else {
    judge [expr {![llength $unrouted]}] unrouted_nets \
        "[llength $unrouted] nets without wires, $routed routed[expr {[llength $unrouted] ? ", such as [lindex $unrouted 0]" : ""}]"
}

# slack
# Hold is repaired once the tree is built, so before that stage it is printed and not judged.

# On a routed level the flow has timed each mode and corner in a session of its own, as sign-off does, and
# those reports give the slack; before that it comes from this session.
set timed_reports [expr {![before route] && [file exists $results/reports/final_func_slow.rpt]}]
proc report_slack {mode corner check} {
    set file $::results/reports/final_${mode}_$corner.rpt
    if {![file exists $file]} { return "" }
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp "${check}_wns (\\S+)" $text -> slack]} { return "" }
    return $slack
}
if {[before route]} {
    estimate_parasitics -placement
    set parasitics "placement estimate"
} elseif {!$timed_reports} {
    extract_parasitics -ext_model_file $::env(PLATFORM)/IHP_rcx_patterns.rules
    set parasitics "extracted"
}
set slack_items {}
if {$timed_reports} {
    foreach mode $::env(CHECK_MODES) {
        foreach {check corner} {setup slow setup fast hold slow hold fast} {
            lappend slack_items ${mode}_${check}_$corner $check $corner $mode
        }
    }
} else {
    foreach {check corner} {setup slow setup fast hold slow hold fast} {
        lappend slack_items ${check}_$corner $check $corner ""
    }
}
foreach {name check corner mode} $slack_items {
    if {$mode ne ""} {
        set slack [report_slack $mode $corner $check]
        set parasitics "extracted, the flow's $mode report at $corner"
    } else {
        set slack [worst_slack -[expr {$check eq "setup" ? "max" : "min"}] -corner $corner]
    }
    if {![string is double -strict $slack] || abs($slack) > 1e29} {
        item FAIL $name "no timed path"
        continue
    }
    set figure [format "%.3f ns, %s" $slack $parasitics]
    if {$check eq "hold" && [before cts]} {
        note $name "$figure, not judged at stage $stage, repaired from stage cts"
        lappend unjudged $name
    } else {
        judge_listed [expr {$slack >= 0}] $name $figure $pending_level.flow.$name
    }
}

if {[llength $unjudged]} { puts "not judged at stage $stage: [join $unjudged {, }]" }
puts [last_line check_flow]
exit [expr {$failures ? 1 : 0}]
