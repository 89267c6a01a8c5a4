# ccalf cell list of the clock-tree stage before repair

# Sourced by flow/cts.tcl after the trees are built and legalized and the spares inserted, ahead of the
# stage's repair. Writes every cell but the spares with its master, location and orientation, and marks
# the cells of the trees: those that drive a clock net, and the clock gates. scripts/compare_cells.py
# compares two such lists.
set file [open $build_dir/cts_cells.tsv w]
puts $file "name\tmaster\tx\ty\torient\tclass"
set counts [dict create tree 0 logic 0]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
    set name [$inst getName]
    if {[string match spare_* $name]} continue
    set master [[$inst getMaster] getName]
    set class logic
    if {[string match ICG* $master]} { set class tree }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {[$term isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set class tree }
    }
    dict incr counts $class
    lassign [$inst getLocation] x y
    puts $file "$name\t$master\t$x\t$y\t[$inst getOrient]\t$class"
}
close $file
puts "cells: wrote $build_dir/cts_cells.tsv, [dict get $counts tree] tree cells and [dict get $counts logic] other cells, spares apart"
