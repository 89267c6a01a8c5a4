# ccalf floorplan and scan check

source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/placed.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} { expr {double($value) / $::dbu} }

proc check {ok text} {
    if {$ok} {
        puts "check: pass  $text"
    } else {
        puts "check: FAIL  $text"
        incr ::failures
    }
}

puts "check: $database"
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Report utilization on the basis of the RTL freeze from the scan database, cells after the scan swap
# without taps, with the SRAMs. It is a figure of the grade and no check, since the outline stays fixed.
if {[info exists ::env(FREEZE_BASIS)]} {
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![string match TAPCELL* [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    puts [format "check: figure utilization on the freeze basis %.1f%% (%d cells of %.1f um2, SRAMs %.1f um2, core %.1f um2)" \
        [expr {100 * ($cell_area + $macro_area) / $core_area}] $cells $cell_area $macro_area $core_area]
    exit
}

# Utilization of cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq $sram_master} { lappend srams $inst }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set used [expr {($cell_area + $macro_area) / $core_area}]
check [expr {$used >= $utilization - 0.02 && $used <= $utilization + 0.12}] \
    [format "utilization %.1f%% within %.0f%% to %.0f%%" [expr {100 * $used}] [expr {100 * $utilization - 2}] [expr {100 * $utilization + 12}]]

# SRAMs by name, each placed and fixed
set expected {lb0 MY lb1 R0 lb2 MY st0 R0 st1 MY st2 R0}
set found {}
foreach inst $srams {
    if {[regexp {(?:u_linebuf\.u_(lb)|u_statbuf\.u_(st))([0-2])\.u_ram$} [$inst getName] -> lb st index]} {
        dict set found "$lb$st$index" $inst
    }
}
check [expr {[dict size $found] == 6 && [llength $srams] == 6}] "six SRAMs, LB0 to LB2 and ST0 to ST2"
if {[dict size $found] != 6} {
    puts "check: $failures failed"
    exit 1
}

# Orientation and pin edge of each SRAM
set edges {}
dict for {slot orient} $expected {
    set inst [dict get $found $slot]
    set box [$inst getBBox]
    set status [$inst getPlacementStatus]
    check [expr {[$inst getOrient] eq $orient}] "[string toupper $slot] orientation [$inst getOrient], expected $orient"
    check [expr {$status in {FIRM LOCKED COVER}}] "[string toupper $slot] fixed ($status)"
    check [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] \
        "[string toupper $slot] inside the core"
    check [expr {[$box yMax] == [$core yMax]}] "[string toupper $slot] against the north edge"
    set pin [[$inst findITerm clk] getBBox]
    set edge [expr {abs([$pin xMin] - [$box xMin]) < abs([$pin xMax] - [$box xMax]) ? "west" : "east"}]
    dict set edges $slot $edge
    set halo [$inst getHalo]
    check [expr {$halo ne "NULL" && [um [$halo xMin]] >= $sram_halo && [um [$halo xMax]] >= $sram_halo}] \
        "[string toupper $slot] halo of $sram_halo um"
}

# Pin edges face the central gap or a channel shared with a neighbour's pin edge
check [expr {[dict get $edges lb0] eq "east" && [dict get $edges lb1] eq "west"}] "LB0 and LB1 pins face their shared channel"
check [expr {[dict get $edges st1] eq "east" && [dict get $edges st2] eq "west"}] "ST1 and ST2 pins face their shared channel"
check [expr {[dict get $edges lb2] eq "east" && [dict get $edges st0] eq "west"}] "LB2 and ST0 pins face the central gap"

# Channel and gap widths
proc spacing {left right} {
    um [expr {[[[dict get $::found $right] getBBox] xMin] - [[[dict get $::found $left] getBBox] xMax]}]
}
foreach {left right least} [list lb0 lb1 $sram_channel st1 st2 $sram_channel lb2 st0 $sram_gap_min lb1 lb2 0 st0 st1 0] {
    set width [spacing $left $right]
    check [expr {$width >= $least - 0.001}] [format "%s to %s %.3f um, at least %.1f" [string toupper $left] [string toupper $right] $width $least]
}
set west [um [expr {[[[dict get $found lb0] getBBox] xMin] - [$core xMin]}]]
set east [um [expr {[$core xMax] - [[[dict get $found st2] getBBox] xMax]}]]
check [expr {$west >= $sram_halo - 0.001 && $east >= $sram_halo - 0.001}] [format "outer halos %.3f and %.3f um" $west $east]

# No cell inside a halo
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach sram $srams {
        set keepout [$sram getBBox]
        set margin [expr {round($sram_halo * $dbu)}]
        if {[$box xMax] > [$keepout xMin] - $margin && [$box xMin] < [$keepout xMax] + $margin &&
            [$box yMax] > [$keepout yMin] - $margin && [$box yMin] < [$keepout yMax] + $margin} {
            incr intruders
        }
    }
}
check [expr {$intruders == 0}] "no cell within $sram_halo um of an SRAM ($intruders found)"

# Pins by edge
set gap_left [[[dict get $found lb2] getBBox] xMax]
set gap_right [[[dict get $found st0] getBBox] xMin]
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [$bterm getBBox]
    set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "none"}]
    switch -glob $name {
        smp_* { set wanted north }
        ref_in_* { set wanted west }
        ref_out_* { set wanted east }
        VDD - VSS { continue }
        default { set wanted south }
    }
    incr pins
    if {$side ne $wanted || ($wanted eq "north" && ([$box xMin] < $gap_left || [$box xMax] > $gap_right))} {
        lappend misplaced "$name ($side)"
    }
}
check [expr {[llength $misplaced] == 0}] "$pins pins on their edges, smp_* in the central gap [lrange $misplaced 0 4]"

