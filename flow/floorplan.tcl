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

# Size the core: the SRAM row sets the least width, utilization and aspect set the rest
set row_width [expr {6 * $sram_width + 2 * $sram_channel + $sram_gap_min + 2 * $sram_halo}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {max($row_width, sqrt($core_area * $aspect))}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

# Keep the core height on 2.16 um, a whole number of rows and of M4 tracks, so that SRAM pins land on tracks
set height_step 2.16
set core_height [expr {ceil($core_area / $core_width / $height_step) * $height_step}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, utilization %.0f%%" $cell_area $macro_area [expr {100 * $utilization}]]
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
set_io_pin_constraint -region left:0-$band_top \
    -pin_names [get_ports {ref_in_valid ref_in_tag[*] ref_in_data[*]}]
set_io_pin_constraint -region right:0-$band_top \
    -pin_names [get_ports {ref_out_valid ref_out_tag[*] ref_out_data[*]}]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {clk hclk rst_n hresetn res_* ahb_* scan_*}]
place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
