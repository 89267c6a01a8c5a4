# ccalf hold parts at the fast corner

source flow/load_stage.tcl
set ::hold_report_procs_only 1
source flow/report_hold.tcl
namespace eval hold_report {
    variable start_kinds {}
    variable end_kinds {}
    variable clocks_of {}
}
hold_report::learn_registers

set lines {}
proc say {text} {
    global lines
    puts $text
    lappend lines $text
}

set classes {"scan shift" "hclk/clk crossing" "from inputs" "register to register" "SRAM pins"}
set rows_per_class 5
set tolerance 0.2

# Find the hold buffers and the endpoints they reach
set buffers {}
foreach cell [get_cells {hold* eco_hold_* eco_port_hold_*}] {
    if {[regexp {^(eco_)?hold_?[0-9]+$} [get_full_name $cell]]} { lappend buffers $cell }
}
if {![llength $buffers]} { error "report_hold_parts: no instance named hold<N> in $build_dir/$stage.odb" }
set buffer_outputs [get_pins -of_objects $buffers -filter "direction == output"]
set reached {}
foreach pin [get_fanout -from $buffer_outputs -endpoints_only] {
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} continue
    lappend reached $pin
}
puts "report_hold_parts: [llength $buffers] hold buffers reach [llength $reached] endpoints"

# Sum the delay of the hold buffer cells on a path and of the nets they drive
proc buffer_delay {points} {
    set total 0.0
    set count [llength $points]
    for {set i 1} {$i < $count} {incr i} {
        set name [get_full_name [get_property [lindex $points $i] pin]]
        if {![regexp {^(eco_)?hold_?[0-9]+/Y$} $name]} continue
        set input [lindex $points [expr {$i - 1}]]
        if {[get_full_name [get_property $input pin]] ne "[file dirname $name]/A"} {
            error "report_hold_parts: $name follows [get_full_name [get_property $input pin]] on a path"
        }
        set arrival [get_property [lindex $points $i] arrival]
        set total [expr {$total + $arrival - [get_property $input arrival]}]
        if {$i + 1 < $count} {
            set total [expr {$total + [get_property [lindex $points [expr {$i + 1}]] arrival] - $arrival}]
        }
    }
    return $total
}

# Read a full_clock_expanded hold report into its data and clock lines
proc parse_report {text} {
    set section launch
    set result [dict create launch {} capture {}]
    foreach line [split $text \n] {
        if {$section eq "launch" && [regexp {^\s+(-?[0-9.]+)\s+data arrival time} $line -> value]} {
            dict set result arrival $value
            set section capture
        } elseif {$section eq "capture" && [regexp {^\s+(-?[0-9.]+)\s+data required time} $line -> value]} {
            dict set result required $value
            set section done
        } elseif {[regexp {^\s+(-?[0-9.]+)\s+slack \(} $line -> value]} {
            dict set result slack $value
        } elseif {$section ne "done" && [regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:([v^])\s+)?(.*\S)\s*$} $line -> delay time edge text]} {
            dict lappend result $section [list $delay $time $edge $text]
        }
    }
    foreach key {arrival required slack} {
        if {![dict exists $result $key]} { error "report_hold_parts: no $key line in the report:\n$text" }
    }
    return $result
}

proc line_pin {text} {
    regexp {^(\S+)} $text -> name
    return $name
}

proc line_index {entries name} {
    set i 0
    foreach entry $entries {
        if {[line_pin [lindex $entry 3]] eq $name} { return $i }
        incr i
    }
    error "report_hold_parts: no line of $name in the report"
}

proc find_line {entries pattern what} {
    foreach entry $entries {
        if {[string match $pattern [lindex $entry 3]]} { return $entry }
    }
    error "report_hold_parts: no line '$what' in the report"
}

# Pin down one path by its pins and their edges, as the report of the path gives them
proc path_selection {end report} {
    set points [get_property $end points]
    set edges {}
    foreach entry [dict get $report launch] {
        lassign $entry delay time edge text
        if {$edge ne ""} { dict set edges [line_pin $text] $edge }
    }
    set selection {}
    set last [expr {[llength $points] - 1}]
    for {set i 0} {$i <= $last} {incr i} {
        set pin [get_property [lindex $points $i] pin]
        set name [get_full_name $pin]
        if {![dict exists $edges $name]} { error "report_hold_parts: $name is on the path but not in its report" }
        set option [expr {$i == 0 ? "from" : $i == $last ? "to" : "through"}]
        lappend selection [expr {[dict get $edges $name] eq "^" ? "-rise_$option" : "-fall_$option"}] $pin
    }
    return $selection
}

