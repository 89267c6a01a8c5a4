# ccalf synthesis

source flow/settings.tcl
set lanes $::env(LANES)
set out_dir $::env(SYNTH_DIR)
set sources $::env(SYNTH_SOURCES)

# Libraries, macros last because the first file sets the units
read_liberty {*}$slow_libs $sram_lib
read_lef $tech_lef {*}$cell_lefs $sram_lef
set_dont_use $synth_dont_use
set_thread_count $threads

# Registers stay by name and polarity, so that the rtl check and the equivalence check pair them
read_rtl -top ccalf -parameter LANES=$lanes {*}$sources
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff $func_sdc

# Keep the clock gates, also those that an enable tied high would remove
set_dont_touch [get_cells *.u_icg]

# Build
synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/ccalf.v
