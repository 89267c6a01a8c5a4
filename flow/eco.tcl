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

# Arrival of clk at each register, midway between early and late at SS, grouped by the cell that
# drives its clock pin
proc leaf_arrivals {} {
    set leaves [dict create]
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set cell [get_property [get_property $pin instance] liberty_cell]
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
        with_output_to_variable text { report_arrival -scene ss_func -digits 3 $pin }
        set head "(clk ^) r "
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            error "eco: no arrival of clk at [get_full_name $pin]"
        }
        set driver [get_full_name [get_property [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0] instance]]
        dict lappend leaves $driver [expr {($early + $late) / 2}]
    }
    return $leaves
}
set leaves [leaf_arrivals]
set arrivals [concat {*}[dict values $leaves]]
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
set skew [expr {$latest - $earliest}]
puts [format "eco: clk registers from %.1f to %.1f ps at SS, skew %.1f ps against %d ps" $earliest $latest $skew $clock_skew_target]

# Edit only where the extracted layout misses setup, the hold margin of the ECO or the skew target
if {$setup >= 0 && $hold >= $eco_hold_margin && $skew <= $clock_skew_target} {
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

# Speed up the leaves whose last register is late by one size of the tree's buffers. Smaller buffers on
# the early leaves were tried, and they took load off the nets above, so that their neighbours came
# earlier still.
if {$skew > $clock_skew_target} {
    set late_limit [expr {$earliest + $clock_skew_target - $clock_skew_guard}]
    set upsized 0
    dict for {leaf values} $leaves {
        set size [lsearch -exact $cts_buffers [[[$block findInst $leaf] getMaster] getName]]
        if {$size > 0 && [tcl::mathfunc::max {*}$values] > $late_limit} {
            replace_cell $leaf [lindex $cts_buffers [expr {$size - 1}]]
            incr upsized
        }
    }
    puts "eco: $upsized leaf buffers with a register later than [format %.1f $late_limit] ps upsized"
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