proc timed_path {scene selection} {
    set ends [find_timing_paths -path_delay min -scenes $scene {*}$selection -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] != 1} { error "report_hold_parts: [llength $ends] paths in $scene for $selection" }
    set end [lindex $ends 0]
    set report [with_output_to_variable text \
        {report_checks -path_delay min -scenes $scene {*}$selection -format full_clock_expanded \
        -fields input_pin -digits 4}]
    list $end $text
}

proc pin_names {end} {
    lmap point [get_property $end points] { get_full_name [get_property $point pin] }
}

# Derates of the SDC of a mode, as written there
proc sdc_derates {file} {
    set handle [open $file]
    set found {}
    foreach line [split [read $handle] \n] {
        if {[string match set_timing_derate* $line]} { lappend found $line }
    }
    close $handle
    if {![llength $found]} { error "report_hold_parts: no set_timing_derate in $file" }
    return $found
}

# Sort the hold buffers of the from-inputs chains by the input ports behind them
proc port_group {name} {
    switch -glob -- $name {
        smp_* { return "smp_*" }
        ref_in_* { return "ref_in_*" }
        ahb_* - hresetn { return "ahb_* and hresetn" }
        res_ready { return "res_ready" }
        scan_in* { return "scan_in*" }
        default { return "others" }
    }
}
set port_groups {"smp_*" "ref_in_*" "ahb_* and hresetn" "res_ready" "scan_in*" "others"}
lassign [hold_report::collect_chains] masters next firsts
set buffer_count [tcl::mathop::+ 0 {*}[dict values $masters]]
if {$buffer_count != [llength $buffers]} { error "report_hold_parts: $buffer_count buffers in chains of [llength $buffers]" }
set input_chains {}
foreach first $firsts {
    lassign [hold_report::chain_class $first [get_scenes]] class
    if {$class eq "from inputs"} { lappend input_chains $first }
}

# Trace the fan-in in both modes, because case analysis stops it at scan_en in func
set fed_by {}
foreach mode {shift func} {
    set_mode $mode
    foreach first $input_chains {
        foreach pin [get_fanin -to [get_pins [$first getName]/A] -startpoints_only] {
            if {[get_property $pin is_port]} { dict set fed_by [$first getName] [port_group [get_full_name $pin]] 1 }
        }
    }
}
set group_counts {}
foreach first $input_chains {
    lassign [hold_report::chain_extent $first $next $buffer_count] size length
    if {![dict exists $fed_by [$first getName]]} {
        error "report_hold_parts: no input port behind the from-inputs chain of [$first getName]"
    }
    set fed [dict get $fed_by [$first getName]]
    set share [expr {[dict size $fed] == 1 ? "sole" : "shared"}]
    foreach group [dict keys $fed] {
        dict incr group_counts "$group,$share,chains"
        dict incr group_counts "$group,$share,buffers" $size
    }
    if {$share eq "shared"} {
        dict incr group_counts "shared,chains"
        dict incr group_counts "shared,buffers" $size
    }
    dict incr group_counts "total,chains"
    dict incr group_counts "total,buffers" $size
}
if {![dict exists $group_counts total,chains]} { error "report_hold_parts: no hold buffer chain in the from-inputs class" }
puts "report_hold_parts: [dict get $group_counts total,buffers] hold buffers in [dict get $group_counts total,chains]\
    from-inputs chains"

