# ccalf spare cell check

source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {ok text} {
    if {$ok} {
        puts "spares: pass  $text"
    } else {
        puts "spares: FAIL  $text"
        incr ::failures
    }
}

puts "spares: $database"

# Plant one fault in memory, to show that the check sees it. SPARE_FAULT is untied, chain, distance or far.
if {[info exists ::env(SPARE_FAULT)]} {
    set fault $::env(SPARE_FAULT)
    set victim [$block findInst spare_c037_nand0]
    set flop [$block findInst spare_c037_flop0]
    if {$victim eq "NULL" || $flop eq "NULL"} { error "spares: no cluster c037 to plant a fault in" }
    switch $fault {
        untied {
            # Move one input onto the output net of a logic cell
            $victim setDoNotTouch 0
            set term [$victim findITerm A]
            set net [$term getNet]
            $net setDoNotTouch 0
            $term disconnect
            $net setDoNotTouch 1
            foreach inst [$block getInsts] {
                set output [$inst findITerm Y]
                if {[string match spare_* [$inst getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} continue
                $term connect [$output getNet]
                break
            }
        }
        chain {
            # Feed the spare flop's scan input from the first chain's input port
            $flop setDoNotTouch 0
            set term [$flop findITerm SI]
            set net [$term getNet]
            $net setDoNotTouch 0
            $term disconnect
            set port_net [[$block findBTerm "scan_in\[0\]"] getNet]
            $port_net setDoNotTouch 0
            $term connect $port_net
        }
        distance {
            # Take the NAND2 gates out of one cluster
            foreach name {spare_c037_nand0 spare_c037_nand1} {
                set inst [$block findInst $name]
                set net [[$inst findITerm A] getNet]
                $inst setDoNotTouch 0
                $net setDoNotTouch 0
                odb::dbInst_destroy $inst
                $net setDoNotTouch 1
            }
        }
        far {
            # Move the cluster's one AO22 20 um east of the rest
            set inst [$block findInst spare_c037_ao0]
            if {$inst eq "NULL"} { error "spares: cluster c037 has no AO22 to move" }
            lassign [$inst getLocation] x y
            $inst setDoNotTouch 0
            $inst setLocation [expr {$x + 20 * $dbu}] $y
        }
        default { error "spares: SPARE_FAULT is untied, chain, distance or far, not $fault" }
    }
    puts "spares: fault '$fault' planted in cluster c037"
}

# Spares by cluster, with the tie cells apart
set clusters [dict create]
set spares {}
set ties {}
set area 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(c[0-9]+)_([a-z]+)([0-9]+)$} $name -> cluster kind number]} {
        if {[string match spare_* $name]} { error "spares: $name does not follow spare_cNNN_<kind><n>" }
        continue
    }
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {$kind eq "tie"} {
        lappend ties $inst
        continue
    }
    lappend spares $inst
    dict lappend clusters $cluster $inst
}
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]] || [[$inst getMaster] getName] in $fill_cells} continue
    set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
check [expr {[dict size $clusters] > 0}] [format "%d clusters, %d spare cells and %d tie cells, %.1f um2, %.2f%% of the other cells' %.1f um2" \
    [dict size $clusters] [llength $spares] [llength $ties] $area [expr {100 * $area / $logic_area}] $logic_area]

# Every spare input on a tie net, and no spare output driving anything
proc tie_driven {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [string match TIE* [[[$term getInst] getMaster] getName]] }
    }
    return 0
}
set untied {}
set driving {}
set on_chain {}
set on_tree {}
set kinds [dict create]
foreach inst $spares {
    set name [$inst getName]
    dict incr kinds [[$inst getMaster] getName]
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && ![tie_driven [$term getNet]]} {
            set pin [[$term getMTerm] getName]
            set net [$term getNet]
            if {$pin eq "SI" && $net ne "NULL"} { lappend on_chain $name/$pin }
            if {$pin eq "CLK" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { lappend on_tree $name/$pin }
            lappend untied $name/$pin
        }
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            set net [$term getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { lappend driving $name/[[$term getMTerm] getName] }
        }
    }
}
check [expr {![llength $untied]}] "every spare input on a tie net [lrange $untied 0 9]"
check [expr {![llength $on_chain] && ![llength $on_tree]}] "no spare on a scan chain or a clock tree [lrange [concat $on_chain $on_tree] 0 9]"
check [expr {![llength $driving]}] "every spare output open [lrange $driving 0 9]"

