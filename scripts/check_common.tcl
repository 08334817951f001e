# what both layout checks share: the level's settings, the pending rows, one line per item, and the stage
source [file join [file dirname [file normalize [info script]]] .. flow lib common.tcl]
source flow/$level/setup.tcl
source [file join [file dirname [file normalize [info script]]] pending.tcl]

set failures 0
set unjudged {}
proc item {verdict name figure} {
    puts [format "%-4s %-28s %s" $verdict $name $figure]
    if {$verdict ne "PASS"} { incr ::failures }
}
proc judge {ok name figure} { item [expr {$ok ? "PASS" : "FAIL"}] $name $figure }
proc note {name figure} { puts [format "%-4s %-28s %s" ---- $name $figure] }

# Stages in flow order. An item whose data a stage cannot have is judged only from its first stage on.
set stages {floorplan place cts route final}
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : ""}]
if {$stage ne "" && $stage ni $stages} { error "$check_name: unknown stage $stage" }
proc before {first} {
    expr {$::stage ne "" && [lsearch $::stages $::stage] < [lsearch $::stages $first]}
}
