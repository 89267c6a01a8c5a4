# ccalf pair, scan shift mode

# The session sets block_arrival {clock {early E late L ...}}, the block's clock arrivals in this mode, and
# scan_in_clock {port clock ...}, the clock of the first register of each chain in the block's netlist
if {![info exists block_arrival] || ![info exists scan_in_clock]} {
    error "ccalf_pair_shift.sdc: set block_arrival and scan_in_clock before reading the constraints"
}
proc arrival {clock side} { dict get $::block_arrival $clock $side }

# Clocks, one pin for each block, on the same edges
create_clock -name clk -period 5000 -waveform {0 2500} [get_ports {pipe0_clk pipe1_clk}]
create_clock -name hclk -period 5000 -waveform {0 2500} [get_ports {pipe0_hclk pipe1_hclk}]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# On-chip variation of 5% on delays only, as in the functional mode
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads as in the block's own constraints
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Put an input's budget after the late arrival and its 0 minimum at the early one
proc input_budget {clock budget ports} {
    if {![llength $ports]} return
    set_input_delay -clock $clock -max [expr {[arrival $clock late] + $budget}] $ports
    set_input_delay -clock $clock -min [arrival $clock early] $ports
}

# Count an output's budget back from the late arrival, and hold it at the early one
proc output_budget {clock budget ports} {
    set_output_delay -clock $clock -max [expr {$budget - [arrival $clock late]}] $ports
    set_output_delay -clock $clock -min [expr {-[arrival $clock early]}] $ports
}

# List the scan inputs of both blocks whose chain starts on a clock
proc scan_inputs {clock} {
    set ports {}
    foreach port [get_ports {pipe*_scan_in[*]}] {
        regsub {^pipe[01]_} [get_full_name $port] {} name
        if {[dict get $::scan_in_clock $name] eq $clock} { lappend ports $port }
    }
    return $ports
}

# Scan chain ends and enable. The enable reaches registers on both clocks and counts from clk.
input_budget clk 1000 [get_ports {pipe*_scan_en}]
input_budget clk 1000 [scan_inputs clk]
input_budget hclk 1000 [scan_inputs hclk]
output_budget clk 1000 [get_ports {pipe*_scan_out[*]}]

# Functional ports
input_budget clk 1000 [get_ports {pipe*_smp_valid pipe*_smp_sof pipe*_smp_data[*] pipe*_res_ready
    pipe*_ref_in_valid pipe*_ref_in_tag[*] pipe*_ref_in_data[*]}]
output_budget clk 1000 [get_ports {pipe*_smp_ready pipe*_res_valid pipe*_res_first pipe*_res_last pipe*_res_data[*]
    pipe*_ref_out_valid pipe*_ref_out_tag[*] pipe*_ref_out_data[*]}]

# AHB-Lite port and its reset
input_budget hclk 1000 [get_ports {pipe*_ahb_hsel pipe*_ahb_haddr[*] pipe*_ahb_htrans[*] pipe*_ahb_hwrite
    pipe*_ahb_hsize[*] pipe*_ahb_hburst[*] pipe*_ahb_hprot[*] pipe*_ahb_hwdata[*] pipe*_ahb_hready pipe*_hresetn}]
output_budget hclk 1000 [get_ports {pipe*_ahb_hreadyout pipe*_ahb_hresp pipe*_ahb_hrdata[*]}]

# Bound the reset's wire to one functional clk period, as the block does
set_max_delay 889 -ignore_clock_latency -from [get_ports pipe*_rst_n]
set_false_path -hold -from [get_ports pipe*_rst_n]
