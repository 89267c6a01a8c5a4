# ccalf hold report by class

namespace eval hold_report {
    variable classes {
        "scan shift"
        "hclk/clk crossing"
        "from inputs"
        "register to register"
        "SRAM pins"
        "clock gate enable"
        "reset removal"
        "to outputs"
    }

    proc say {text} {
        variable lines
        puts $text
        lappend lines $text
    }

    # Pick the class of a path from what starts and ends it. The first rule that fits wins.
    proc class_of {start_kind start_clock end_kind end_clock} {
        if {$end_kind eq "port"} { return "to outputs" }
        if {$start_kind eq "port"} { return "from inputs" }
        if {$end_kind eq "scan"} { return "scan shift" }
        if {$start_clock eq "" || $end_clock eq ""} { return "" }
        if {$start_clock ne $end_clock} { return "hclk/clk crossing" }
        if {$end_kind eq "async"} { return "reset removal" }
        if {$end_kind eq "gate"} { return "clock gate enable" }
        if {$start_kind eq "sram" || $end_kind eq "sram"} { return "SRAM pins" }
        if {$start_kind eq "register" && $end_kind eq "data"} { return "register to register" }
        return ""
    }

    # Collect the register pins once
    proc learn_registers {} {
        variable data_pins {}
        variable async_pins {}
        variable registers {}
        variable latches {}
        foreach pin [all_registers -data_pins] { dict set data_pins [get_full_name $pin] 1 }
        foreach pin [all_registers -async_pins] { dict set async_pins [get_full_name $pin] 1 }
        foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
        foreach cell [all_registers -cells -level_sensitive] { dict set latches [get_full_name $cell] 1 }
    }

    proc is_sram {inst} {
        set cell [get_property $inst liberty_cell]
        expr {[get_property $cell is_macro] || [get_property $cell is_memory]}
    }

    # Name the clocks that reach the clock pins of an instance
    proc instance_clock {inst} {
        variable clocks_of
        set name [get_full_name $inst]
        if {![dict exists $clocks_of $name]} {
            set found {}
            foreach pin [get_pins -of_objects $inst] {
                if {[get_property $pin direction] ne "input"} continue
                foreach clock [get_property $pin clocks] { lappend found [get_name $clock] }
            }
            dict set clocks_of $name [join [lsort -unique $found] /]
        }
        dict get $clocks_of $name
    }

    proc start_kind {pin} {
        variable registers
        variable start_kinds
        set name [get_full_name $pin]
        if {[dict exists $start_kinds $name]} { return [dict get $start_kinds $name] }
        if {[get_property $pin is_port]} {
            set kind port
        } else {
            set inst [get_property $pin instance]
            if {[is_sram $inst]} {
                set kind sram
            } elseif {[dict exists $registers [get_full_name $inst]]} {
                set kind register
            } elseif {[llength [get_pins -of_objects $inst -filter "direction == input"]] == 0} {
                set kind constant
            } elseif {[get_property $pin direction] eq "input"} {
                # No start in this mode, as on the scan_en tree that case analysis holds in func
                set kind constant
            } else {
                error "report_hold: no start class for $name"
            }
        }
        dict set start_kinds $name $kind
        return $kind
    }

    # Latches are the lockup latches of the scan chains, so their D input counts as a scan input
    proc end_kind {pin} {
        variable data_pins
        variable async_pins
        variable latches
        variable end_kinds
        set name [get_full_name $pin]
        if {[dict exists $end_kinds $name]} { return [dict get $end_kinds $name] }
        if {[get_property $pin is_port]} {
            set kind port
        } else {
            set inst [get_property $pin instance]
            set port [get_property [get_property $pin liberty_port] name]
            if {[get_property [get_property $inst liberty_cell] is_clock_gate]} {
                set kind gate
            } elseif {[dict exists $async_pins $name]} {
                set kind async
            } elseif {[is_sram $inst]} {
                set kind sram
            } elseif {$port eq "SI" || [dict exists $latches [get_full_name $inst]]} {
                set kind scan
            } elseif {[dict exists $data_pins $name]} {
                set kind data
            } else {
                error "report_hold: no end class for $name"
            }
        }
        dict set end_kinds $name $kind
        return $kind
    }

