# ccalf scan chain order by clock leaf

# Reorder the flops of each chain, once the trees are built, so that the flops of one clock gate, and
# within it the flops on one leaf net of the tree, follow each other. Shift paths between flops of one leaf see almost no skew, and the SI hold of the
# scan flops then needs few buffers. Each chain keeps its flops, its domain order and its lockup latch.
set block [ord::get_db_block]

# Next scan pin on a net, through the buffers and inverters that repair put on it (chains of nine inverters
# were seen on a flop output that also feeds logic)
proc next_scan_pin {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 40 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} continue
                set inst [$term getInst]
                set master [[$inst getMaster] getName]
                set pin [[$term getMTerm] getName]
                if {$pin eq "SI" && [string match SDFH* $master]} { return $term }
                if {$pin eq "D" && [string match DLL* $master]} { return $term }
                if {![regexp {^(BUF|INV|CKINV|HB)} $master]} continue
                set output [[$inst findITerm Y] getNet]
                if {$output eq "NULL"} continue
                set ports [lmap bterm [$output getBTerms] { $bterm getName }]
                if {[lsearch -glob $ports scan_out*] >= 0} { return $term }
                if {[llength $ports]} continue
                lappend further $output
            }
        }
        set nets $further
    }
    return ""
}

# Clock gate at the root of a leaf net, through the tree's buffers, or "" for a leaf of the root clock
proc clock_gate {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver $term } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return [$inst getName] }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc mean_index {entries} {
    expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 0 }]] / double([llength $entries])}
}

proc scan_output {inst} {
    set term [$inst findITerm QN]
    if {$term eq "NULL"} { set term [$inst findITerm Q] }
    return [$term getNet]
}

# Within each run of scan_leaf_window leaves along the chain, visit the later leaves first. A shift path
# from a later leaf to an earlier one gains hold slack by the difference, so only the first hop of each
# run has to bear the skew between leaves. The first and last leaves stay at the ends, next to the scan
# ports and the lockup latch, whose paths are timed in functional mode too.
proc leaf_order {groups} {
    global scan_leaf_window
    if {$scan_leaf_window <= 1 || [llength $groups] < 3} { return $groups }
    set ordered [lrange $groups 0 0]
    set inner [lrange $groups 1 end-1]
    for {set first 0} {$first < [llength $inner]} {incr first $scan_leaf_window} {
        set window {}
        foreach group [lrange $inner $first [expr {$first + $scan_leaf_window - 1}]] {
            set inst [lindex [lindex $group 1] 0 1]
            set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
            lappend window [list $arrival $group]
        }
        foreach entry [lsort -real -decreasing -index 0 $window] { lappend ordered [lindex $entry 1] }
    }
    lappend ordered [lindex $groups end]
    return $ordered
}

set moved 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    # Walk the chain as stitched
    set start [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set pin [next_scan_pin $start]
    if {$pin eq ""} {
        set loads [lmap term [$start getITerms] { format "%s/%s" [[$term getInst] getName] [[$term getMTerm] getName] }]
        error "restitch: no scan input behind scan_in\[$chain\], whose net [$start getName] reaches $loads"
    }
    set segments {{}}
    set heads [list [$pin getNet]]
    while {1} {
        if {$pin eq ""} { error "restitch: chain $chain is broken" }
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {![string match SDFH* $master] && ![string match DLL* $master]} break
        if {[string match DLL* $master]} {
            lappend segments {}
            lappend heads [[$inst findITerm Q] getNet]
            set latch_pin $pin
        } else {
            lset segments end [concat [lindex $segments end] [list $inst]]
        }
        set pin [next_scan_pin [scan_output $inst]]
    }
    set tail $pin

    # Group each segment by clock gate and, within a gate, by leaf net, each in the order of its mean place
    # in the chain
    set ends {}
    foreach members $segments head $heads {
        set gates [dict create]
        set index 0
        foreach inst $members {
            set leaf [[$inst findITerm CLK] getNet]
            dict lappend gates [clock_gate $leaf] [list [$leaf getName] $index $inst]
            incr index
        }
        set ranked_gates {}
        dict for {gate entries} $gates {
            set leaves [dict create]
            foreach entry $entries { dict lappend leaves [lindex $entry 0] [lrange $entry 1 2] }
            set ranked {}
            dict for {leaf leaf_entries} $leaves { lappend ranked [list [mean_index $leaf_entries] $leaf_entries] }
            lappend ranked_gates [list [mean_index [lmap entry $entries { lrange $entry 1 2 }]] \
                [leaf_order [lsort -real -index 0 $ranked]]]
        }
        set previous $head
        set groups [concat {*}[lmap gate [lsort -real -index 0 $ranked_gates] { lindex $gate 1 }]]
        foreach group $groups {
            foreach entry [lindex $group 1] {
                set inst [lindex $entry 1]
                set si [$inst findITerm SI]
                if {[$si getNet] ne $previous} {
                    $si disconnect
                    $si connect $previous
                    incr moved
                }
                set previous [scan_output $inst]
            }
        }
        lappend ends $previous
    }

    # Close the segments on the lockup latch and on the scan_out buffer
    if {[llength $segments] == 2} {
        $latch_pin disconnect
        $latch_pin connect [lindex $ends 0]
    }
    $tail disconnect
    $tail connect [lindex $ends end]
}
puts "restitch: $moved scan inputs moved to keep each chain on its clock leaves"
