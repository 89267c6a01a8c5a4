# ccalf timing ECO on the routed database

source flow/settings.tcl
set_thread_count $threads

# Load both corners and both modes, with the tree's constraints
foreach lib [concat $slow_libs $fast_libs [list $sram_lib]] { read_liberty $lib }
read_db $build_dir/route.odb
set ::clock_tree_built 1
source flow/scenes.tcl
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the routed wires as extracted
proc extract_and_report {label} {
    global platform_dir
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    puts [format "eco: %s, worst setup %.1f ps, worst hold %.1f ps" $label $setup $hold]
    return [list $setup $hold]
}
lassign [extract_and_report "routed layout"] setup hold

# Arrival of a clock at a pin, midway between early and late at SS
proc clock_arrival {clock pin} {
    with_output_to_variable text { report_arrival -scene ss_func -digits 3 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "eco: no arrival of $clock at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# Arrivals of a clock at its registers, grouped by the cell that drives each clock pin
proc leaf_arrivals {clock} {
    set leaves [dict create]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_property [get_property $pin instance] liberty_cell]
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
        set driver [get_full_name [get_property [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0] instance]]
        dict lappend leaves $driver [clock_arrival $clock $pin]
    }
    return $leaves
}
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }
set leaves [leaf_arrivals clk]
set arrivals [concat {*}[dict values $leaves]]
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
set skew [expr {$latest - $earliest}]
puts [format "eco: clk registers from %.1f to %.1f ps at SS, skew %.1f ps against %d ps" $earliest $latest $skew $clock_skew_target]
set hclk_offset [expr {[mean [concat {*}[dict values [leaf_arrivals hclk]]]] - [mean $arrivals]}]
puts [format "eco: hclk registers %+.1f ps against the clk registers at SS, within %d ps aimed" $hclk_offset $hclk_offset_target]
if {$hclk_offset < -$hclk_offset_target} { error "eco: hclk registers early beyond the target, which this stage does not mend" }

# Input ends that miss the margin when FF is timed alone, from flow/port_hold.tcl
set port_ends {}
if {$port_hold_check} {
    foreach mode {func shift} {
        set file [open $build_dir/port_hold_$mode.txt]
        foreach line [split [string trim [read $file]] \n] {
            if {$line ne ""} { dict set port_ends [lindex [split $line \t] 0] 1 }
        }
        close $file
    }
    puts "eco: [dict size $port_ends] input ends under the hold margin at FF alone"
}

# Ports whose buffer repair has rebuilt into logic. Sign-off wants a buffer between every port that
# switches and the logic, so each of these gets one back beside its pin.
set bare_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach term [$net getITerms] {
        if {![regexp {^(BUF|INV|HB)} [[[$term getInst] getMaster] getName]]} {
            lappend bare_ports $bterm
            break
        }
    }
}
puts "eco: [llength $bare_ports] ports meet logic with no buffer between [lmap bterm $bare_ports { $bterm getName }]"

# Edit only where the extracted layout misses setup, the hold margin of the ECO, a clock target or a port buffer
if {$setup >= 0 && $hold >= $eco_hold_margin && ![dict size $port_ends] && $skew <= $clock_skew_target && $hclk_offset <= $hclk_offset_target && ![llength $bare_ports]} {
    puts "eco: nothing to mend"
    write_db $build_dir/eco.odb
    exit
}

# Take the fill out and mend setup on the extracted wires, then give each end that misses the hold
# margin a delay buffer of its own in front of its pin. repair_timing -hold on extracted wires took
# some 2,500 buffers for 186 ends in a trial, since it buffers shared nets upstream.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getMaster] }
remove_fillers
global_route -start_incremental

# Buffer the bare ports at their pins
set dbu [$block getDbUnitsPerMicron]
foreach bterm $bare_ports {
    set name [$bterm getName]
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set buffer [insert_buffer -buffer_cell $eco_hold_cell -net [$bterm getNet] -location $location \
        -buffer_name eco_port_[regsub -all {\W} $name _] -net_name eco_port_[regsub -all {\W} $name _]_net]
    puts "eco: $name buffered by [$buffer getName]"
}