    proc path_class {end} {
        set start [get_property $end startpoint]
        set finish [get_property $end endpoint]
        set start_clock [get_property $end startpoint_clock]
        set end_clock [get_property $end endpoint_clock]
        set start_clock [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]
        set end_clock [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]
        set class [class_of [start_kind $start] $start_clock [end_kind $finish] $end_clock]
        if {$class eq ""} {
            error "report_hold: no class for the path from [get_full_name $start] to [get_full_name $finish]"
        }
        return $class
    }

    proc slack_text {value} {
        expr {$value eq "" ? "-" : [format %.1f $value]}
    }

    # Hold endpoints under the margin, by class, in each scene
    proc violations {margin} {
        variable classes
        set scenes {ff_func ff_shift ss_func ss_shift}
        set cap 1000000
        set table {}
        set units {}
        foreach scene $scenes {
            set ends [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
                -group_path_count $cap -endpoint_path_count 1]
            if {[llength $ends] >= $cap} { error "report_hold: $scene has $cap paths or more, the search may be cut short" }
            set worst_end {}
            foreach end $ends {
                set slack [get_property $end slack]
                if {$slack >= $margin} continue
                set pin [get_full_name [get_property $end endpoint]]
                if {![dict exists $worst_end $pin] || $slack < [lindex [dict get $worst_end $pin] 0]} {
                    dict set worst_end $pin [list $slack $end]
                }
            }

            # Tally each endpoint under the class of its worst path, and by the unit of the endpoint
            set found_worst ""
            dict for {pin entry} $worst_end {
                lassign $entry slack end
                set class [path_class $end]
                dict incr table "$scene,$class,count"
                set parts [split $pin .]
                set unit [lindex $parts 0]
                if {$unit eq "u_decide" && [llength $parts] > 2} { set unit [join [lrange $parts 0 1] .] }
                if {[string first / $unit] >= 0} { set unit "(top)" }
                dict incr units "$scene\t$class\t$unit"
                set key "$scene,$class,worst"
                if {![dict exists $table $key] || $slack < [dict get $table $key]} { dict set table $key $slack }
                if {$found_worst eq "" || $slack < $found_worst} { set found_worst $slack }
            }

            # Check the search against the timer's worst hold slack of the scene
            set worst [worst_slack -min -scene $scene]
            if {$worst < $margin && ($found_worst eq "" || abs($worst - $found_worst) > 0.01)} {
                error "report_hold: $scene worst hold slack [format %.2f $worst], the search found [slack_text $found_worst]"
            }
            dict set table "$scene,total" [dict size $worst_end]
            dict set table "$scene,worst" $found_worst
            puts "report_hold: $scene has [dict size $worst_end] endpoints under $margin ps"
        }

        say ""
        say "Endpoints under the hold margin of $margin ps, each in the class of its worst path"
        say "(find_timing_paths -path_delay min -endpoint_path_count 1, checked against worst_slack -min)."
        say "A path takes the first class of the list that fits it."
        say ""
        set head [format "%-22s" class]
        set rule [format "%-22s" ""]
        foreach scene $scenes {
            append head [format " %17s" $scene]
            append rule [format " %8s %8s" count worst]
        }
        say $head
        say $rule
        foreach class $classes {
            set row [format "%-22s" $class]
            foreach scene $scenes {
                set count [expr {[dict exists $table "$scene,$class,count"] ? [dict get $table "$scene,$class,count"] : 0}]
                set worst [expr {[dict exists $table "$scene,$class,worst"] ? [dict get $table "$scene,$class,worst"] : ""}]
                append row [format " %8d %8s" $count [slack_text $worst]]
            }
            say $row
        }
        set row [format "%-22s" total]
        foreach scene $scenes {
            append row [format " %8d %8s" [dict get $table "$scene,total"] [slack_text [dict get $table "$scene,worst"]]]
        }
        say $row

        say ""
        say "The same endpoints at the fast corner by the unit that holds them, ten or more in a class and scene"
        foreach key [lsort [dict keys $units]] {
            lassign [split $key \t] scene class unit
            if {![string match ff_* $scene] || [dict get $units $key] < 10} continue
            say [format "  %-9s %-22s %-22s %6d" $scene $class $unit [dict get $units $key]]
        }
    }