# Layers: signals up to M7, the grid on the rails and M8 and M9 with stacks between them
set signal_top [lindex [split $signal_layers -] 1]
check [expr {[[[ord::get_db_tech] findLayer $signal_top] getRoutingLevel] <= 7}] "signal layers $signal_layers end at M7 or below"
set stray {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [$shape getWireShapeType] eq "DRCFILL"} continue
            set layer [[$shape getTechLayer] getName]
            if {$layer ni [concat M1 M2 $grid_layers]} { lappend stray "$layer on [$net getName]" }
        }
    }
}
check [expr {[llength $stray] == 0}] "grid wires on the M1 and M2 rails and on $grid_layers only [lrange [lsort -unique $stray] 0 3]"

# Supplies of every instance
set open_supply 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} { incr open_supply }
    }
}
check [expr {$open_supply == 0}] "every supply pin on VDD or VSS ($open_supply open)"

# Scan: every flop a scan flop but the reset synchronizer, chains balanced within one
set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { incr scan_flops; continue }
    if {[regexp {^(DFF|SDFL)} $master]} { lappend plain [$inst getName] }
}
set unexpected [lmap name $plain { if {[string match $scan_exclude $name]} continue; set name }]
check [expr {[llength $unexpected] == 0}] "$scan_flops scan flops, plain flops only in $scan_exclude ([llength $plain]: $plain)"

# Follow each chain from scan_in to the next SI pin, through the buffers and inverters that repair put
# on its nets and through the lockup latches
proc next_scan_input {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 40 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                set inst [$term getInst]
                if {[[$term getMTerm] getName] eq "SI"} { return $inst }
                if {[regexp {^(BUF|INV|HB|DLL|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend further [$out getNet] }
                    }
                }
            }
        }
        set nets $further
    }
    return ""
}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {$length <= $scan_flops} {
        set flop [next_scan_input $net]
        if {$flop eq ""} break
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
check [expr {$longest - $shortest <= 1 && [tcl::mathop::+ {*}$lengths] == $scan_flops}] \
    "$scan_chains chains of $shortest to $longest flops cover all $scan_flops scan flops"

puts "check: $failures failed"
if {$failures} { exit 1 }