# Select the rows of each class in the fast scenes
set scene_modes {ff_func func ff_shift shift}
set sdc_of [dict create func $func_sdc shift $shift_sdc]
set cap 1000000
set shown_path 0
set rows {}
foreach {scene mode} $scene_modes {
    set ends [find_timing_paths -path_delay min -scenes $scene -to $reached -group_path_count $cap -endpoint_path_count 1]
    if {[llength $ends] >= $cap} { error "report_hold_parts: $scene has $cap paths or more, the search may be cut short" }
    set worst_end {}
    foreach end $ends {
        set pin [get_full_name [get_property $end endpoint]]
        if {![dict exists $worst_end $pin] || [get_property $end slack] < [get_property [dict get $worst_end $pin] slack]} {
            dict set worst_end $pin $end
        }
    }
    set ranked {}
    dict for {pin end} $worst_end {
        set class [hold_report::path_class $end]
        if {$class ni $classes} continue
        set delay [buffer_delay [get_property $end points]]
        if {$delay <= 0} continue
        dict lappend ranked $class [list $delay $pin $end]
    }
    puts "report_hold_parts: $scene has [dict size $worst_end] timed endpoints behind hold buffers"

    # Fix each chosen path by its pins and edges while the derates are in place
    set chosen {}
    foreach class $classes {
        set candidates [expr {[dict exists $ranked $class] ? [dict get $ranked $class] : {}}]
        set candidates [lrange [lsort -real -decreasing -index 0 $candidates] 0 [expr {$rows_per_class - 1}]]
        puts "report_hold_parts: $scene $class: [llength $candidates] endpoints behind hold buffers chosen"
        foreach candidate $candidates {
            lassign $candidate delay pin end
            lassign [timed_path $scene [list -to [get_property $end endpoint]]] check text
            set selection [path_selection $end [parse_report $text]]
            lassign [timed_path $scene $selection] derated text
            if {[pin_names $derated] ne [pin_names $end] || abs([get_property $derated slack] - [get_property $end slack]) > 0.001} {
                error "report_hold_parts: the path to $pin in $scene is not found again by its pins and edges"
            }
            set report [parse_report $text]
            if {abs([dict get $report slack] - [get_property $derated slack]) > 0.01} {
                error "report_hold_parts: the report of the path to $pin in $scene gives slack [dict get $report slack]"
            }
            lappend chosen [list $class $pin $selection [get_property $derated slack] [pin_names $derated]]
        }
    }

    # Time the same paths with every derate of the mode at 1.0
    set before [worst_slack -min -scene $scene]
    set_mode $mode
    unset_timing_derate
    puts "report_hold_parts: derates of mode $mode set to 1.0"
    set means {}
    foreach {clock} {clk hclk} {
        dict set means $clock [mean_clock_arrival $clock $scene]
        puts "report_hold_parts: $scene mean $clock arrival [format %.3f [dict get $means $clock]] ps"
    }
    foreach row $chosen {
        lassign $row class pin selection slack names
        lassign [timed_path $scene $selection] plain text
        if {[pin_names $plain] ne $names} { error "report_hold_parts: the path to $pin takes other pins without derates" }
        set report [parse_report $text]
        set plain_slack [get_property $plain slack]
        if {abs([dict get $report slack] - $plain_slack) > 0.01} {
            error "report_hold_parts: the report of the path to $pin gives slack [dict get $report slack], not $plain_slack"
        }
        set points [get_property $plain points]
        if {abs([get_property [lindex $points end] arrival] - [dict get $report arrival]) > 0.01} {
            error "report_hold_parts: the report of the path to $pin gives another data arrival"
        }

        # Launch side
        set launch_lines [dict get $report launch]
        set launch_edge [lindex [find_line $launch_lines "clock * edge)" "launch clock edge"] 1]
        set start [get_full_name [get_property $plain startpoint]]
        set index [line_index $launch_lines $start]
        if {$index < 1} { error "report_hold_parts: no line ahead of the start $start in the report" }
        set capture_lines [dict get $report capture]
        set clock_line [find_line $capture_lines "clock * edge)" "capture clock edge"]
        set clock [lindex [lindex $clock_line 3] 1]
        set capture_edge [lindex $clock_line 1]
        if {abs($launch_edge - $capture_edge) > 0.001} { error "report_hold_parts: $pin launches and captures at other edges" }
        if {![dict exists $means $clock]} { error "report_hold_parts: no mean arrival of $clock in $scene" }
        set mean [dict get $means $clock]
        set buffer [buffer_delay $points]
        set start_line [lindex $launch_lines [expr {$index - 1}]]
        if {[get_property [get_property $plain startpoint] is_port]} {
            set external [lindex $launch_lines [expr {$index - 1}]]
            if {[lindex $external 3] ne "input external delay"} { error "report_hold_parts: no input external delay for $start" }
            set reference [expr {[lindex $external 1] - $launch_edge - $mean}]
            set driver [lindex [lindex $launch_lines $index] 0]
            set launch [expr {$reference + $driver}]
            set data [expr {[dict get $report arrival] - [lindex [lindex $launch_lines $index] 1] - $buffer}]
        } else {
            set clock_pin [lindex $launch_lines [expr {$index - 1}]]
            if {[file dirname [line_pin [lindex $clock_pin 3]]] ne [file dirname $start]} {
                error "report_hold_parts: the line before $start is [lindex $clock_pin 3], not its clock pin"
            }
            set reference ""
            set launch [expr {[lindex $clock_pin 1] - $launch_edge - $mean}]
            set data [expr {[dict get $report arrival] - [lindex $clock_pin 1] - $buffer}]
        }

        # Capture side
        set uncertainty [lindex [find_line $capture_lines "clock uncertainty" "clock uncertainty"] 0]
        set crpr [lindex [find_line $capture_lines "clock reconvergence pessimism" "clock reconvergence pessimism"] 0]
        set hold [lindex [find_line $capture_lines "library hold time" "library hold time"] 0]
        set index [lsearch -index 3 -exact $capture_lines "clock uncertainty"]
        set capture_pin [lindex $capture_lines [expr {$index - 1}]]
        if {[lindex $capture_pin 2] eq ""} { error "report_hold_parts: no clock pin ahead of the uncertainty for $pin" }
        set capture [expr {[lindex $capture_pin 1] - $capture_edge - $mean}]
        set ocv [expr {$plain_slack - $slack}]

        # Check that the parts give the slack
        set sum [expr {$launch + $data + $buffer - $capture - $ocv - $uncertainty - $crpr - $hold}]
        set gap [expr {$sum - $slack}]
        if {abs($gap) > $tolerance} {
            error "report_hold_parts: parts of the path to $pin in $scene give [format %.3f $sum], slack [format %.3f $slack]"
        }
        dict lappend rows "$scene,$class" \
            [list $pin $launch $reference $data $buffer $capture $ocv $uncertainty $crpr $hold $slack $gap]

        # Show one full path against its parts
        if {!$shown_path} {
            set shown_path 1
            puts "report_hold_parts: path to $pin in $scene without derates"
            puts $text
            puts [format "report_hold_parts: launch %.3f (from %s), mean %s %.3f, data %.3f, buffers %.3f,\
                capture %.3f (clock pin %s), uncertainty %.3f, crpr %.3f, hold %.3f, slack without derates %.3f,\
                with %.3f, ocv %.3f, sum of the parts %.3f" \
                $launch [lindex $start_line 3] $clock $mean $data $buffer $capture [lindex $capture_pin 3] \
                $uncertainty $crpr $hold $plain_slack $slack $ocv $sum]
        }
    }

    # Put the derates of the SDC back and check the timing against that before
    foreach line [sdc_derates [dict get $sdc_of $mode]] { eval $line }
    set_mode func
    set after [worst_slack -min -scene $scene]
    if {abs($after - $before) > 0.001} {
        error "report_hold_parts: $scene worst hold slack $after after the derates were restored, $before before"
    }
    puts "report_hold_parts: derates of mode $mode restored, worst hold slack [format %.3f $after] ps as before"
}

