# capture block
# The cells on the ungated clock (synchronizers, low count bits, reset synchronizer, the root, capture, count
# and falling samples' gates and the root gate's enable), the flops behind the falling samples' gate and the
# cells that read the low count bits are packed into one block about square at the middle of the tube edge,
# so that their tree is a few leaves and not a tree over the whole partition, and the count's busiest wires
# stay short. They stay fixed, so that the second placement fills around them, and take half the block's
# rows, which leaves room for their own logic. The farthest tube is then half the core's width from its
# samplers, inside the bound on the tubes' delay.
set block_fill 0.50
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# cells on the clock port's net, through the inverters of the falling-edge samplers
set clock_cells {}
set cell_width 0
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$iterm isOutputSignal] || $inst in $clock_cells} continue
        lappend clock_cells $inst
        incr cell_width [$master getWidth]
        if {[regexp {_(inv|buf)_} [$master getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
}
if {[llength $clock_cells] < 20} { error "capture: only [llength $clock_cells] cells on the clock port's net" }

# Adds the cells that a net drives to the block, but those already in it and, unless flops are wanted, the
# flops; returns how many it added.
proc pack_loads {net flops} {
    global clock_cells cell_width
    set added 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || $inst in $clock_cells} continue
        if {!$flops && [[$inst getMaster] isSequential]} continue
        lappend clock_cells $inst
        incr cell_width [[$inst getMaster] getWidth]
        incr added
    }
    return $added
}

# the flops behind the falling samples' gate, whose data come from the falling-edge synchronizers in half a
# cycle and whose gate stands on the synchronizers' clock
set fall_gate [$block findInst u_capture.u_fall_gate.u_cell]
if {$fall_gate eq "NULL"} { error "capture: no falling samples' gate" }
if {![pack_loads [[$fall_gate findITerm GCLK] getNet] 1]} { error "capture: no flop behind the falling samples' gate" }

# cells that read the count's low bits, which switch in every cycle: the count gate's enable, the
# incrementer's first cells and the masks that let the count out of the block, so that the unmasked bits
# stay inside it
set count_readers 0
foreach inst [$block getInsts] {
    if {[string match u_capture.count_low* [$inst getName]]} {
        incr count_readers [pack_loads [[$inst findITerm Q] getNet] 0]
    }
}
if {!$count_readers} { error "capture: no cell reads the count's low bits" }

# edge and middle of the tube pins
set pin_x 0
set pin_y 0
set pins 0
foreach bterm [$block getBTerms] {
    if {![string match tube_i* [$bterm getName]]} continue
    set box [$bterm getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr pins
}
if {!$pins} { error "capture: no tube pins" }
set pin_x [expr {$pin_x / $pins}]
set pin_y [expr {$pin_y / $pins}]
set north [expr {abs($pin_y - [$core yMax]) < abs($pin_y - [$core yMin])}]
if {min(abs($pin_y - [$core yMax]), abs($pin_y - [$core yMin])) > 0.1 * ([$core yMax] - [$core yMin])} {
    error "capture: the tube pins enter along no north or south edge"
}

# block, about square, at the middle of the tube pins
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_count [expr {max(2, int(ceil(sqrt($cell_width * $row_height / $block_fill) / $row_height)))}]
set block_width [expr {int(ceil($cell_width / ($block_fill * $row_count) / $site_width)) * $site_width}]
set block_x0 [expr {min(max(round($pin_x - $block_width / 2.0), [$core xMin]), [$core xMax] - $block_width)}]
set block_x0 [expr {[$core xMin] + (($block_x0 - [$core xMin]) / $site_width) * $site_width}]
set block_x1 [expr {$block_x0 + $block_width}]

# rows of the block, nearest the edge first
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [expr {max([$box xMin], $block_x0)}]
    set x1 [expr {min([$box xMax], $block_x1)}]
    if {$x1 - $x0 >= $site_width} { lappend rows [list $row [$box yMin] $x0 $x1] }
}
set block_ys [lrange [lsort -unique -real -[expr {$north ? "decreasing" : "increasing"}] [lmap row $rows { lindex $row 1 }]] \
    0 [expr {$row_count - 1}]]
set block_rows [lmap row $rows { expr {[lindex $row 1] in $block_ys ? $row : [continue]} }]

# pack by first-placement order, scaled from the core's width to the block's, dealing the cells over the rows
# in turn and keeping each row's order
set clock_cells [lsort -integer -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $clock_cells]
set row_cells {}
foreach row $block_rows { lappend row_cells {} }
set index 0
foreach inst $clock_cells {
    set row_index [expr {$index % [llength $block_rows]}]
    lset row_cells $row_index [concat [lindex $row_cells $row_index] [list $inst]]
    incr index
}
foreach row $block_rows cells $row_cells {
    lassign $row row_object row_y row_x0 row_x1
    set left 0
    foreach inst $cells { incr left [[$inst getMaster] getWidth] }
    if {$left > $row_x1 - $row_x0} { error "capture: no room in the block's row at y [expr {double($row_y) / $dbu}] um" }
    set cursor $row_x0
    foreach inst $cells {
        set want [expr {$block_x0 + ([lindex [$inst getLocation] 0] - [$core xMin]) * $block_width / ([$core xMax] - [$core xMin])}]
        set x [expr {max($cursor, min(round($want), $row_x1 - $left))}]
        set x [expr {$row_x0 + (($x - $row_x0) / $site_width) * $site_width}]
        set x [expr {max($x, $cursor)}]
        $inst setOrient [$row_object getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        set width [[$inst getMaster] getWidth]
        set cursor [expr {$x + $width}]
        incr left -$width
    }
}
puts [format "capture: %d cells in %d rows of %.1f um at the %s edge from x %.1f um, %.0f um of cells" \
    [llength $clock_cells] [llength $block_ys] [expr {double($block_width) / $dbu}] [expr {$north ? "north" : "south"}] \
    [expr {double($block_x0) / $dbu}] [expr {double($cell_width) / $dbu}]]
