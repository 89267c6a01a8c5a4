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

# Keep each port buffer from every later repair: the net between the port and its buffer is dont_touch,
# so no repair removes the buffer, rebuilds it into logic or hangs other pins on the port, while the
# buffer itself may still be resized. In release 1.4 setup repair rebuilt the input buffer of smp_valid
# into an AND2 on the port net.
set port_nets 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set terms [$net getITerms]
    if {[llength $terms] != 1} continue
    set name [[lindex $terms 0] getInst]
    if {![regexp {^(input|output)[0-9]+$} [$name getName]]} continue
    $net setDoNotTouch 1
    incr port_nets
}
puts "cts: $port_nets port nets between a port and its buffer kept from repair"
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

# The leaf slew aim is an option of the layout tool, which its hook turns into arguments
set cts_tool_args {}
if {[info exists ::env(CTS_HOOK)]} { source $::env(CTS_HOOK) }
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew {*}$cts_tool_args

# Mean arrival at the registers of a clock, at SS in functional mode
proc register_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    if {!$count} { error "cts: no register of $clock has an arrival" }
    return [expr {$total / $count}]
}

# Name the port at the root of a tree of buffers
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

# Put a buffer in front of some load pins of one net, and return it
proc insert_before {loads master name x y} {
    global block
    set feed [[lindex $loads 0] getNet]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach term $loads {
        $term disconnect
        $term connect $net
    }
    [$inst findITerm A] connect $feed
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Clock the SRAMs ahead of the registers. They hold their inputs for 50 ps, which cost about five hold
# buffers on each of some 2,700 inputs while they were clocked with the registers, and their read paths
# have over 400 ps to spare. Each SRAM gets a branch of its own from the output of the root buffer of
# clk: buffers at most sram_branch_step apart along the south of the SRAM row and up its pin channel,
# then delay buffers beside the pin until it sees the aimed arrival.
estimate_parasitics -placement
set clk_mean [register_arrival clk]
set sram_target [expr {$clk_mean - $sram_clock_lead}]
puts [format "cts: clk registers at %.1f ps mean, SRAM clock pins aimed at %.1f ps" $clk_mean $sram_target]

set clock_port_net [[$block findBTerm clk] getNet]
set root_buffer ""
foreach term [$clock_port_net getITerms] {
    if {[string match BUF* [[[$term getInst] getMaster] getName]]} { set root_buffer [$term getInst] }
}
if {$root_buffer eq ""} { error "cts: no root buffer on the clk port net" }
set root_net [[$root_buffer findITerm Y] getNet]
lassign [$root_buffer getLocation] root_x root_y
set branch_master [[ord::get_db] findMaster $cts_root_buffer]
set delay_master [[ord::get_db] findMaster $clock_delay_cell]
set dbu [$block getDbUnitsPerMicron]
set step_dbu [expr {round($sram_branch_step * $dbu)}]

set sram_channels [dict create]
foreach entry $sram_pins {
    set pin [lindex $entry 0]
    set sram [$pin getInst]
    set tag [string map {. _} [$sram getName]]
    set box [$pin getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set outline [$sram getBBox]
    set branch_y [expr {[$outline yMin] - round(($sram_halo + 1.0) * $dbu)}]
    set gap [expr {round(($sram_halo + 0.5) * $dbu)}]
    if {abs([$box xMin] - [$outline xMin]) < abs([$box xMax] - [$outline xMax])} {
        set channel_x [expr {[$outline xMin] - $gap - [$branch_master getWidth]}]
    } else {
        set channel_x [expr {[$outline xMax] + $gap}]
    }

    # Points of the branch: across below the SRAM row, then up the channel to the pin
    set points {}
    set x $root_x
    set y $root_y
    while {abs($channel_x - $x) + abs($branch_y - $y) > $step_dbu} {
        set along [expr {min($step_dbu, abs($branch_y - $y))}]
        if {$along > 0} {
            set y [expr {$y + ($branch_y > $y ? $along : -$along)}]
        } else {
            set x [expr {$x + ($channel_x > $x ? $step_dbu : -$step_dbu)}]
        }
        lappend points [list $x $y]
    }
    set y $branch_y
    while {$pin_y - $y > $step_dbu} {
        set y [expr {$y + $step_dbu}]
        lappend points [list $channel_x $y]
    }
    lappend points [list $channel_x $pin_y]

    # Build it from the pin back to the root net
    $pin connect $root_net
    set load $pin
    set index [llength $points]
    foreach point [lreverse $points] {
        incr index -1
        set buffer [insert_before [list $load] $branch_master ${tag}_clkbranch_$index {*}$point]
        set load [$buffer findITerm A]
    }
    dict set sram_channels $sram [list $channel_x $pin_y]
}

# Pad each branch beside its pin until the SRAM is no more than sram_lead_tolerance ahead of its aim
set sram_pads [dict create]
for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    set added 0
    foreach {sram place} $sram_channels {
        set arrival [get_property [get_pins [$sram getName]/clk] arrival_max_rise]
        if {$round == 0} { puts [format "cts: %s branch reaches its clock pin at %.1f ps" [$sram getName] $arrival] }
        if {$arrival >= $sram_target - $sram_lead_tolerance} continue
        set count [expr {[dict exists $sram_pads $sram] ? [dict get $sram_pads $sram] : 0}]
        set tag [string map {. _} [$sram getName]]
        insert_before [list [$sram findITerm clk]] $delay_master ${tag}_clkpad_$count {*}$place
        dict set sram_pads $sram [incr count]
        incr added
    }
    if {!$added} break
}
foreach {sram place} $sram_channels {
    set arrival [get_property [get_pins [$sram getName]/clk] arrival_max_rise]
    set count [expr {[dict exists $sram_pads $sram] ? [dict get $sram_pads $sram] : 0}]
    puts [format "cts: %s clock at %.1f ps, %.1f ps ahead of the registers, after %d delay buffers" \
        [$sram getName] $arrival [expr {$clk_mean - $arrival}] $count]
}

# Clock the capture registers of some input ports early. Their inputs count from the mean clock arrival,
# so a register that sees its clock before the mean needs that much less delay on the input for hold.
# Each gate listed is moved onto a tree net near it that arrives early enough, then padded with delay
# buffers until its registers are no more than clock_lead_tolerance ahead of the aimed lead.
proc gate_sinks {gate} {
    set nets [list [[$gate findITerm GCLK] getNet]]
    set sinks {}
    while {[llength $nets]} {
        set further {}
        foreach net $nets {
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} continue
                set inst [$term getInst]
                if {[string match BUF* [[$inst getMaster] getName]]} {
                    lappend further [[$inst findITerm Y] getNet]
                } else {
                    lappend sinks "[$inst getName]/[[$term getMTerm] getName]"
                }
            }
        }
        set nets $further
    }
    return $sinks
}