# A full cluster has every kind of the cluster list, its inputs tied
set wanted {INV BUF NAND2 NOR2 AOI22 AO22 {OAI22 OA22} {XOR2 XNOR2} SDFHx1_ASAP7_75t_L}
set full {}
set gates 0
dict for {cluster cells} $clusters {
    set have {}
    set strong 0
    set tied 1
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        regexp {^([A-Z0-9]+?)(x[0-9]+)?(f)?_} $master -> function size
        lappend have $function $master
        if {[regexp {^BUFx([0-9]+)} $master -> drive] && $drive >= 4} { set strong 1 }
        if {[string match ICG* $master]} { incr gates }
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && ![tie_driven [$term getNet]]} { set tied 0 }
        }
    }
    set missing {}
    foreach kind $wanted {
        set found 0
        foreach choice $kind { if {$choice in $have} { set found 1 } }
        if {!$found} { lappend missing $kind }
    }
    if {!$strong} { lappend missing BUFx4 }
    if {![llength $missing] && $tied} {
        lappend full $cluster
    } else {
        if {!$tied} { lappend missing "an input on its tie net" }
        puts "spares: cluster $cluster is not full: it lacks [join $missing {, }]"
    }
}
check [expr {[llength $full] == [dict size $clusters]}] "[llength $full] of [dict size $clusters] clusters full"
check [expr {4 * $gates >= [dict size $clusters]}] "$gates clock gates in [dict size $clusters] clusters, one in four or more"

# Reach by kind: every point of the rows, a micron apart, within spare_reach of the nearest tied spare
# of each kind that a cluster holds, measured to the cell's outline. The rows are the standard-cell
# area: the floorplan cut them back around the SRAMs and their halos. The clock gate, in one cluster in
# spare_gate_every, is measured against its own grid: its reach is the furthest that a point of the rows
# lies from the grid's points, plus the same allowance for legalization as the other kinds
# (spare_reach - spare_radius).
set core [$block getCoreArea]
source flow/spare_grid.tcl
set reach_kinds {
    INV {INV} BUF {BUF} BUFx4 {BUFx4 BUFx5 BUFx6 BUFx8 BUFx10 BUFx12 BUFx16 BUFx24} NAND2 {NAND2} NOR2 {NOR2}
    AOI22 {AOI22} AO22 {AO22} OAI22 {OAI22 OA22} XOR2 {XOR2 XNOR2} flop {SDFH} ICG {ICG}
}
set bucket [expr {round($spare_reach * $dbu)}]
set kind_cells [dict create]
foreach inst $spares {
    set master [[$inst getMaster] getName]
    set tied 1
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && ![tie_driven [$term getNet]]} { set tied 0 }
    }
    if {!$tied} continue
    set box [$inst getBBox]
    set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach {kind prefixes} $reach_kinds {
        set match 0
        foreach prefix $prefixes {
            if {[regexp "^${prefix}(x|f|_)" $master]} { set match 1 }
        }
        if {!$match} continue
        set key [list [expr {[lindex $outline 0] / $bucket}] [expr {[lindex $outline 1] / $bucket}]]
        set listed {}
        if {[dict exists $kind_cells $kind $key]} { set listed [dict get $kind_cells $kind $key] }
        dict set kind_cells $kind $key [linsert $listed end $outline]
    }
}
proc box_distance {x y box} {
    lassign $box bx0 by0 bx1 by1
    set dx [expr {$x < $bx0 ? $bx0 - $x : ($x > $bx1 ? $x - $bx1 : 0)}]
    set dy [expr {$y < $by0 ? $by0 - $y : ($y > $by1 ? $y - $by1 : 0)}]
    return [expr {hypot($dx, $dy)}]
}

