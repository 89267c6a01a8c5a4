# ccalf pair from the views

source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set view_dir $::env(VIEW_DIR)
set out_dir $::env(CHECK_DIR)
set tag ${mode}_$corner
set failures 0

proc verdict {ok text} {
    puts "check_pair: [expr {$ok ? {pass} : {FAIL}}]  $text"
    if {!$ok} { incr ::failures }
}

# Read the kit, the abstract and the timing view of the mode and corner
read_lef $tech_lef
read_lef [lindex $cell_lefs 0]
read_lef $view_dir/ccalf.lef
set libs [dict get [dict create ss $slow_libs ff $fast_libs] $corner]
read_liberty [lsearch -inline $libs *INVBUF_LVT*]
read_liberty $view_dir/$::env(VIEW_LIB)
read_verilog top/ccalf_pair.v
link_design ccalf_pair

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [$db findMaster ccalf]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
puts [format "check_pair: ccalf is %.3f x %.3f um" $width $height]

# Set the two blocks side by side on the M4 and M5 track pitch, west to east, with room around them
set pitch 0.048
set margin 9.984
set gap 20.016
set second_x [expr {$pitch * ceil(($margin + $width + $gap) / $pitch)}]
set die_width [expr {$second_x + $width + $margin}]
set die_height [expr {2 * $margin + $height}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
place_macro -macro_name u_alf0 -location [list $margin $margin] -orientation R0 -exact
place_macro -macro_name u_alf1 -location [list $second_x $margin] -orientation R0 -exact

# Check the outlines
set boxes {}
foreach name {u_alf0 u_alf1} {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    lappend boxes $box
    set inside [expr {[$box xMin] >= 0 && [$box yMin] >= 0 && [$box xMax] <= [[$block getDieArea] xMax] \
        && [$box yMax] <= [[$block getDieArea] yMax]}]
    verdict $inside [format "%s placed at (%.3f, %.3f), inside the die" $name \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
lassign $boxes west east
verdict [expr {[$west xMax] <= [$east xMin]}] "the two outlines do not overlap"

# Check that every signal pin of both blocks lies on a routing track of the top
set grids {}
foreach layer {M4 M5} {
    set grid [$block findTrackGrid [[$db getTech] findLayer $layer]]
    set direction [[$grid getTechLayer] getDirection]
    set centers [expr {$direction eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    dict set grids $layer [dict create direction $direction tracks [lsort -integer -unique $centers]]
}
set checked 0
set off_track {}
foreach name {u_alf0 u_alf1} {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
        set label "$name/[[$iterm getMTerm] getName]"
        set layers {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] { lappend layers [[$shape getTechLayer] getName] }
        }
        set layers [lsort -unique $layers]
        set layer [lindex $layers 0]
        if {[llength $layers] != 1 || ![dict exists $grids $layer]} {
            lappend off_track "$label on $layers"
            continue
        }
        set box [$iterm getBBox]
        if {[dict get $grids $layer direction] eq "HORIZONTAL"} {
            set center [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
            set center [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        if {[lsearch -sorted -integer [dict get $grids $layer tracks] $center] < 0} {
            lappend off_track "$label on $layer at [expr {double($center) / $dbu}]"
        }
        incr checked
    }
}
verdict [expr {$checked > 0 && ![llength $off_track]}] \
    "$checked signal pins of both blocks on M4 and M5 tracks, [llength $off_track] off: [lrange $off_track 0 4]"
write_def $out_dir/ccalf_pair_$tag.def

# Time the ports of both blocks against the budgets
source $out_dir/reference_$tag.tcl
read_sdc $::env(PAIR_SDC)
report_checks -path_delay max -digits 2
report_checks -path_delay min -digits 2
set setup [worst_slack -max]
set hold [worst_slack -min]
verdict [expr {$setup >= 0}] [format "worst setup slack in %s at %s %.2f ps" $mode $corner $setup]
verdict [expr {$hold >= 0}] [format "worst hold slack in %s at %s %.2f ps" $mode $corner $hold]

# Worst setup and hold slack through each port
set table [open $out_dir/top_$tag.tsv w]
puts $table "port\tdirection\tsetup\thold"
foreach port [get_ports *] {
    puts $table [join [list [get_full_name $port] [get_property $port direction] \
        [get_property $port slack_max] [get_property $port slack_min]] \t]
}
close $table
puts "check_pair: wrote $out_dir/top_$tag.tsv with [llength [get_ports *]] ports"
puts "check_pair: $failures failed"
exit [expr {$failures ? 1 : 0}]
