# ccalf spare cells

# Spare clusters go into free sites of the placed design, with every logic cell locked, as the first step
# of the clock-tree stage. Sourced by flow/cts.tcl with the placed database loaded.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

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

# Record where every cell stands, and lock the logic so that only the spares are legalized
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# Create each cluster beside its point: tie cells first, then the gates and the flop, in rows of about
# three microns
set tie_master [$db findMaster $spare_tie_cell]
set index 0
set spare_count 0
set spare_area 0.0
foreach point $points {
    set cluster [format c%03d $index]
    set cells $spare_cluster
    if {$index % $spare_gate_every == 0} { lappend cells icg $spare_gate_cell }
    lassign $point px py

    set ties {}
    foreach role {gates sequential} {
        set name spare_${cluster}_tie[llength $ties]
        set tie [odb::dbInst_create $block $tie_master $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$tie findITerm L] connect $net
        $tie setDoNotTouch 1
        lappend ties $tie
        dict set tie_net $role $net
    }

    set counts [dict create]
    set placed [concat $ties]
    foreach {kind cell} $cells {
        set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        dict set counts $kind [expr {$number + 1}]
        set inst [odb::dbInst_create $block [$db findMaster $cell] spare_${cluster}_$kind$number]
        set role [expr {$kind in {flop icg} ? "sequential" : "gates"}]
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} { $term connect [dict get $tie_net $role] }
        }
        # The tree builder stops at a dont_touch flop, so only the gates are marked
        if {$kind ne "flop"} { $inst setDoNotTouch 1 }
        lappend placed $inst
    }
    dict for {role net} $tie_net { $net setDoNotTouch 1 }

    set offset 0
    set line 0
    foreach inst $placed {
        set width [[$inst getMaster] getWidth]
        if {$offset + $width > 3 * $dbu} {
            set offset 0
            incr line
        }
        $inst setLocation [expr {$px - 3 * $dbu / 2 + $offset}] [expr {$py + $line * [[$inst getMaster] getHeight]}]
        $inst setPlacementStatus PLACED
        incr offset $width
        incr spare_count
        set spare_area [expr {$spare_area + double($width) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    }
    incr index
}
global_connect
detailed_placement
check_placement

# Unlock the logic, and show that none of it moved
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] x y orient status
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus $status }
    lassign [$inst getLocation] nx ny
    if {$nx != $x || $ny != $y || [$inst getOrient] ne $orient} { incr moved }
}
set logic_area 0.0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
    set master [$inst getMaster]
    set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "spares: %d clusters, %d cells, %.1f um2 (%.2f%% of the placed logic's %.1f um2)" \
    $index $spare_count $spare_area [expr {100 * $spare_area / $logic_area}] $logic_area]
puts "spares: $moved logic cells moved"
if {$moved} { error "spares: inserting the spares moved $moved logic cells" }
