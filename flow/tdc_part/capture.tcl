# capture strip
# Every cell on the ungated clock (samplers, falling samples, coarse count, run state, reset synchronizer, root
# and capture gates with the root gate's enable) is packed into a few rows along the core edge that the tube
# pins enter, so that the ungated tree spans one strip and not the whole partition. The cells keep the order
# of the first placement along the edge and stay fixed, so that the later placement fills around them. The
# strip holds them at 40% of its rows, which leaves room for their own logic.
set strip_fill 0.40
set block [ord::get_db_block]
set core [$block getCoreArea]

# cells on the clock port's net, through the inverters of the falling-edge samplers
set strip_cells {}
set strip_width 0
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$iterm isOutputSignal] || $inst in $strip_cells} continue
        lappend strip_cells $inst
        incr strip_width [$master getWidth]
        if {[regexp {_(inv|buf)_} [$master getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
}
if {[llength $strip_cells] < 20} { error "capture: only [llength $strip_cells] cells on the clock port's net" }

# edge of the tube pins
set pin_y 0
set pins 0
foreach bterm [$block getBTerms] {
    if {![string match tube_i* [$bterm getName]]} continue
    set box [$bterm getBBox]
    set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr pins
}
if {!$pins} { error "capture: no tube pins" }
set pin_y [expr {$pin_y / $pins}]
set north [expr {abs($pin_y - [$core yMax]) < abs($pin_y - [$core yMin])}]
if {min(abs($pin_y - [$core yMax]), abs($pin_y - [$core yMin])) > 0.1 * ([$core yMax] - [$core yMin])} {
    error "capture: the tube pins enter along no north or south edge"
}

# rows of the strip, nearest the edge first
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box yMin] [$box xMin] [$box xMax]]
}
set rows [lsort -real -index 1 -[expr {$north ? "decreasing" : "increasing"}] $rows]
set row_length [expr {[$core xMax] - [$core xMin]}]
set row_count [expr {max(2, int(ceil($strip_width / ($strip_fill * $row_length))))}]
set strip_ys [lrange [lsort -unique -real -[expr {$north ? "decreasing" : "increasing"}] [lmap row $rows { lindex $row 1 }]] \
    0 [expr {$row_count - 1}]]
set edge_y [lindex $strip_ys 0]
set strip_rows [lmap row $rows { expr {[lindex $row 1] in $strip_ys ? $row : [continue]} }]

# pack by first-placement order, each cell into the row that moves it least
set site_width [[[lindex $strip_rows 0 0] getSite] getWidth]
set cursors {}
foreach row $strip_rows { lappend cursors [lindex $row 2] }
set strip_cells [lsort -integer -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $strip_cells]
foreach inst $strip_cells {
    set want [lindex [$inst getLocation] 0]
    set width [[$inst getMaster] getWidth]
    set best -1
    set best_cost 0
    set index -1
    foreach row $strip_rows cursor $cursors {
        incr index
        lassign $row row_object row_y row_x0 row_x1
        set x [expr {max($want, $cursor)}]
        set x [expr {$row_x0 + int(ceil(double($x - $row_x0) / $site_width)) * $site_width}]
        if {$x + $width > $row_x1} continue
        set cost [expr {abs($x - $want) + abs($row_y - $edge_y) / 4}]
        if {$best < 0 || $cost < $best_cost} {
            set best $index
            set best_cost $cost
            set best_x $x
        }
    }
    if {$best < 0} { error "capture: no room in the strip for [$inst getName]" }
    set row [lindex $strip_rows $best]
    $inst setOrient [[lindex $row 0] getOrient]
    $inst setLocation $best_x [lindex $row 1]
    $inst setPlacementStatus FIRM
    lset cursors $best [expr {$best_x + $width}]
}
puts [format "capture: %d cells in %d rows along the %s edge, %.0f um of cells in %.0f um of rows" \
    [llength $strip_cells] [llength $strip_rows] [expr {$north ? "north" : "south"}] \
    [expr {$strip_width / 1000.0}] [expr {[llength $strip_rows] * $row_length / 1000.0}]]