    proc is_hold_buffer {inst} { regexp {^(eco_(port_)?)?hold_?[0-9]+$} [$inst getName] }

    # Hold buffers of the repair, gathered into chains from the first buffer after the original driver
    proc collect_chains {} {
        set block [ord::get_db_block]
        set masters {}
        set next {}
        set firsts {}
        foreach inst [$block getInsts] {
            if {![is_hold_buffer $inst]} continue
            set master [[$inst getMaster] getName]
            set input [$inst findITerm A]
            set output [$inst findITerm Y]
            if {![regexp {^(BUF|HB)} $master] || $input eq "NULL" || $output eq "NULL"} {
                error "report_hold: [$inst getName] is a $master, not a buffer or delay cell"
            }
            dict incr masters $master
            set driver ""
            foreach term [[$input getNet] getITerms] {
                if {[$term isOutputSignal]} { set driver [$term getInst] }
            }
            if {$driver ne "" && [is_hold_buffer $driver]} {
                dict lappend next [$driver getName] $inst
            } else {
                lappend firsts $inst
            }
        }
        list $masters $next $firsts
    }

    # Walk the chain, which forks where a buffer drives more than one, and take its longest run
    proc chain_extent {first next buffer_count} {
        set size 0
        set length 0
        set level [list $first]
        while {[llength $level]} {
            incr length
            incr size [llength $level]
            if {$size > $buffer_count} { error "report_hold: the chain from [$first getName] runs in a loop" }
            set further {}
            foreach buffer $level {
                if {[dict exists $next [$buffer getName]]} { lappend further {*}[dict get $next [$buffer getName]] }
            }
            set level $further
        }
        list $size $length
    }

    # Class of the chain, the worst hold slack of its endpoints, and whether timing had to decide the class
    proc chain_class {first scenes} {
        set input_pin [get_pins [$first getName]/A]
        set output_pin [get_pins [$first getName]/Y]

        # Class by the registers and ports behind the driver and ahead of the loads
        set starts {}
        foreach pin [get_fanin -to $input_pin -startpoints_only] {
            set kind [start_kind $pin]
            if {$kind eq "constant"} continue
            set clock [expr {$kind eq "port" ? "" : [instance_clock [get_property $pin instance]]}]
            dict set starts [list $kind $clock] 1
        }
        # Outputs that drive nothing end the walk too, but time nothing
        set ends {}
        set end_slack ""
        foreach pin [get_fanout -from $output_pin -endpoints_only] {
            if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} continue
            set kind [end_kind $pin]
            set value [get_property $pin slack_min]
            if {[string is double -strict $value] && ($end_slack eq "" || $value < $end_slack)} { set end_slack $value }
            set clock [expr {$kind eq "port" ? "" : [instance_clock [get_property $pin instance]]}]
            dict set ends [list $kind $clock] 1
        }
        set found {}
        foreach start [dict keys $starts] {
            foreach end [dict keys $ends] {
                dict set found [class_of {*}$start {*}$end] 1
            }
        }
        set found [dict keys $found]

