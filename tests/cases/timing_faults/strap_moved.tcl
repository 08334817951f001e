# the first horizontal TopMetal2 strap moved to 3 um from its neighbour, over their whole run
set handle [open $::env(FAULT_INPUT)]
set lines [split [read $handle] \n]
close $handle
set pattern {^(\s*NEW TopMetal2 (\d+) \+ SHAPE STRIPE \( (\d+) )(\d+)( \) \( \d+ )(\d+)( \).*)$}
set index -1
foreach line $lines {
    incr index
    if {![regexp $pattern $line -> head width x y middle y2 tail]} continue
    if {$y ne $y2} continue
    set neighbour [lsearch -regexp [lrange $lines [expr {$index + 1}] end] "TopMetal2 $width \\+ SHAPE STRIPE \\( $x \\d+ \\)"]
    if {$neighbour < 0} continue
    regexp {\( \d+ (\d+) \)} [lindex $lines [expr {$index + 1 + $neighbour}]] -> other
    set moved [expr {$other + ($y > $other ? 1 : -1) * ($width + 3000)}]
    lset lines $index "$head$moved$middle$moved$tail"
    set handle [open $::env(FAULT_OUTPUT) w]
    puts -nonewline $handle [join $lines \n]
    close $handle
    puts "strap_moved: strap at y $y moved to $moved, beside the one at $other"
    exit 0
}
error "strap_moved: no pair of horizontal TopMetal2 straps in $::env(FAULT_INPUT)"