# The clock gate's grid and its reach
set gate_points {}
set index 0
foreach point $points {
    if {$index % $spare_gate_every == 0} { lappend gate_points $point }
    incr index
}
set row_points {}
set last_y ""
foreach row [lsort -integer -index 1 [lmap row [$block getRows] { set box [$row getBBox]; list [$box xMin] [$box yMin] [$box xMax] }]] {
    lassign $row rx0 ry rx1
    if {$last_y ne "" && $ry < $last_y + $dbu && $ry != $last_y} continue
    set last_y $ry
    for {set x $rx0} {$x <= $rx1} {incr x $dbu} { lappend row_points $x $ry }
}
set grid_far 0.0
foreach {x y} $row_points {
    set nearest 1e12
    foreach point $gate_points {
        lassign $point gx gy
        set nearest [expr {min($nearest, hypot($x - $gx, $y - $gy))}]
    }
    set grid_far [expr {max($grid_far, $nearest)}]
}
set gate_reach [expr {$grid_far + ($spare_reach - $spare_radius) * $dbu}]
puts [format "spares: clock-gate grid of %d points, furthest point of the rows %.1f um from it, reach %.1f um" \
    [llength $gate_points] [expr {$grid_far / $dbu}] [expr {$gate_reach / $dbu}]]

set reach [expr {$spare_reach * $dbu}]
set point_count [expr {[llength $row_points] / 2}]
foreach {kind prefixes} $reach_kinds {
    set limit [expr {$kind eq "ICG" ? $gate_reach : $reach}]
    set span [expr {int(ceil($limit / double($bucket)))}]
    set cells {}
    if {[dict exists $kind_cells $kind]} { set cells [dict get $kind_cells $kind] }
    set worst 0.0
    set worst_at ""
    set beyond 0
    foreach {x y} $row_points {
        set bx [expr {$x / $bucket}]
        set by [expr {$y / $bucket}]
        set nearest 1e12
        for {set i -$span} {$i <= $span} {incr i} {
            for {set j -$span} {$j <= $span} {incr j} {
                set key [list [expr {$bx + $i}] [expr {$by + $j}]]
                if {![dict exists $cells $key]} continue
                foreach box [dict get $cells $key] {
                    set nearest [expr {min($nearest, [box_distance $x $y $box])}]
                }
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_at [format "(%.1f, %.1f)" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
        if {$nearest > $limit} { incr beyond }
    }
    set shown "none within reach"
    if {$worst < 1e11} { set shown [format "the furthest %.1f um at %s" [expr {$worst / $dbu}] $worst_at] }
    check [expr {$point_count > 0 && !$beyond}] [format "reach of %s: %d points of the rows, %d further than %.1f um from a tied spare of the kind, %s" \
        $kind $point_count $beyond [expr {$limit / $dbu}] $shown]
}

# The spread of each cluster, tie cells included: its cells' extent, and the furthest cell centre from
# its point
set spread_worst 0.0
set index 0
foreach point $points {
    set cluster [format c%03d $index]
    incr index
    lassign $point px py
    set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12; set far 0.0
    set members {}
    foreach inst [$block getInsts] {
        if {[string match spare_${cluster}_* [$inst getName]]} { lappend members $inst }
    }
    if {![llength $members]} {
        check 0 "cluster $cluster has cells at its point"
        continue
    }
    foreach inst $members {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
        set far [expr {max($far, hypot(([$box xMin] + [$box xMax]) / 2.0 - $px, ([$box yMin] + [$box yMax]) / 2.0 - $py))}]
    }
    set spread_worst [expr {max($spread_worst, $far)}]
    puts [format "spares: spread %s %.2f x %.2f um, furthest cell %.2f um from its point" \
        $cluster [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] [expr {$far / $dbu}]]
}
puts [format "spares: furthest spare cell %.2f um from its cluster point" [expr {$spread_worst / $dbu}]]

# Spares by cell
foreach master [lsort [dict keys $kinds]] { puts [format "spares: %6d %s" [dict get $kinds $master] $master] }

puts "spares: $failures failed"
if {$failures} { exit 1 }
