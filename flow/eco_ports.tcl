# ccalf input ends at FF alone after the timing ECO

# The ECO's clock edits move the mean arrival that the port budgets count from, so an input end that met
# the margin on the routed layout can miss it on the ECO's. Each such end gets a delay buffer of its own,
# as in the ECO, and the database is written again only when there is one.
source flow/settings.tcl
set_thread_count $threads

# Input ends that miss the margin at FF alone on the ECO's database, from flow/port_hold.tcl
set ends {}
foreach mode {func shift} {
    set file [open $build_dir/port_hold_eco_$mode.txt]
    foreach line [split [string trim [read $file]] \n] {
        if {$line ne ""} { dict set ends [lindex [split $line \t] 0] 1 }
    }
    close $file
}
puts "eco: [dict size $ends] input ends under the hold margin at FF alone after the ECO"
if {![dict size $ends]} {
    puts "eco: eco.odb stays as written"
    exit
}

# Load both corners and both modes, as the ECO does
foreach lib [concat $slow_libs $fast_libs [list $sram_lib]] { read_liberty $lib }
read_db $build_dir/eco.odb
set ::clock_tree_built 1
source flow/scenes.tcl
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer each end in front of its pin
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getMaster] }
remove_fillers
global_route -start_incremental
set mended 0
foreach name [dict keys $ends] {
    insert_buffer -buffer_cell $eco_hold_cell -load_pins [get_pins $name] -buffer_name eco_port_hold_$mended \
        -net_name eco_port_hold_${mended}_net
    incr mended
}
puts "eco: $mended input ends given a delay buffer for hold after the ECO"
detailed_placement
global_route -end_incremental

# Route again every net with a new or moved cell on it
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
puts "eco: $touched pins on new cells"
set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $build_dir/eco_ports_drc.rpt -verbose 1

# Fill again and time the result
filler_placement $fill_cells
global_connect
check_placement
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
puts [format "eco: after the input ends, worst setup %.1f ps, worst hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 10 -digits 1 > $build_dir/eco_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build_dir/eco_hold.txt

write_db $build_dir/eco.odb
