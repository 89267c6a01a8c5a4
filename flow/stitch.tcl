# ccalf scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Name the clock port that reaches a pin, through buffers and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver $term } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc output_driver {net} {
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { return $term } }
    return ""
}

# Order the scan flops along a snake of horizontal bands
set core [$block getCoreArea]
set band [expr {[$core dy] / 12}]
set entries {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set row [expr {int(($y - [$core yMin]) / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend entries [list $row $key $inst [clock_root [$inst findITerm CLK]]]
}
set entries [lsort -integer -index 1 $entries]
set entries [lsort -integer -index 0 $entries]
set count [llength $entries]
if {$count < $scan_chains} { error "stitch: $count scan flops for $scan_chains chains" }
set domains [lsort -unique [lmap entry $entries { lindex $entry 3 }]]
puts "stitch: $count scan flops on clocks {$domains} into $scan_chains chains"
foreach domain $domains {
    if {$domain ni {clk hclk}} { error "stitch: scan flops clocked from '$domain'" }
}

set scan_enable [$block findNet scan_en]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set hclk_net [[$block findBTerm hclk] getNet]
set latches 0
set lengths {}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    # Cut a balanced share of the snake, hclk flops first
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set members [lrange $entries $first $last]
    set members [concat [lsearch -all -inline -index 3 $members hclk] [lsearch -all -inline -index 3 $members clk]]
    lappend lengths [llength $members]

    # Feed the chain from its scan_in port
    set port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $previous
    }
    set previous_domain ""

    foreach entry $members {
        lassign $entry row key inst domain
        # Hold hclk data for half a cycle where the chain passes to clk
        if {$previous_domain eq "hclk" && $domain eq "clk"} {
            set name "scan_lockup_$chain"
            set latch [odb::dbInst_create $block $latch_master $name]
            set held [odb::dbNet_create $block ${name}_q]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect $hclk_net
            [$latch findITerm Q] connect $held
            $latch setLocation {*}[$inst getLocation]
            $latch setPlacementStatus PLACED
            set previous $held
            incr latches
        }
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        set previous_domain $domain
    }

    # Drive scan_out from the chain's last flop, through the buffer that held the port at 0
    set port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$port getNet]
    set driver [output_driver $out_net]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer [$driver getInst]
        [$buffer findITerm A] disconnect
    } else {
        if {$driver ne ""} { $driver disconnect }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm Y] connect $out_net
        $buffer setLocation {*}[[lindex $members end 2] getLocation]
        $buffer setPlacementStatus PLACED
    }
    [$buffer findITerm A] connect $previous
}

# Remove the tie cells that no longer drive anything
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loaded 0
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} continue
        set net [$term getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} { set loaded 1 }
    }
    if {!$loaded} { odb::dbInst_destroy $inst }
}

puts "stitch: chain lengths [lsort -integer -unique $lengths], $latches lockup latches"
