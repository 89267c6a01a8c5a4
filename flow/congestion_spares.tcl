# ccalf congestion of a clock-tree stage database with and without its spares

# Routes the tree stage's database globally as flow/route.tcl does, in one of three forms (SPARES):
#   with     the database as the tree stage wrote it
#   untied   the spare cells kept, their tie cells and tie nets removed
#   without  every spare cell, tie cell and tie net removed
# The database is only read: nothing is written back. The route stage's first global route is the first
# count of edges over the adjusted capacity that the router prints.
source flow/settings.tcl
set_thread_count $threads
set variant $::env(SPARES)
if {$variant ni {with untied without}} { error "congestion: SPARES is with, untied or without, not $variant" }
set database [expr {[info exists ::env(CONGESTION_DB)] ? $::env(CONGESTION_DB) : "$build_dir/cts.odb"}]
set out_dir $build_dir/congestion
file mkdir $out_dir

foreach lib [concat $slow_libs $fast_libs [list $sram_lib]] { read_liberty $lib }
read_db $database
set ::clock_tree_built 1
source flow/scenes.tcl
source $platform_dir/setRC.tcl
set_dont_use $layout_dont_use
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustment {
    set_global_routing_layer_adjustment $layer $share
}

# Remove what the form leaves out, lifting the dont_touch marks first
foreach net [$block getNets] {
    if {[string match spare_*_net [$net getName]]} { $net setDoNotTouch 0 }
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 0 }
}
set removed_cells 0
set removed_nets 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_c[0-9]+_([a-z]+)[0-9]+$} $name -> kind]} continue
    if {$variant eq "with" || ($variant eq "untied" && $kind ne "tie")} continue
    odb::dbInst_destroy $inst
    incr removed_cells
}
if {$variant ne "with"} {
    foreach net [$block getNets] {
        if {![string match spare_*_net [$net getName]]} continue
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
        incr removed_nets
    }
}
puts "congestion: $database, form '$variant', $removed_cells spare and tie cells and $removed_nets tie nets removed"

global_route -congestion_report_file $out_dir/$variant.rpt -verbose -allow_congestion
puts "congestion: wrote $out_dir/$variant.rpt"
