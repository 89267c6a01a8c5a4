# ccalf metal-only ECO database, netlist and timing

source flow/settings.tcl
set eco_dir $::env(ECO_DIR)

# Load both corners and both modes on the spliced DEF
foreach lib [concat $slow_libs $fast_libs [list $sram_lib]] { read_liberty $lib }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
read_def $eco_dir/eco.def
set block [ord::get_db_block]

# Restore the dont_touch marks, which DEF does not carry
set file [open $eco_dir/dont_touch.txt]
set marks 0
foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} continue
    set kind [lindex [split $line " "] 0]
    set name [string range $line [expr {[string length $kind] + 1}] end]
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} { error "eco-load: $kind $name of the release is not in eco.def" }
    $object setDoNotTouch 1
    incr marks
}
close $file
puts "eco-load: $marks dont_touch marks restored"

# Write the database and the netlist
write_db $eco_dir/eco.odb
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $eco_dir/eco.v

# Check the whole spliced layout against the routing rules, since the route saw every other net only as
# special wiring
set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
file delete $eco_dir/eco_drc.rpt
detailed_route -check_only -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $eco_dir/eco_drc.rpt -verbose 1
if {![file exists $eco_dir/eco_drc.rpt]} { error "eco-load: the rule check wrote no report" }
set file [open $eco_dir/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "eco-load: $violations routing violations in eco.def"
if {$violations} { error "eco-load: eco.def breaks the routing rules, see $eco_dir/eco_drc.rpt" }

# Time the extracted wires at both corners, as the final stage does
set ::clock_tree_built 1
source flow/scenes.tcl
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_tns -min
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco-load: worst setup %.1f ps, worst hold %.1f ps over both corners and modes%s" $setup $hold \
    [expr {$setup < 0 || $hold < 0 ? ", which the change must mend before sign-off" : ""}]]
foreach scene {ss_func ff_func ss_shift ff_shift} {
    puts "eco-load: worst paths of $scene"
    report_checks -scenes $scene -path_delay min_max -format end -group_path_count 1
}

# Time the paths through the changed nets
set file [open $eco_dir/changed_nets.txt]
set changed {}
foreach name [split [string trim [read $file]] \n] {
    set net [get_nets -quiet $name]
    if {![llength $net]} { error "eco-load: changed net $name is not in the timing graph" }
    lappend changed $net
}
close $file
report_checks -through $changed -path_delay max -digits 1 > $eco_dir/eco_paths.txt
report_checks -through $changed -path_delay min -digits 1 > $eco_dir/eco_hold.txt