proc sinks_arrival {sinks} {
    set total 0.0
    foreach sink $sinks { set total [expr {$total + [get_property [get_pins $sink] arrival_max_rise]}] }
    return [expr {$total / [llength $sinks]}]
}

# Remove tree buffers left with no load, up the tree
proc prune_tree {net} {
    global block
    while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set driver [lindex [$net getITerms] 0]
        set inst [$driver getInst]
        if {![string match clkbuf* [$inst getName]]} return
        set feed [[$inst findITerm A] getNet]
        puts "cts: [$inst getName] drives nothing now and is removed"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $feed
    }
}

if {[dict size $clock_leads]} {
    estimate_parasitics -placement
    set clk_mean [register_arrival clk]
    dict for {gate_name lead} $clock_leads {
        set gate [$block findInst $gate_name]
        if {$gate eq "NULL"} { error "cts: no clock gate $gate_name to lead" }
        set sinks [gate_sinks $gate]
        set target [expr {$clk_mean - $lead}]
        set clock_pin [$gate findITerm CLK]
        set gate_arrival [get_property [get_pins $gate_name/CLK] arrival_max_rise]
        set before [sinks_arrival $sinks]
        set wanted [expr {$gate_arrival - ($before - $target)}]
        lassign [$gate getLocation] gx gy

        # Try the tree nets near the gate that arrive no later than wanted, latest first, and reach further
        # out until one brings the registers to the aim or ahead of it. Only ungated nets of the gate's own
        # clock qualify: a net of the hclk tree or behind another gate can arrive early enough too.
        set old [$clock_pin getNet]
        set root [tree_root $old]
        if {$root eq ""} { error "cts: the clock of $gate_name comes from no port through buffers alone" }
        set placed 0
        set tried {}
        foreach radius {40 80 160 320} {
            set reach [expr {round($radius * $dbu)}]
            set candidates {}
            foreach inst [$block getInsts] {
                if {![string match clkbuf* [$inst getName]] || [dict exists $tried [$inst getName]]} continue
                lassign [$inst getLocation] x y
                if {abs($x - $gx) + abs($y - $gy) > $reach} continue
                set output [[$inst findITerm Y] getNet]
                if {[$output getSigType] ne "CLOCK" || $output eq $old || [tree_root $output] ne $root} continue
                set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
                if {$arrival <= $wanted} { lappend candidates [list $arrival $output [$inst getName]] }
            }
            foreach candidate [lsort -real -decreasing -index 0 $candidates] {
                dict set tried [lindex $candidate 2] 1
                $clock_pin disconnect
                $clock_pin connect [lindex $candidate 1]
                estimate_parasitics -placement
                if {[sinks_arrival $sinks] <= $target + $clock_lead_tolerance} { set placed 1; break }
            }
            if {$placed} break
        }
        if {!$placed} { error "cts: no tree net brings the registers of $gate_name to [format %.1f $target] ps" }
        prune_tree $old

        # Pad in front of the gate until its registers are within the tolerance of the aim
        set tag [string map {. _} $gate_name]
        for {set count 0} {$count < 12} {incr count} {
            estimate_parasitics -placement
            if {[sinks_arrival $sinks] >= $target - $clock_lead_tolerance} break
            insert_before [list $clock_pin] $delay_master ${tag}_clklead_$count $gx $gy
        }
        estimate_parasitics -placement
        puts [format "cts: %s and its %d registers moved from %.1f to %.1f ps, %.1f ps ahead of the mean, after %d delay buffers, on a net of %s" \
            $gate_name [llength $sinks] $before [sinks_arrival $sinks] [expr {$clk_mean - [sinks_arrival $sinks]}] $count $root]
    }
}

