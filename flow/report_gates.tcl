# ccalf clock gates by enable slack

source flow/settings.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "cts"}]
if {$stage ni {cts final}} { error "report_gates: STAGE is cts or final, not $stage" }
foreach lib [concat $slow_libs [list $sram_lib]] { read_liberty $lib }
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
if {$stage eq "final"} {
    read_spef $build_dir/final.spef
    set timing "propagated clocks, extracted parasitics"
} else {
    set_wire_rc -clock -layer $cts_wire_layer
    estimate_parasitics -placement
    set timing "propagated clocks, wires estimated from placement"
}

# Count the clock pins below a gate, through the tree's buffers
proc gate_sinks {inst} {
    set nets [list [[$inst findITerm GCLK] getNet]]
    set count 0
    while {[llength $nets]} {
        set further {}
        foreach net $nets {
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} continue
                set load [$term getInst]
                if {[regexp {^(BUF|CKINV|INV)} [[$load getMaster] getName]]} {
                    lappend further [[$load findITerm Y] getNet]
                } else {
                    incr count
                }
            }
        }
        set nets $further
    }
    return $count
}

# Time each gate's enable at SS in functional mode
# Spare gates have their pins tied low, so they are counted apart and their ties checked
set rows {}
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master]} continue
    set name [$inst getName]
    if {[string match spare_* $name]} {
        foreach term [$inst getITerms] {
            if {![$term isInputSignal]} continue
            set driver [lindex [lmap pin [[$term getNet] getITerms] { if {[$pin isOutputSignal]} { $pin getInst } else continue }] 0]
            if {$driver eq "" || ![string match TIE* [[$driver getMaster] getName]]} {
                error "report_gates: spare clock gate $name has [[$term getMTerm] getName] off its tie net"
            }
        }
        incr spares
        continue
    }
    set paths [find_timing_paths -path_delay max -to [get_pins $name/ENA]]
    if {![llength $paths]} { error "report_gates: no timed path to $name/ENA" }
    set path [lindex $paths 0]
    lappend rows [list [get_property $path slack] $name $master [gate_sinks $inst] \
        [get_full_name [get_property $path startpoint]]]
}
if {![llength $rows]} { error "report_gates: no clock gate in $stage.odb" }
set rows [lsort -real -index 0 $rows]

set under_zero 0
set under_guard 0
foreach row $rows {
    if {[lindex $row 0] < 0} { incr under_zero }
    if {[lindex $row 0] < 25} { incr under_guard }
}
set lines [list \
    "Clock gates of $stage.odb by enable setup slack at SS, functional mode ($timing)" \
    [format "%d gates, worst enable slack %.1f ps, %d under 0 ps, %d under 25 ps, %d spare gates apart with their pins tied" \
        [llength $rows] [lindex $rows 0 0] $under_zero $under_guard $spares] \
    "" [format "%9s  %-20s %6s  %s" "slack ps" cell sinks "gate <- worst enable start"]]
foreach row $rows {
    lassign $row slack name master sinks start
    lappend lines [format "%9.1f  %-20s %6d  %s <- %s" $slack $master $sinks $name $start]
}
set file_name $build_dir/report_gates_$stage.txt
set report [open $file_name w]
puts $report [join $lines \n]
close $report
puts [lindex $lines 1]
puts "report_gates: wrote $file_name"
