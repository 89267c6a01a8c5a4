# ccalf placed netlist for the equivalence check

source flow/settings.tcl
read_db $build_dir/placed.odb
set block [ord::get_db_block]
write_verilog $build_dir/placed.v

# Take the scan outputs off a copy, as the RTL drives them with 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog -remove_cells [list $tap_cell] $::env(EQUIV_NETLIST)
