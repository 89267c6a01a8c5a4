# ccalf metal-only ECO

source flow/settings.tcl
set eco_file $::env(ECO_FILE)
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir
read_db $build_dir/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Name the cells of each spare kind
set spare_cells {
    inv {INVx1 INVx2} buf {BUFx2 BUFx4} nand NAND2x1 nor NOR2x1 aoi AOI22x1 ao AO22x1 oai OAI22x1
    xor XOR2x1 xnor XNOR2x1 flop SDFHx1 icg ICGx1
}

# Read the description
proc strip_comment {line} {
    set quoted 0
    for {set i 0} {$i < [string length $line]} {incr i} {
        set char [string index $line $i]
        if {$char eq "\""} { set quoted [expr {!$quoted}] }
        if {$char eq "#" && !$quoted} { return [string range $line 0 [expr {$i - 1}]] }
    }
    return $line
}
set spares {}
set connects {}
set file [open $eco_file]
set number 0
foreach line [split [read $file] \n] {
    incr number
    set text [string trim [strip_comment $line]]
    if {$text eq ""} continue
    if {[catch {llength $text}]} { error "eco-metal: $eco_file:$number is not a list of fields" }
    set fields [lrange $text 0 end]
    switch -- [lindex $fields 0] {
        spare {
            if {[llength $fields] != 5} { error "eco-metal: $eco_file:$number: spare takes LABEL KIND NEAR \"FUNCTION\"" }
            lassign $fields - label kind near function
            if {[dict exists $spares $label]} { error "eco-metal: $eco_file:$number: label $label is given twice" }
            if {![dict exists $spare_cells $kind]} { error "eco-metal: $eco_file:$number: unknown spare kind $kind" }
            if {[$block findInst $near] eq "NULL"} { error "eco-metal: $eco_file:$number: unknown instance $near" }
            dict set spares $label [dict create kind $kind near $near function $function line $number]
        }
        connect {
            if {[llength $fields] != 3} { error "eco-metal: $eco_file:$number: connect takes PIN SOURCE" }
            lappend connects [list [lindex $fields 1] [lindex $fields 2] $number]
        }
        default { error "eco-metal: $eco_file:$number: unknown statement [lindex $fields 0]" }
    }
}
close $file
puts "eco-metal: $eco_file has [dict size $spares] spares and [llength $connects] connections"

# Find the tie cells and the spares of the layout
proc is_tie_net {net} {
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}
proc input_iterms {inst} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend iterms $iterm }
    }
    return $iterms
}
proc is_free {inst} {
    foreach iterm [input_iterms $inst] {
        if {![is_tie_net [$iterm getNet]]} { return 0 }
    }
    return 1
}
set pool {}
set ties {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_c([0-9]{3})_([a-z]+)([0-9]+)$} [$inst getName] - cluster kind]} continue
    set cell [string map {_ASAP7_75t_L ""} [[$inst getMaster] getName]]
    if {$kind eq "tie"} {
        if {$cell ne "TIELOx1"} { error "eco-metal: [$inst getName] is a $cell, not a TIELOx1" }
        lappend ties $inst
        continue
    }
    if {![dict exists $spare_cells $kind] || $cell ni [dict get $spare_cells $kind]} {
        error "eco-metal: [$inst getName] is a $cell, which is no spare of kind $kind"
    }
    dict lappend pool $kind [list $inst $cluster]
}
set counts {}
foreach kind [dict keys $spare_cells] {
    set free 0
    if {[dict exists $pool $kind]} {
        foreach entry [dict get $pool $kind] { incr free [is_free [lindex $entry 0]] }
    }
    lappend counts "$kind $free"
}
puts "eco-metal: [llength $ties] tie cells, free spares by kind: [join $counts {, }]"