# Write the report
proc count_of {counts key} { expr {[dict exists $counts $key] ? [dict get $counts $key] : 0} }
proc part {value} {
    if {$value eq ""} { return "-" }
    set text [format %.1f $value]
    expr {$text eq "-0.0" ? "0.0" : $text}
}
proc row_line {name values} {
    if {[string length $name] > 42} { set name "...[string range $name end-38 end]" }
    format "%-42s %7s %7s %8s %7s %7s %6s %6s %6s %6s %7s %6s" $name {*}[lmap value $values { part $value }]
}
say "Hold parts of $build_dir/$stage.odb at the fast corner"
say "Wires: $wires"
say ""
say "Each table lists, for one class of the hold report and one scene, the five endpoints behind hold buffers whose"
say "worst hold path carries the most delay in hold buffers (find_timing_paths -path_delay min -endpoint_path_count 1,"
say "buffer delay as constrained). Each path is then fixed by its pins and edges and reported with"
say "report_checks -format full_clock_expanded after unset_timing_derate in its mode. All parts are in ps and come"
say "from that report, except ocv and slack. The SDC derates are restored afterwards."
say ""
say "  mean     mean_clock_arrival of the capture clock in the scene without derates (SRAMs and clock gates left out)"
say "  launch   register start: launch clock pin arrival less the mean. Input port: arrival at the SDC reference pin"
say "           plus the min input delay (0) less the mean, plus the set_driving_cell delay (BUFx2_ASAP7_75t_L)"
say "  ref      input port only: the reference pin term of launch (the reference is the register nearest the mean)"
say "  data     clock to output and data delay to the endpoint, without the hold<N> cells and the nets they drive"
say "  buffers  delay of the hold<N> cells on the path and of the nets they drive"
say "  capture  capture clock pin arrival less the mean"
say "  ocv      slack without derates less slack with them, so it contains the clock reconvergence credit of the derates"
say "  uncert   hold uncertainty"
say "  crpr     clock reconvergence pessimism without derates (negative is a credit). The early and late arrivals"
say "           on the common clock path still differ by a few ps there, because min and max delays are calculated apart."
say "  hold     library hold time of the endpoint"
say "  slack    hold slack as constrained"
say "  gap      sum of the parts less slack, which must stay within $tolerance ps"
say ""
say "  slack = launch + data + buffers - capture - ocv - uncert - crpr - hold"
set names {launch ref data buffers capture ocv uncert crpr hold slack gap}
foreach {scene mode} $scene_modes {
    foreach class $classes {
        say ""
        say "$scene, $class"
        set found [expr {[dict exists $rows "$scene,$class"] ? [dict get $rows "$scene,$class"] : {}}]
        if {![llength $found]} {
            say "  No timed endpoint of this class is behind a hold buffer in $scene."
            continue
        }
        say [format "%-42s %7s %7s %8s %7s %7s %6s %6s %6s %6s %7s %6s" endpoint {*}$names]
        set sums [lrepeat 11 0.0]
        set refs 0
        foreach row $found {
            say [row_line [lindex $row 0] [lrange $row 1 end]]
            for {set i 0} {$i < 11} {incr i} {
                set value [lindex $row [expr {$i + 1}]]
                if {$value eq ""} continue
                if {$i == 1} { incr refs }
                lset sums $i [expr {[lindex $sums $i] + $value}]
            }
        }
        set count [llength $found]
        set means [lmap sum $sums { expr {$sum / $count} }]
        if {$refs == 0} { lset means 1 "" } else { lset means 1 [expr {[lindex $sums 1] / $refs}] }
        say [row_line "mean of $count" $means]
    }
}

