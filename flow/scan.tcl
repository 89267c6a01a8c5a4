# ccalf scan flop swap

source flow/settings.tcl
set_thread_count $threads
read_db $build_dir/pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }

proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { error "no master $name" }
    return $master
}

# Collect the flops, leaving out the reset synchronizer, whose asynchronous clear no scan flop has
set flops {}
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master]} continue
    if {[string match $scan_exclude $name]} {
        lappend kept $name
        continue
    }
    if {![regexp {^(DFFHQN|DFFHQ)x([0-9])_ASAP7_75t_(\w+)$} $master -> kind size vt]} {
        error "scan: $name is a $master, which has no scan twin"
    }
    lappend flops [list $inst $kind $size $vt]
}
puts "scan: [llength $flops] flops to swap, [llength $kept] left as they are: $kept"

# Swap each flop for SDFH. SDFH has QN only, so a Q flop gets an inverter behind it.
# SI takes the flop's own output until the chains are stitched after global placement.
set inverted 0
foreach flop $flops {
    lassign $flop inst kind size vt
    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm [expr {$kind eq "DFFHQ" ? "Q" : "QN"}]] getNet]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [find_master SDFHx${size}_ASAP7_75t_$vt] $name]
    [$scan findITerm CLK] connect $clock
    [$scan findITerm D] connect $data
    [$scan findITerm SE] connect $scan_enable
    if {$kind eq "DFFHQ"} {
        set inner [odb::dbNet_create $block ${name}_qn]
        [$scan findITerm QN] connect $inner
        set inverter [odb::dbInst_create $block [find_master INVx2_ASAP7_75t_$vt] ${name}_inv]
        [$inverter findITerm A] connect $inner
        [$inverter findITerm Y] connect $output
        [$scan findITerm SI] connect $inner
        incr inverted
    } else {
        [$scan findITerm QN] connect $output
        [$scan findITerm SI] connect $output
    }
}
puts "scan: swapped [llength $flops] flops, $inverted of them with an inverter on QN"

global_connect
write_db $build_dir/scan.odb