# Speed up the leaves whose last register is late by one size of the tree's buffers, or of the kit's clock
# gates, and time them again on the extracted wires, for up to four rounds. Where a late leaf's own cell is
# at its largest size, the buffer that drives it takes the next size instead. Smaller buffers on the early
# leaves were tried, and they took load off the nets above, so that their neighbours came earlier still.
proc next_size {inst sizes step} {
    set index [lsearch -exact $sizes [[$inst getMaster] getName]]
    set next [expr {$index + $step}]
    if {$index < 0 || $next < 0 || $next >= [llength $sizes]} { return "" }
    return [lindex $sizes $next]
}
if {$skew > $clock_skew_target} {
    set late_limit [expr {$earliest + $clock_skew_target - $clock_skew_guard}]
    for {set round 1} {$round <= 4} {incr round} {
        set upsized 0
        set gates 0
        set parents {}
        dict for {leaf values} $leaves {
            if {[tcl::mathfunc::max {*}$values] <= $late_limit} continue
            set inst [$block findInst $leaf]
            if {[set master [next_size $inst $cts_buffers -1]] ne ""} {
                replace_cell $leaf $master
                incr upsized
            } elseif {[set master [next_size $inst $clock_gate_sizes 1]] ne ""} {
                replace_cell $leaf $master
                incr upsized
                incr gates
            } else {
                # Climb the tree to the nearest buffer or gate that has a larger size
                for {set depth 0} {$depth < 4} {incr depth} {
                    set input [$inst findITerm [expr {[$inst findITerm A] ne "NULL" ? "A" : "CLK"}]]
                    if {$input eq "NULL"} break
                    set driver ""
                    foreach term [[$input getNet] getITerms] {
                        if {[$term isOutputSignal]} { set driver [$term getInst] }
                    }
                    if {$driver eq ""} break
                    if {[next_size $driver $cts_buffers -1] ne "" || [next_size $driver $clock_gate_sizes 1] ne ""} {
                        dict set parents [$driver getName] 1
                        break
                    }
                    set inst $driver
                }
            }
        }
        foreach parent [dict keys $parents] {
            set inst [$block findInst $parent]
            if {[set master [next_size $inst $cts_buffers -1]] ne ""} {
                replace_cell $parent $master
                incr upsized
            } elseif {[set master [next_size $inst $clock_gate_sizes 1]] ne ""} {
                replace_cell $parent $master
                incr upsized
                incr gates
            }
        }
        set leaves [leaf_arrivals clk]
        set arrivals [concat {*}[dict values $leaves]]
        set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        puts [format "eco: round %d, %d leaf drivers with a register later than %.1f ps upsized, %d of them clock gates, skew now %.1f ps" \
            $round $upsized $late_limit $gates $skew]
        if {!$upsized || $skew <= $clock_skew_target - $clock_skew_guard} break
    }

    # Faster clk leaves move the clk mean, against which the hclk registers are held
    set hclk_offset [expr {[mean [concat {*}[dict values [leaf_arrivals hclk]]]] - [mean $arrivals]}]
    puts [format "eco: hclk registers now %+.1f ps against the clk registers at SS" $hclk_offset]
}

# Take delay buffers off the port end of the hclk chain while its registers are late beyond the target.
# The chain's last buffer drives the one before it, and that one goes back onto the port's net.
set hclk_late [expr {$hclk_offset > $hclk_offset_target}]
set port_net [[$block findBTerm hclk] getNet]
set chain [lsort -integer [lmap inst [$block getInsts] {
    if {![regexp {^hclk_delay_([0-9]+)$} [$inst getName] -> index]} continue
    set index
}]]
while {$hclk_offset > $hclk_offset_target - $clock_skew_guard && [llength $chain] > 1 && $hclk_late} {
    set last [$block findInst hclk_delay_[lindex $chain end]]
    set next [$block findInst hclk_delay_[lindex $chain end-1]]
    set step [expr {[clock_arrival hclk [get_pins [$next getName]/A]] - [clock_arrival hclk [get_pins [$last getName]/A]]}]
    if {$step <= 0} { error "eco: hclk_delay_[lindex $chain end] does not delay hclk" }
    set inner [[$last findITerm Y] getNet]
    [$next findITerm A] disconnect
    [$next findITerm A] connect $port_net
    odb::dbInst_destroy $last
    odb::dbNet_destroy $inner
    set hclk_offset [expr {$hclk_offset - $step}]
    puts [format "eco: hclk_delay_%d taken off the chain, hclk registers now about %+.1f ps" [lindex $chain end] $hclk_offset]
    set chain [lrange $chain 0 end-1]
    set wire [$port_net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
if {$setup < 0} { repair_timing -setup -setup_margin 0 }

set hold_cell [get_lib_cells */$eco_hold_cell]
set mended 0
set ports 0
foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 5000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
        incr ports
        continue
    }
    insert_buffer -buffer_cell $eco_hold_cell -load_pins [list $pin] -buffer_name eco_hold_$mended -net_name eco_hold_${mended}_net
    dict unset port_ends [get_full_name $pin]
    incr mended
}
foreach name [dict keys $port_ends] {
    insert_buffer -buffer_cell $eco_hold_cell -load_pins [get_pins $name] -buffer_name eco_hold_$mended -net_name eco_hold_${mended}_net
    incr mended
}
puts "eco: $mended ends given a delay buffer for hold, $ports output ports left as they are"
detailed_placement
global_route -end_incremental

# Route again every net with a new, resized or moved cell on it
set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getMaster]} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr touched
    }
}
puts "eco: $touched pins on new or changed cells"

set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $build_dir/eco_drc.rpt -verbose 1

# Fill again and time the mended layout
filler_placement $fill_cells
global_connect
check_placement
extract_and_report "after the ECO"
report_checks -path_delay max -group_path_count 10 -digits 1 > $build_dir/eco_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build_dir/eco_hold.txt

write_db $build_dir/eco.odb
