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

# The view writer does not follow the kit full adder's arc from CON to SN, so an input whose worst path
# takes that arc gets too small a setup margin. Measure every input's margins with the path search, under
# the writer's conditions (no port delays, no uncertainty, no bound on the reset wire, each clock alone),
# for a script to compare.
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk hclk}} { lappend data_inputs $port }
}
set_clock_uncertainty 0 [all_clocks]
unset_path_exceptions -from [get_ports rst_n]
set margins [open $build_dir/view_margins_$corner.tsv w]
puts $margins "port\tclock\tsetup_rise\tsetup_fall\thold_rise\thold_fall"
foreach clock {clk hclk} other {hclk clk} {

    # Launch every input from this clock's edge with no delay, and leave out the other clock's registers
    foreach any {clk hclk} { unset_input_delay -clock $any $data_inputs }
    set_input_delay 0 -clock $clock $data_inputs
    set_false_path -from [get_clocks $clock] -to [get_clocks $other]
    set period [get_property [get_clocks $clock] period]

    # Turn each port's worst slacks into the margins of a setup and a hold check at its pin
    foreach port $data_inputs {
        set row [list [get_full_name $port] $clock]
        foreach property {slack_max_rise slack_max_fall} {
            set slack [get_property $port $property]
            lappend row [expr {[string is double -strict $slack] && abs($slack) < 1e20 ? $period - $slack : "none"}]
        }
        foreach property {slack_min_rise slack_min_fall} {
            set slack [get_property $port $property]
            lappend row [expr {[string is double -strict $slack] && abs($slack) < 1e20 ? -$slack : "none"}]
        }
        puts $margins [join $row \t]
    }
    unset_path_exceptions -from [get_clocks $clock] -to [get_clocks $other]
}
close $margins
puts "handoff: wrote $build_dir/view_margins_$corner.tsv"
