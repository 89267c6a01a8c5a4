# Port timing of the block from its own netlist

source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set view_dir $::env(VIEW_DIR)
set out_dir $::env(CHECK_DIR)
set tag ${mode}_$corner

# Read the corner's cells, the routed netlist and its parasitics
set libs [dict get [dict create ss $slow_libs ff $fast_libs] $corner]
foreach lib [concat $libs [list $sram_lib]] { read_liberty $lib }
read_verilog $view_dir/ccalf.v
link_design ccalf
read_spef $view_dir/ccalf.spef

# Take the port drivers from the block's own constraints of the mode
set drivers 0
set own [open $view_dir/$::env(BLOCK_SDC)]
foreach line [split [read $own] \n] {
    if {[string match set_driving_cell* $line]} {
        eval $line
        incr drivers
    }
}
close $own
if {!$drivers} { error "time_block: $::env(BLOCK_SDC) sets no port driver" }

# Time from the views' copy of the mode's constraints, with the clock tree in place. The block's own
# constraints count every scan input from clk, while the views' copy counts the inputs of the chains that
# start on hclk registers from hclk. The pair counts them as the views' copy does, so the block side reads
# that copy too, and both sides share each port's reference.
set ::clock_tree_built 1
read_sdc $view_dir/$::env(VIEWS_SDC)
report_checks -path_delay max -digits 2
report_checks -path_delay min -digits 2

# Note the register each budget counts from, and its early and late clock arrival
set reference [open $out_dir/reference_$tag.tcl w]
foreach clock {clk hclk} {
    set words [at_mean_arrival $clock]
    if {[lsearch $words -reference_pin] < 0} { error "time_block: $clock has no reference register" }
    set pin [lindex $words end]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set mean [mean_clock_arrival $clock]
    puts [format "time_block: %s counts from %s, early %.2f, late %.2f, mean of the registers %.2f ps" \
        $clock [get_full_name $pin] $early $late $mean]
    puts $reference [list dict set block_arrival $clock [dict create early $early late $late mean $mean pin [get_full_name $pin]]]
}

# Note the clocks of the registers at the far end of each scan port, and the clock of each chain's start
set table [open $out_dir/scan_clocks_$tag.tsv w]
puts $table "port\tclocks"
set on_hclk {}
foreach port [get_ports {scan_en scan_in[*] scan_out[*]}] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -path_delay min_max -group_path_count 1]
        set side endpoint_clock
    } else {
        set paths [find_timing_paths -to $port -path_delay min_max -group_path_count 1]
        set side startpoint_clock
    }
    set clocks [lsort -unique [lmap path $paths { get_name [get_property $path $side] }]]
    puts $table "$name\t[join $clocks ,]"
    if {[string match scan_in* $name]} {
        puts $reference [list dict set scan_in_clock $name [join $clocks ,]]
        if {$clocks eq "hclk"} { lappend on_hclk $name }
    }
}
close $table
close $reference
puts "time_block: scan inputs whose chain starts on hclk: [join [lsort -dictionary $on_hclk] {, }]"

# Worst setup and hold slack through each port
set table [open $out_dir/block_$tag.tsv w]
puts $table "port\tdirection\tsetup\thold"
foreach port [get_ports *] {
    puts $table [join [list [get_full_name $port] [get_property $port direction] \
        [get_property $port slack_max] [get_property $port slack_min]] \t]
}
close $table
puts "time_block: wrote $out_dir/block_$tag.tsv with [llength [get_ports *]] ports"
