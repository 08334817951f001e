# what both layout checks share: the level's settings, the pending rows, one line per item, and the stage
source [file join [file dirname [file normalize [info script]]] .. flow lib common.tcl]
source flow/$level/setup.tcl
source [file join [file dirname [file normalize [info script]]] pending.tcl]

set unjudged {}
# one line per item; pending.tcl keeps the tally
proc item {verdict name figure} {
    puts [format "%-4s %-28s %s" $verdict $name $figure]
    count_verdict $verdict $name
}
proc judge {ok name figure} { item [expr {$ok ? "PASS" : "FAIL"}] $name $figure }
# An item that may stand unmet while its key (LEVEL.CHECK.ITEM) is in the pending list. The level of the key is
# CHECK_PENDING_LEVEL where given, so that an ECO'd database has rows of its own.
set pending_level [expr {[info exists ::env(CHECK_PENDING_LEVEL)] ? $::env(CHECK_PENDING_LEVEL) : $level}]
proc judge_listed {ok name figure key} {
    lassign [listed_verdict $ok $key $figure] verdict text
    item $verdict $name $text
}
proc note {name figure} { puts [format "%-4s %-28s %s" ---- $name $figure] }

# Stages in flow order. An item whose data a stage cannot have is judged only from its first stage on.
set stages {floorplan place cts route eco final}
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : ""}]
if {$stage ne "" && $stage ni $stages} { error "$check_name: unknown stage $stage" }
proc before {first} {
    expr {$::stage ne "" && [lsearch $::stages $::stage] < [lsearch $::stages $first]}
}
