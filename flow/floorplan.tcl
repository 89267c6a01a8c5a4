# ccalf floorplan

source flow/settings.tcl
set_thread_count $threads

# Read the kit and the netlist
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
foreach lib $slow_libs { read_liberty $lib }
read_liberty $sram_lib
read_verilog $build_dir/ccalf.v
link_design ccalf
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell and macro areas
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq $sram_master} { lappend srams $inst }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $srams] != 6} {
    error "expected six $sram_master instances, found [llength $srams]"
}

# Take the outline frozen at the RTL freeze, so that a resynthesis or an ECO cannot move it. The SRAM row
# still sets the least width.
set row_width [expr {6 * $sram_width + 2 * $sram_channel + $sram_gap_min + 2 * $sram_halo}]
if {$core_width < $row_width} {
    error [format "floorplan: core width %.3f um is below the SRAM row of %.3f um" $core_width $row_width]
}
set core_height_rows [expr {$core_height / $height_step}]
if {abs($core_height_rows - round($core_height_rows)) > 1e-6} {
    error [format "floorplan: core height %.3f um is not a whole number of %.2f um steps" $core_height $height_step]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, utilization %.1f%% of the frozen core" \
    $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "floorplan: SRAM row %.2f um = 6 x %.2f + 2 x %.1f channels + %.1f gap + 2 x %.1f halos" \
    $row_width $sram_width $sram_channel $sram_gap_min $sram_halo]
puts [format "floorplan: core %.3f x %.3f um (aspect %.2f), die %.3f x %.3f um" \
    $core_width $core_height [expr {$core_width / $core_height}] $die_width $die_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place the SRAMs against the north edge, pin edges facing the shared channels and the central gap
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set sram_y [expr {$core_margin + $core_height - $sram_height}]
set west_edge [expr {$core_left + $sram_halo}]
set east_edge [expr {$core_right - $sram_halo - 3 * $sram_width - $sram_channel}]
set slots [dict create \
    lb0 [list $west_edge MY] \
    lb1 [list [expr {$west_edge + $sram_width + $sram_channel}] R0] \
    lb2 [list [expr {$west_edge + 2 * $sram_width + $sram_channel}] MY] \
    st0 [list $east_edge R0] \
    st1 [list [expr {$east_edge + $sram_width}] MY] \
    st2 [list [expr {$east_edge + 2 * $sram_width + $sram_channel}] R0]]
set gap_left [expr {$west_edge + 3 * $sram_width + $sram_channel}]
set gap_right $east_edge
puts [format "floorplan: central gap %.3f um, from x %.3f to %.3f" [expr {$gap_right - $gap_left}] $gap_left $gap_right]

foreach inst $srams {
    set name [$inst getName]
    if {![regexp {(?:u_linebuf\.u_(lb)|u_statbuf\.u_(st))([0-2])\.u_ram$} $name -> lb st index]} {
        error "SRAM $name is neither a line buffer nor a statistics bank"
    }
    lassign [dict get $slots "$lb$st$index"] x orient
    place_macro -macro_name $name -location [list $x $sram_y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set halo [expr {round($sram_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
    puts [format "floorplan: %-28s %s at (%.3f, %.3f)" $name $orient $x $sram_y]
}

# Cut rows around the SRAMs and place taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

# Place pins by edge
set die_top [format %.3f $die_height]
set band_top [format %.3f [expr {$sram_y - $sram_halo}]]
set_io_pin_constraint -region top:[format %.3f $gap_left]-[format %.3f $gap_right] \
    -pin_names [get_ports {smp_valid smp_sof smp_data[*] smp_ready}]

# Lay the crossing bus straight across the logic band: bit k enters and leaves at the same height, in
# bit order, every bus_pin_tracks M4 tracks, centred on the band
set bus_bits {}
for {set bit 0} {$bit < 256} {incr bit} { lappend bus_bits "data\[$bit\]" }
for {set bit 0} {$bit < 8} {incr bit} { lappend bus_bits "tag\[$bit\]" }
lappend bus_bits valid
set bus_pitch [expr {$bus_pin_tracks * 0.048}]
set bus_bottom [expr {($core_margin + $band_top) / 2 - [llength $bus_bits] * $bus_pitch / 2}]
set index 0
foreach bit $bus_bits {
    set y [expr {$bus_bottom + $index * $bus_pitch}]
    place_pin -pin_name ref_in_$bit -layer $pin_layers_h -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name ref_out_$bit -layer $pin_layers_h -location [list $die_width $y] -force_to_die_boundary
    incr index
}
puts [format "floorplan: crossing bus pins from y %.3f to %.3f um, %.3f um apart" \
    $bus_bottom [expr {$bus_bottom + ($index - 1) * $bus_pitch}] $bus_pitch]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {clk hclk rst_n hresetn res_* ahb_* scan_*}]
place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v

# Move every signal pin to its rectangle in release 1.0's abstract, for a grade that replaces it
if {$pins_from ne ""} {
    set file [open $pins_from]
    set pin ""
    set moved 0
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin [expr {[$block findBTerm $name] ne "NULL" && $name ni {VDD VSS} ? $name : ""}]
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        } elseif {$pin ne ""} {
            regexp {^\s*LAYER\s+(\S+)} $line -> layer
            if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} continue
            place_pin -pin_name $pin -layer $layer -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
                -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
            incr moved
            set pin ""
        }
    }
    close $file
    set ports [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] { $bterm getName }] {^(VDD|VSS)$}]]
    if {$moved != $ports} { error "floorplan: $moved pins found in $pins_from for $ports signal ports" }
    puts "floorplan: $moved pins placed as in $pins_from"
}

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
