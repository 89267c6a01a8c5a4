# ccalf clock trees

source flow/settings.tcl
set_thread_count $threads

# Load both corners and both modes
foreach lib [concat $slow_libs $fast_libs [list $sram_lib]] { read_liberty $lib }
read_db $build_dir/placed.odb
source flow/scenes.tcl
source $platform_dir/setRC.tcl
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# Buffer the ports, then scan_en and the other nets over their limits. scan_en is held by case analysis
# in functional mode, so it needs -case_ports to get a tree at all.
buffer_ports
estimate_parasitics -placement
repair_design -case_ports
set scan_enable [$block findNet scan_en]
puts "cts: scan_en drives [llength [$scan_enable getITerms]] pins after repair_design"

# Price clock wires at M5, where the trees are routed, instead of the platform's average
set_wire_rc -clock -layer $cts_wire_layer

# Take the SRAM clock pins off the root net. The tree builder would otherwise put them on a macro
# tree of their own and clock them far ahead of the registers.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set pin [$inst findITerm clk]
    lappend sram_pins [list $pin [[$pin getNet] getName]]
    $pin disconnect
}
puts "cts: [llength $sram_pins] SRAM clock pins set aside"

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew

# Clock each SRAM from a buffer of its own beside its clock pin, fed from the level above the nearest
# leaf buffer of the register tree, so that it sees about the latency of the registers around it
proc tree_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver $term } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set leaves {}
foreach net [$block getNets] {
    set driver ""
    set registers 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver $term; continue }
        if {[[$term getMTerm] getName] eq "CLK" && [string match SDFH* [[[$term getInst] getMaster] getName]]} { incr registers }
    }
    if {$driver eq "" || !$registers} continue
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set root [tree_root $net]
    if {$root ne ""} { dict lappend leaves $root [$driver getInst] }
}

set dbu [$block getDbUnitsPerMicron]
foreach entry $sram_pins {
    lassign $entry pin root
    set sram [$pin getInst]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set distance 1e12
    foreach buffer [dict get $leaves $root] {
        lassign [$buffer getLocation] bx by
        set span [expr {abs($bx - $x) + abs($by - $y)}]
        if {$span < $distance} {
            set distance $span
            set nearest $buffer
        }
    }
    set feed [[$nearest findITerm A] getNet]
    set master [$nearest getMaster]
    set name "[$sram getName]_clkbuf"
    set buffer [odb::dbInst_create $block $master [string map {. _} $name]]
    set net [odb::dbNet_create $block "[string map {. _} $name]_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net

    # Put it just outside the halo on the pin edge
    set outline [$sram getBBox]
    set gap [expr {round(($sram_halo + 0.5) * $dbu)}]
    if {abs($x - [$outline xMin]) < abs($x - [$outline xMax])} {
        set bx [expr {[$outline xMin] - $gap - [$master getWidth]}]
    } else {
        set bx [expr {[$outline xMax] + $gap}]
    }
    $buffer setLocation $bx [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clocked by %s from %s, above %s" [$sram getName] [$buffer getName] [$feed getName] [$nearest getName]]
}
global_connect
detailed_placement

# Port budgets now count from the tree's mean arrival, so read the constraints again
set ::clock_tree_built 1
foreach {mode sdc} [list func $func_sdc shift $shift_sdc] {
    read_sdc -mode $mode $sdc
}
set_mode func
estimate_parasitics -placement
report_clock_skew
report_wns
report_tns
report_worst_slack -min

# Repair setup and hold in both modes at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Report the tree and the repaired timing
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold
report_wns
report_tns
report_worst_slack -min
report_design_area
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build_dir/cts_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build_dir/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/cts_electrical.txt

write_db $build_dir/cts.odb