        # Where those allow more than one class, take that of the worst hold path through the chain
        set timed 0
        if {[llength $found] != 1 || [lindex $found 0] eq ""} {
            set timed 1
            set worst ""
            foreach end [find_timing_paths -through $input_pin -path_delay min -scenes $scenes \
                    -group_path_count 1 -endpoint_path_count 1] {
                if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
            }
            if {$worst eq ""} {
                error "report_hold: no class for the chain from [$first getName], which no hold path passes"
            }
            set found [list [path_class $worst]]
        }
        list [lindex $found 0] $end_slack $timed
    }

    proc buffer_chains {repaired} {
        variable classes
        lassign [collect_chains] masters next firsts
        set buffer_count [tcl::mathop::+ 0 {*}[dict values $masters]]
        if {$repaired && $buffer_count == 0} { error "report_hold: no instance named hold<N> in a repaired database" }

        puts "report_hold: $buffer_count hold buffers in [llength $firsts] chains"
        set scenes [get_scenes]
        set table {}
        set walked 0
        set by_timing 0
        foreach first $firsts {
            lassign [chain_extent $first $next $buffer_count] size length
            incr walked $size
            lassign [chain_class $first $scenes] class end_slack timed
            incr by_timing $timed
            dict incr table "$class,buffers" $size
            dict incr table "$class,chains"
            if {![dict exists $table "$class,longest"] || $length > [dict get $table "$class,longest"]} {
                dict set table "$class,longest" $length
            }
            if {$end_slack ne "" && abs($end_slack) < 1e6} {
                if {![dict exists $table "$class,worst"] || $end_slack < [dict get $table "$class,worst"]} {
                    dict set table "$class,worst" $end_slack
                }
            }
        }
        if {$walked != $buffer_count} {
            error "report_hold: chains hold $walked buffers of $buffer_count, so some form a loop"
        }

        say ""
        say "Hold buffers (instances hold<N> of the repairs, eco_hold_<N> and eco_port_hold_<N> of the ECO) by class of the chain that they form"
        say "(class from get_fanin -startpoints_only and get_fanout -endpoints_only of the chain, or, for\
            $by_timing chains that allow more than one, from find_timing_paths -through; worst hold slack\
            of the endpoints that the chains reach, over all four scenes, from get_property slack_min)"
        say ""
        say [format "%-22s %8s %8s %8s %8s" class buffers chains longest worst]
        foreach class $classes {
            set buffers [expr {[dict exists $table "$class,buffers"] ? [dict get $table "$class,buffers"] : 0}]
            set chains [expr {[dict exists $table "$class,chains"] ? [dict get $table "$class,chains"] : 0}]
            set longest [expr {[dict exists $table "$class,longest"] ? [dict get $table "$class,longest"] : 0}]
            set worst [expr {[dict exists $table "$class,worst"] ? [dict get $table "$class,worst"] : ""}]
            say [format "%-22s %8d %8d %8d %8s" $class $buffers $chains $longest [slack_text $worst]]
        }
        say [format "%-22s %8d %8d" total $buffer_count [llength $firsts]]
        set split [lmap {master count} [lsort -stride 2 $masters] { string cat "$master $count" }]
        say "Cells: [expr {[llength $split] ? [join $split {, }] : {none}}]"
    }

    proc run {database wires stage repaired} {
        variable lines {}
        variable start_kinds {}
        variable end_kinds {}
        variable clocks_of {}
        set margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : $::hold_margin}]
        learn_registers
        say "Hold report of $database"
        say "Wires: $wires"
        violations $margin
        buffer_chains $repaired

        set path $::build_dir/${stage}_hold_classes.txt
        file mkdir [file dirname $path]
        set file [open $path w]
        puts $file [join $lines \n]
        close $file

        # Read the report back and check that both tables made it
        set file [open $path]
        set text [read $file]
        close $file
        foreach title {"Endpoints under the hold margin" "Hold buffers (instances hold<N>" "Cells: "} {
            if {[string first $title $text] < 0} { error "report_hold: section '$title' missing from $path" }
        }
        puts "report_hold: wrote $path"
    }
}

# Another report can source this file for its procs alone, with hold_report_procs_only set
if {[info exists ::hold_report_procs_only] && $::hold_report_procs_only} { return }

# Sourced inside a flow step, the report takes the session's design and timing as they stand. On its own
# it loads the database of STAGE (final by default) with both modes and corners, and the wires of SPEF if
# that is set, else estimates them from placement or, with WIRES=global_routing, from the global routes.
if {[ord::get_db_block] ne "NULL"} {
    hold_report::run "the design of the session" "those of the session" \
        [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "cts_before_repair"}] 0
    return
}

source flow/load_stage.tcl
hold_report::run $build_dir/$stage.odb $wires $stage 1
