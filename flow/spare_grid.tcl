# ccalf spare cluster grid

# The cluster points of the spare cells, from the floorplan: sourced by flow/spares.tcl, which inserts
# the clusters, and by flow/check_spares.tcl, which measures the reach of each kind against them. Needs
# block, dbu, core and spare_radius; leaves the points, west to east and south to north in each region,
# in points.
# Find the macro row and the free bands around it
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margin [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
    lappend macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set row_bottom [tcl::mathfunc::min {*}[lmap box $macro_boxes { lindex $box 1 }]]
foreach box $macro_boxes {
    if {[lindex $box 1] != $row_bottom || [lindex $box 3] < [$core yMax]} {
        error "spares: the cluster grid expects one row of macros along the north edge of the core"
    }
}

# Regions: the band south of the macros, then each gap between them, west to east
set regions [list [list [$core xMin] [$core yMin] [$core xMax] $row_bottom]]
set x [$core xMin]
foreach box [lsort -integer -index 0 $macro_boxes] {
    if {[lindex $box 0] > $x} { lappend regions [list $x $row_bottom [lindex $box 0] [$core yMax]] }
    set x [expr {max($x, [lindex $box 2])}]
}
if {$x < [$core xMax]} { lappend regions [list $x $row_bottom [$core xMax] [$core yMax]] }

# Split each region into the fewest equal cells whose half diagonal is at most spare_radius, and put a
# cluster at the centre of each, so that no point of a cell is further than that from its cluster point
set radius [expr {$spare_radius * $dbu}]
set points {}
foreach region $regions {
    lassign $region x0 y0 x1 y1
    set best ""
    for {set rows 1} {$rows <= 64} {incr rows} {
        set half_y [expr {($y1 - $y0) / (2.0 * $rows)}]
        if {$half_y >= $radius} continue
        set columns [expr {int(ceil(($x1 - $x0) / (2.0 * sqrt($radius * $radius - $half_y * $half_y))))}]
        if {$best eq "" || $rows * $columns < [lindex $best 0] * [lindex $best 1]} { set best [list $rows $columns] }
    }
    lassign $best rows columns
    set step_x [expr {double($x1 - $x0) / $columns}]
    set step_y [expr {double($y1 - $y0) / $rows}]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {round($x0 + ($column + 0.5) * $step_x)}] [expr {round($y0 + ($row + 0.5) * $step_y)}]]
        }
    }
    puts [format "spares: region (%.1f, %.1f) to (%.1f, %.1f) um, %d x %d clusters, %.1f x %.1f um apart" \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
        $columns $rows [expr {$step_x / $dbu}] [expr {$step_y / $dbu}]]
}

