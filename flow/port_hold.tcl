# ccalf hold at the inputs, fast corner alone

# Port budgets count from the register nearest the mean clock arrival. With both corners loaded the flow
# takes the register nearest the mean at both, while sign-off times each corner in a session of its own
# and takes the one nearest that corner's mean. At FF the two registers can lie several ps apart, and
# every input path moves by the difference. This step times the routed layout at FF alone, mode by mode,
# and lists the input ends under the ECO's hold margin, so that the ECO stage mends them too.
source flow/settings.tcl
set_thread_count $threads
set mode $::env(MODE)
set sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]

# The routed database, or with PORT_HOLD_STAGE=eco the ECO's, once its clock edits have moved the mean
set stage [expr {[info exists ::env(PORT_HOLD_STAGE)] ? $::env(PORT_HOLD_STAGE) : "route"}]
foreach lib [concat $fast_libs [list $sram_lib]] { read_liberty $lib }
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# Input ends under the margin, with their slack
set ends {}
foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 100000 -endpoint_path_count 1] {
    if {![get_property [get_property $path startpoint] is_port]} continue
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    lappend ends [format "%s\t%.2f" [get_full_name $pin] [get_property $path slack]]
}
set path $build_dir/port_hold_[expr {$stage eq "route" ? "" : "${stage}_"}]$mode.txt
set file [open $path w]
puts $file [join $ends \n]
close $file
puts [format "port_hold: %s at FF alone on %s.odb, worst hold %.1f ps, %d input ends under %s ps, written to %s" \
    $mode $stage [sta::worst_slack -min] [llength $ends] $eco_hold_margin $path]
