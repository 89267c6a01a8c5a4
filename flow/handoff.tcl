# ccalf hand-off views

source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set mode func
if {[info exists ::env(VIEW_MODE)]} { set mode $::env(VIEW_MODE) }
set out_dir $build_dir/handoff

# Load one corner only, since a second one would lend its clock-to-output to the first
set libs [dict get [dict create ss $slow_libs ff $fast_libs] $corner]
foreach lib [concat $libs [list $sram_lib]] { read_liberty $lib }
read_db $build_dir/final.odb

# Time from the copy of the constraints without set_driving_cell, which would add the port driver to every arc
set ::clock_tree_built 1
read_sdc $out_dir/[dict get {func ccalf_views.sdc shift ccalf_views_shift.sdc} $mode]
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

# Name another mode's views by mode and corner (ccalf_shift_ss.lib), and write the abstract in the
# functional run only
if {$mode ne "func"} { set corner ${mode}_$corner }

report_wns
report_worst_slack -min

write_timing_model -library_name ccalf_$corner $out_dir/ccalf_$corner.lib
puts "handoff: wrote $out_dir/ccalf_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/ccalf.lef
    puts "handoff: wrote $out_dir/ccalf.lef"
}
