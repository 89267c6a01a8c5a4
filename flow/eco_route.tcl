# ccalf metal-only ECO route

source flow/settings.tcl
set eco_dir $::env(ECO_DIR)

# Start from the patched DEF in a session of its own, because the wires of every other net are
# rewritten below and must never reach a database that is kept
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
read_def $eco_dir/patched.def
set block [ord::get_db_block]

# Read the changed nets
set changed {}
set file [open $eco_dir/changed_nets.txt]
foreach name [split [string trim [read $file]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco-route: changed net $name is not in the patched design" }
    if {[$net getWire] ne "NULL"} { error "eco-route: changed net $name still has wires" }
    dict set changed $name $net
}
close $file
puts "eco-route: [dict size $changed] changed nets"

# Turn every other net, clocks included, into special wiring, so that the router keeps it as it is
# and routes the changed nets around it
set start [clock seconds]
set nets 0
set boxes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    $net setSpecial
    set wire [$net getWire]
    incr nets
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
    }
    odb::dbWire_destroy $wire
}
puts "eco-route: $nets nets made special with $boxes shapes in [expr {[clock seconds] - $start}] s"

# Route the changed nets on M2 to M5, which keeps the layers above exactly as they were
set_routing_layers -signal M2-M5 -clock M2-M5
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $eco_dir/eco_route_drc.rpt -verbose 1

# Count the violations left by the router
if {![file exists $eco_dir/eco_route_drc.rpt]} { error "eco-route: the router wrote no violation report" }
set file [open $eco_dir/eco_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "eco-route: $violations routing violations"

# Check each changed net against the antenna rules. ASAP7's LEF gives none, so the count stays 0 until
# the kit adds them.
set antennas 0
dict for {name net} $changed {
    if {[$net getWire] eq "NULL"} { error "eco-route: changed net $name was not routed" }
    incr antennas [check_antennas -net $name]
}
puts "eco-route: $antennas antenna violations on the changed nets"

write_def $eco_dir/routed.def
if {$violations || $antennas} { error "eco-route: the route of the changed nets is not clean" }
