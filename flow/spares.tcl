# ccalf spare cells

# Spare clusters go into free sites of the clock-tree stage's database, after the trees are built and
# legalized and ahead of the stage's repair, with every logic cell and every cell of the trees locked.
# Sourced by flow/cts.tcl. Inserted ahead of the tree builder, they took sites that its buffers use and
# changed the tree.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

source flow/spare_grid.tcl

# Record where every cell stands and whether it belongs to a tree (drives a clock net, or is a clock
# gate), and lock them all so that only the spares are legalized
set before [dict create]
set tree_cell [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    set on_tree [string match ICG* [[$inst getMaster] getName]]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {[$term isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set on_tree 1 }
    }
    if {$on_tree} { dict set tree_cell [$inst getName] 1 }
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# Create each cluster beside its point: tie cells first, then the gates and the flop, in rows of about
# three microns
set tie_master [$db findMaster $spare_tie_cell]
set cluster_of [dict create]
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
        # The trees are built by now, so the flop is marked too
        $inst setDoNotTouch 1
        lappend placed $inst
    }
    dict set cluster_of $index $placed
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

# Unlock the other cells, and show that none of them moved
set moved [dict create logic 0 tree 0]
set held [dict create logic 0 tree 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    set class [expr {[dict exists $tree_cell $name] ? "tree" : "logic"}]
    dict incr held $class
    lassign [dict get $before $name] x y orient status
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus $status }
    lassign [$inst getLocation] nx ny
    if {$nx != $x || $ny != $y || [$inst getOrient] ne $orient} { dict incr moved $class }
}
set logic_area 0.0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
    set master [$inst getMaster]
    set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "spares: %d clusters, %d cells, %.1f um2 (%.2f%% of the placed logic's %.1f um2)" \
    $index $spare_count $spare_area [expr {100 * $spare_area / $logic_area}] $logic_area]
puts "spares: [dict get $moved logic] of [dict get $held logic] logic cells moved"
puts "spares: [dict get $moved tree] of [dict get $held tree] tree cells moved"

# The spread of each cluster: its cells' extent, and the furthest cell centre from its point
set spread_worst 0.0
foreach point $points cluster_index [lsort -integer [dict keys $cluster_of]] {
    lassign $point px py
    set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12; set far 0.0
    foreach inst [dict get $cluster_of $cluster_index] {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
        set far [expr {max($far, hypot(([$box xMin] + [$box xMax]) / 2.0 - $px, ([$box yMin] + [$box yMax]) / 2.0 - $py))}]
    }
    set spread_worst [expr {max($spread_worst, $far)}]
    puts [format "spares: spread c%03d %.2f x %.2f um, furthest cell %.2f um from its point" \
        $cluster_index [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] [expr {$far / $dbu}]]
}
puts [format "spares: furthest spare cell %.2f um from its cluster point" [expr {$spread_worst / $dbu}]]
if {[dict get $moved logic] || [dict get $moved tree]} {
    error "spares: inserting the spares moved [dict get $moved logic] logic cells and [dict get $moved tree] tree cells"
}
