# ccalf final layout check

source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final.odb"}]
set chain_file [expr {[info exists ::env(CHAIN_FILE)] ? $::env(CHAIN_FILE) : "$build_dir/scan/chains.svh"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {ok text} {
    if {$ok} {
        puts "check: pass  $text"
    } else {
        puts "check: FAIL  $text"
        incr ::failures
    }
}

puts "check: $database"

# Utilization of cells and macros over the core, fillers left out
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name in $fill_cells} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {$name eq $tap_cell} continue
    # Spares are all in the main flavour, so they stay out of the share
    if {[string match spare_* [$inst getName]]} {
        incr spares
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
set used [expr {($cell_area + $macro_area) / $core_area}]
puts [format "check: cells %.1f um2, macros %.1f um2, core %.1f um2" $cell_area $macro_area $core_area]
check [expr {$used >= $utilization - 0.02 && $used <= $utilization + 0.12}] \
    [format "utilization %.1f%% within %.0f%% to %.0f%%, against %.0f%% at the floorplan" [expr {100 * $used}] \
        [expr {100 * $utilization - 2}] [expr {100 * $utilization + 12}] [expr {100 * $utilization}]]

# SLVT share of the logic cells
set share [expr {double($slvt) / $cells}]
check [expr {$share <= 0.25}] [format "SLVT cells %d of %d (%.1f%%), at most 25%%, %d spare cells apart" $slvt $cells [expr {100 * $share}] $spares]

# Follow each chain from its scan_in port, counting flops and inversions on the way to scan_out
proc follow {net} {
    set inverted 0
    set nets [list [list $net 0]]
    for {set depth 0} {$depth < 40 && [llength $nets]} {incr depth} {
        set further {}
        foreach entry $nets {
            lassign $entry net inverted
            foreach bterm [$net getBTerms] {
                if {[string match {scan_out*} [$bterm getName]]} { return [list port [$bterm getName] $inverted] }
            }
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                set inst [$term getInst]
                set master [[$inst getMaster] getName]
                if {[[$term getMTerm] getName] eq "SI"} { return [list flop $inst $inverted] }
                if {[regexp {^(BUF|HB|DLL|CKBUF)} $master]} { set flip 0 } elseif {[regexp {^(INV|CKINV)} $master]} { set flip 1 } else continue
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend further [list [$out getNet] [expr {$inverted ^ $flip}]]
                    }
                }
            }
        }
        set nets $further
    }
    return [list none "" 0]
}

# Spare flops stand apart: no chain may reach one
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} { incr spare_flops } else { incr scan_flops }
}
set lengths {}
set parities {}
set broken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set parity 0
    set end none
    while {$net ne "NULL" && $length <= $scan_flops} {
        lassign [follow $net] end item inverted
        set parity [expr {$parity ^ $inverted}]
        if {$end ne "flop"} break
        if {[string match spare_* [$item getName]]} {
            set end spare
            break
        }
        incr length
        set parity [expr {$parity ^ 1}]
        set net [[$item findITerm QN] getNet]
    }
    if {$end ne "port" || $item ne "scan_out\[$chain\]"} { lappend broken "$chain after $length flops at [$net getName]" }
    lappend lengths $length
    lappend parities $parity
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
check [expr {[llength $broken] == 0}] "$scan_chains chains run from scan_in to their own scan_out [join $broken {, }]"
check [expr {$longest - $shortest <= 1}] "chains of $shortest to $longest flops, within one"
check [expr {[tcl::mathop::+ {*}$lengths] == $scan_flops}] "chains cover all $scan_flops scan flops, and none of the $spare_flops spare flops"

# Write the chains for the shift simulation
file mkdir [file dirname $chain_file]
set file [open $chain_file w]
puts $file "localparam int CHAINS = $scan_chains;"
puts $file "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $file "localparam bit INVERTED \[CHAINS\] = '{[join $parities {, }]};"
close $file
puts "check: chain lengths and inversions written to $chain_file"

puts "check: $failures failed"
if {$failures} { exit 1 }