# Pick the free spare of each kind nearest to NEAR
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}
set taken {}
set rows {}
dict for {label spare} $spares {
    set kind [dict get $spare kind]
    set near [$block findInst [dict get $spare near]]
    set candidates {}
    if {[dict exists $pool $kind]} {
        foreach entry [dict get $pool $kind] {
            lassign $entry inst cluster
            if {[dict exists $taken [$inst getName]] || ![is_free $inst]} continue
            lappend candidates [list $inst $cluster [distance $inst $near]]
        }
    }
    if {![llength $candidates]} { error "eco-metal: no free spare of kind $kind for $label" }
    set candidates [lsort -integer -index 2 $candidates]
    lassign [lindex $candidates 0] inst cluster length
    dict set taken [$inst getName] $label
    dict set spares $label inst $inst
    dict set spares $label cluster $cluster
    if {[llength $candidates] > 1} {
        lassign [lindex $candidates 1] other - other_length
        set alternative [format "%s at %.2f um" [$other getName] [expr {double($other_length) / $dbu}]]
    } else {
        set alternative "none"
    }
    lappend rows [list $label $kind [$inst getName] c$cluster [format %.2f [expr {double($length) / $dbu}]] $alternative [dict get $spare function]]
}
set format "%-10s %-5s %-22s %-8s %10s  %-34s %s"
puts [format $format label kind spare cluster "um to NEAR" "nearest alternative" function]
foreach row $rows { puts [format $format {*}$row] }

