# ccalf hand-off views

source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set out_dir $build_dir/handoff

# Load one corner only, since a second one would lend its clock-to-output to the first
set libs [dict get [dict create ss $slow_libs ff $fast_libs] $corner]
foreach lib [concat $libs [list $sram_lib]] { read_liberty $lib }
read_db $build_dir/final.odb

# Time from the copy of the constraints without set_driving_cell, which would add the port driver to every arc
set ::clock_tree_built 1
read_sdc $out_dir/ccalf_views.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef
report_wns
report_worst_slack -min

write_timing_model -library_name ccalf_$corner $out_dir/ccalf_$corner.lib
puts "handoff: wrote $out_dir/ccalf_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/ccalf.lef
    puts "handoff: wrote $out_dir/ccalf.lef"
}
