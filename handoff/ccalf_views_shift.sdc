# ccalf scan shift mode
# Written by make handoff for the timing views, from constraints/ccalf_shift.sdc

# Clocks
create_clock -name clk -period 5000 -waveform {0 2500} [get_ports clk]
create_clock -name hclk -period 5000 -waveform {0 2500} [get_ports hclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation of 5%, and 10% on the SRAMs, which have a typical view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# Drivers and loads of every port
set_load 4 [all_outputs]

# Port timing counts from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set hclk_arrival [at_mean_arrival hclk]

# Scan inputs by the clock of their chain
# A scan input counts from hclk where every register that it feeds is on hclk, and from clk otherwise,
# because some chains start on hclk registers and their scan inputs carry arcs to hclk only.
foreach pin [all_registers -clock hclk -data_pins] { set hclk_data([get_full_name $pin]) 1 }
proc scan_input_delay {args} {
    upvar #0 hclk_data hclk_data clk_arrival clk_arrival hclk_arrival hclk_arrival
    foreach port [lindex $args end] {
        set ends 0
        set on_hclk 0
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            incr ends
            if {[info exists hclk_data([get_full_name $pin])]} { incr on_hclk }
        }
        set arrival [expr {$ends > 0 && $on_hclk == $ends ? $hclk_arrival : $clk_arrival}]
        set_input_delay {*}$arrival {*}[lrange $args 0 end-1] $port
    }
}

# Scan chain ends and enable
set scan_ports_in [get_ports {scan_en scan_in[*]}]
scan_input_delay -max 1000 $scan_ports_in
scan_input_delay -min 0 $scan_ports_in
set_output_delay {*}$clk_arrival -max 1000 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_arrival -min 0 [get_ports {scan_out[*]}]

# Functional ports
set functional_in [get_ports {smp_valid smp_sof smp_data[*] res_ready ref_in_valid ref_in_tag[*] ref_in_data[*]}]
set_input_delay {*}$clk_arrival -max 1000 $functional_in
set_input_delay {*}$clk_arrival -min 0 $functional_in
set functional_out [get_ports {smp_ready res_valid res_first res_last res_data[*] ref_out_valid ref_out_tag[*] ref_out_data[*]}]
set_output_delay {*}$clk_arrival -max 1000 $functional_out
set_output_delay {*}$clk_arrival -min 0 $functional_out

# AHB-Lite port and its reset
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn}]
set_input_delay {*}$hclk_arrival -max 1000 $ahb_in
set_input_delay {*}$hclk_arrival -min 0 $ahb_in
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$hclk_arrival -max 1000 $ahb_out
set_output_delay {*}$hclk_arrival -min 0 $ahb_out

# rst_n is held high while the chains shift and only reaches the synchronizer's asynchronous clears,
# so bound its wire to one functional clk period.
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the asynchronous reset input
set_false_path -hold -from [get_ports rst_n]
