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