# Delay hclk at its port until its registers see the latency of the clk registers. In shift mode both
# clocks come from the tester in phase, and the functional paths between the two domains are timed for
# hold there, so unequal trees would each take hold buffers.
global_connect
estimate_parasitics -placement
set hclk_port_net [[$block findBTerm hclk] getNet]
set port_box [[$block findBTerm hclk] getBBox]
set px [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set py [expr {[$port_box yMax] + round(2 * $dbu)}]
for {set stage 0} {$stage < 24} {incr stage} {
    set gap [expr {[register_arrival clk] - [register_arrival hclk]}]
    puts [format "cts: clk registers %.1f ps after hclk registers, with %d delay buffers on hclk" $gap $stage]
    if {$stage > 0 && $gap < $step / 2} break
    insert_before [$hclk_port_net getITerms] $delay_master hclk_delay_$stage $px $py
    estimate_parasitics -placement
    set step [expr {$gap - ([register_arrival clk] - [register_arrival hclk])}]
    # The first buffer also takes the port's load off the driver, so only later ones must add delay
    if {$stage > 0 && $step <= 0} { error "cts: a delay buffer on hclk did not delay it" }
}
global_connect
detailed_placement

# Order each scan chain by clock leaf
source flow/restitch.tcl

# Insert the spare clusters now that the trees stand, with every other cell locked, and list the cells
# before repair
source flow/spares.tcl
source flow/tree_cells.tcl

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

# Repair setup, count the hold misses by class, then repair hold, in both modes at both corners
repair_timing -setup -setup_margin $setup_margin
set ::env(HOLD_MARGIN) $cts_hold_margin
source flow/report_hold.tcl
if {[llength $hold_cells]} { unset_dont_use $hold_cells }
set guard [expr {$hold_setup_guard eq "" ? {} : [list -setup_margin $hold_setup_guard]}]
repair_timing -hold -hold_margin $cts_hold_margin {*}$guard
if {[llength $hold_cells]} { set_dont_use $hold_cells }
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
