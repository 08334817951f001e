# what both layout checks share: the level's settings, the pending rows, one line per item, and the stage
source [file join [file dirname [file normalize [info script]]] .. flow lib common.tcl]
source flow/$level/setup.tcl
source [file join [file dirname [file normalize [info script]]] pending.tcl]

set failures 0
set listed_misses {}
set unjudged {}
# MISS: unmet, and listed in the pending list, so that it does not fail the check
proc item {verdict name figure} {
    puts [format "%-4s %-28s %s" $verdict $name $figure]
    if {$verdict eq "MISS"} {
        lappend ::listed_misses $name
    } elseif {$verdict ne "PASS"} {
        incr ::failures
    }
}
proc judge {ok name figure} { item [expr {$ok ? "PASS" : "FAIL"}] $name $figure }
# An item that may stand unmet while its key (LEVEL.CHECK.ITEM) is in the pending list, and fails once met while
# the row is still there. The level of the key is CHECK_PENDING_LEVEL where given, so that an ECO'd database
# has rows of its own.
set pending_level [expr {[info exists ::env(CHECK_PENDING_LEVEL)] ? $::env(CHECK_PENDING_LEVEL) : $level}]
proc judge_listed {ok name figure key} {
    set row [pending_row $key]
    if {$ok && $row ne ""} {
        item FAIL $name "$figure, met, so the pending row [lindex $row 0] must go"
    } elseif {$ok} {
        item PASS $name $figure
    } elseif {$row ne ""} {
        item MISS $name "$figure, listed in $::pending_file as [lindex $row 0]: [lindex $row 1]"
    } else {
        item FAIL $name "$figure, not listed as $key in $::pending_file"
    }
}
# the check's last line
proc verdict {check} {
    if {$::failures} {
        return "$check: FAIL, $::failures items"
    } elseif {[llength $::listed_misses]} {
        return "$check: PASS but for [llength $::listed_misses] listed miss[expr {[llength $::listed_misses] > 1 ? "es" : ""}]: [join $::listed_misses {, }]"
    }
    return "$check: PASS"
}
proc note {name figure} { puts [format "%-4s %-28s %s" ---- $name $figure] }

# Stages in flow order. An item whose data a stage cannot have is judged only from its first stage on.
set stages {floorplan place cts route final}
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : ""}]
if {$stage ne "" && $stage ni $stages} { error "$check_name: unknown stage $stage" }
proc before {first} {
    expr {$::stage ne "" && [lsearch $::stages $::stage] < [lsearch $::stages $first]}
}
