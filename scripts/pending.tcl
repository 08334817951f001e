# pending rows of the project's own checks: a key without a colon (LEVEL.CHECK.ITEM, * allowed) and its reason;
# a missing list has no rows
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
set pending {}
if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line eq "" || [string match #* $line]} continue
        set key [lindex [split $line] 0]
        if {[string first : $key] >= 0} continue
        lappend pending $key [string trim [string range $line [string length $key] end]]
    }
    close $handle
}

proc pending_row {key} {
    foreach {pattern reason} $::pending {
        if {[string match $pattern $key]} { return [list $pattern $reason] }
    }
    return ""
}

# The verdict of an item that may stand unmet while its key is in the list: MISS with the row's words, FAIL
# when it is unmet without a row, and FAIL when it is met while its row is still there. Returns the verdict
# and the figure to print.
proc listed_verdict {ok key figure} {
    set row [pending_row $key]
    if {$ok && $row ne ""} { return [list FAIL "$figure, met, so the pending row [lindex $row 0] must go"] }
    if {$ok} { return [list PASS $figure] }
    if {$row ne ""} { return [list MISS "$figure, listed in $::pending_file as [lindex $row 0]: [lindex $row 1]"] }
    return [list FAIL "$figure, not listed as $key in $::pending_file"]
}

# A check's tally: every verdict but PASS and MISS fails it, and a listed miss is named in its last line.
set failures 0
set listed_misses {}
proc count_verdict {verdict name} {
    if {$verdict eq "MISS"} {
        lappend ::listed_misses $name
    } elseif {$verdict ne "PASS"} {
        incr ::failures
    }
}
proc last_line {check} {
    set count [llength $::listed_misses]
    if {$::failures} { return "$check: FAIL, $::failures items" }
    if {$count} { return "$check: PASS but for $count listed miss[expr {$count > 1 ? "es" : ""}]: [join $::listed_misses {, }]" }
    return "$check: PASS"
}