# Resolve every pin and source before any change
proc split_pin {text line} {
    set at [string last / $text]
    if {$at <= 0} { error "eco-metal: $::eco_file:$line: $text is not OWNER/PIN" }
    return [list [string range $text 0 [expr {$at - 1}]] [string range $text [expr {$at + 1}] end]]
}
proc find_iterm {owner pin line} {
    global spares block
    if {[dict exists $spares $owner]} {
        set inst [dict get $spares $owner inst]
    } else {
        set inst [$block findInst $owner]
        if {$inst eq "NULL"} { error "eco-metal: $::eco_file:$line: unknown instance or label $owner" }
        if {[string match spare_c* $owner]} { error "eco-metal: $::eco_file:$line: spare $owner is named by its label only" }
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        error "eco-metal: $::eco_file:$line: [$inst getName] ([[$inst getMaster] getName]) has no signal pin $pin"
    }
    return $iterm
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getName] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    return ""
}
proc nearest_tie {inst} {
    global ties
    set best ""
    foreach tie $ties {
        set length [distance $tie $inst]
        if {$best eq "" || $length < $best_length} { set best $tie; set best_length $length }
    }
    if {$best eq ""} { error "eco-metal: no tie cell for [$inst getName]" }
    return [[$best findITerm L] getNet]
}
proc nearest_clock {inst line} {
    global block
    set best ""
    foreach other [$block getInsts] {
        if {[string match spare_* [$other getName]]} continue
        set master [$other getMaster]
        if {![$master isSequential] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL"} continue
        foreach iterm [$other getITerms] {
            if {[$iterm getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [is_tie_net $net]} continue
            set length [distance $other $inst]
            if {$best eq "" || $length < $best_length} { set best $net; set best_length $length }
        }
    }
    if {$best eq ""} { error "eco-metal: $::eco_file:$line: no clocked register near [$inst getName]" }
    return $best
}
set moves {}
set moved {}
set eco_nets {}
foreach connect $connects {
    lassign $connect pin source line
    lassign [split_pin $pin $line] owner name
    set iterm [find_iterm $owner $name $line]
    if {[$iterm isOutputSignal] || [$iterm getIoType] ne "INPUT"} {
        error "eco-metal: $::eco_file:$line: $pin is an output, so connecting it would drive a second net"
    }
    if {[dict exists $moved [$iterm getName]]} {
        error "eco-metal: $::eco_file:$line: $pin was already moved on line [dict get $moved [$iterm getName]]"
    }
    dict set moved [$iterm getName] $line
    set spare_pin [dict exists $spares $owner]
    if {$spare_pin && ![is_tie_net [$iterm getNet]]} {
        error "eco-metal: $::eco_file:$line: spare pin $pin is not on a tie net"
    }
    if {$source eq "tie0"} {
        set target [expr {$spare_pin ? [$iterm getNet] : [nearest_tie [$iterm getInst]]}]
    } elseif {$source eq "clock"} {
        set target [nearest_clock [$iterm getInst] $line]
    } else {
        lassign [split_pin $source $line] source_owner source_name
        set source_iterm [find_iterm $source_owner $source_name $line]
        if {[dict exists $spares $source_owner]} {
            if {![$source_iterm isOutputSignal]} {
                error "eco-metal: $::eco_file:$line: $source is an input of a spare, not its output"
            }
            set target "eco_$source_owner"
            dict set eco_nets $target $source_iterm
        } else {
            set target [$source_iterm getNet]
            if {$target eq "NULL"} { error "eco-metal: $::eco_file:$line: $source is on no net" }
            if {[net_driver $target] eq ""} { error "eco-metal: $::eco_file:$line: the net [$target getName] of $source has no driver" }
            if {[is_tie_net $target]} { error "eco-metal: $::eco_file:$line: $source is on tie net [$target getName], so use tie0" }
            if {[$target isSpecial] || [$target getSigType] in {POWER GROUND}} {
                error "eco-metal: $::eco_file:$line: $source is on supply net [$target getName]"
            }
        }
    }
    lappend moves [list $iterm $target $line]
}

# Record the pins of every net that the change touches
proc pin_names {net} {
    set names {}
    foreach iterm [$net getITerms] { lappend names [$iterm getName] }
    foreach bterm [$net getBTerms] { lappend names [$bterm getName] }
    return [lsort $names]
}
set before {}
foreach move $moves {
    lassign $move iterm target
    foreach net [list [$iterm getNet] $target] {
        if {$net ne "NULL" && ![string match eco_* $net]} { dict set before [$net getName] [pin_names $net] }
    }
}

# Create the nets of the spare outputs
dict for {name output} $eco_nets {
    if {[$block findNet $name] ne "NULL"} { error "eco-metal: net $name is already in the layout" }
    if {[$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
        error "eco-metal: [$output getName] already drives [[$output getNet] getName]"
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    set inst [$output getInst]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {[$output getNet] ne "NULL"} { $output disconnect }
    $output connect $net
    $inst setDoNotTouch $keep
}

# Move the pins, lifting dont_touch around each edit
foreach move $moves {
    lassign $move iterm target line
    if {[string match eco_* $target]} { set target [$block findNet $target] }
    if {[$iterm getNet] eq $target} continue
    set inst [$iterm getInst]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set nets [list $target]
    if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    set kept {}
    foreach net $nets { lappend kept [$net isDoNotTouch]; $net setDoNotTouch 0 }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $target
    foreach net $nets keep_net $kept { $net setDoNotTouch $keep_net }
    $inst setDoNotTouch $keep
}

# List the changed nets
proc wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set layers {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layer [expr {$via ne "NULL" ? [$via getBottomLayer] : [[$shape getVia] getBottomLayer]}]
            dict set layers "[$layer getName]+" 1
        } else {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    return [lsort [dict keys $layers]]
}
set top_level [[[ord::get_db_tech] findLayer M5] getRoutingLevel]
set changed {}
set upper {}
set format "%-40s %-16s %6s %6s  %s"
puts [format $format net change before after "old wiring"]
foreach name [lsort [concat [dict keys $before] [dict keys $eco_nets]]] {
    set net [$block findNet $name]
    set pins [pin_names $net]
    if {[dict exists $eco_nets $name]} {
        set old {}
        set change "new"
    } else {
        set old [dict get $before $name]
        if {$old eq $pins} continue
        set lost 0
        set gained 0
        foreach pin $old { if {$pin ni $pins} { set lost 1 } }
        foreach pin $pins { if {$pin ni $old} { set gained 1 } }
        set change [expr {$lost && $gained ? "lost and gained" : ($lost ? "lost" : "gained")}]
        if {[is_tie_net $net]} { set change "tie, $change" }
    }
    set layers [wire_layers $net]
    puts [format $format $name $change [llength $old] [llength $pins] [expr {[llength $layers] ? [join $layers] : "none"}]]
    foreach layer $layers {
        set level [[[ord::get_db_tech] findLayer [string trimright $layer +]] getRoutingLevel]
        if {$level > $top_level || ($level == $top_level && [string match *+ $layer])} { dict set upper $name 1 }
    }
    if {[net_driver $net] eq ""} { error "eco-metal: net $name has no driver after the change" }
    lappend changed $net
}
puts "eco-metal: [llength $changed] changed nets"

# Stop where a changed net has wire above M5, because its new route keeps below M5
if {[dict size $upper]} {
    error "eco-metal: [join [dict keys $upper] {, }] wired above M5 (a + marks the via above a layer)"
}

# Remove the wires of the changed nets only
foreach net $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# Write the patched design, the changed nets and the dont_touch marks that DEF does not carry
write_def $eco_dir/patched.def
set file [open $eco_dir/changed_nets.txt w]
foreach net $changed { puts $file [$net getName] }
close $file
set file [open $eco_dir/dont_touch.txt w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} { puts $file "inst [$inst getName]" }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { puts $file "net [$net getName]" }
}
close $file
puts "eco-metal: wrote $eco_dir/patched.def and $eco_dir/changed_nets.txt"