say ""
say "Hold buffers of the from-inputs chains by the input ports behind them (get_fanin -startpoints_only of the chain,"
say "class as in the hold report). A chain fed by two or more groups is listed under each of them in the shared"
say "columns and counted once in the shared row."
say ""
say [format "%-22s %8s %8s %8s %8s" "" "" "" shared shared]
say [format "%-22s %8s %8s %8s %8s" group chains buffers chains buffers]
set sole_buffers 0
foreach group $port_groups {
    set buffers_sole [count_of $group_counts "$group,sole,buffers"]
    incr sole_buffers $buffers_sole
    say [format "%-22s %8d %8d %8d %8d" $group [count_of $group_counts "$group,sole,chains"] $buffers_sole \
        [count_of $group_counts "$group,shared,chains"] [count_of $group_counts "$group,shared,buffers"]]
}
say [format "%-22s %8d %8d" shared [count_of $group_counts shared,chains] [count_of $group_counts shared,buffers]]
say [format "%-22s %8d %8d" total [dict get $group_counts total,chains] [dict get $group_counts total,buffers]]
if {$sole_buffers + [count_of $group_counts shared,buffers] != [dict get $group_counts total,buffers]} {
    error "report_hold_parts: the port groups do not add up to the from-inputs buffers"
}

set path $build_dir/${stage}_hold_parts.txt
set file [open $path w]
puts $file [join $lines \n]
close $file

# Read the report back and check every section
set file [open $path]
set text [read $file]
close $file
set titles {"Hold parts of " "slack = launch + data" "Hold buffers of the from-inputs chains" "\ntotal "}
foreach {scene mode} $scene_modes {
    foreach class $classes { lappend titles "\n$scene, $class\n" }
}
foreach title $titles {
    if {[string first $title $text] < 0} { error "report_hold_parts: section '[string trim $title]' missing from $path" }
}
foreach line [split $text \n] {
    if {[string length $line] >= 130} { error "report_hold_parts: a line of $path is 130 characters or longer" }
}
puts "report_hold_parts: wrote $path"
