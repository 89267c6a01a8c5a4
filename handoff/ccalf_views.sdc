# ccalf functional mode
# Written by make handoff for the timing views, from constraints/ccalf_func.sdc

# Clocks
create_clock -name clk -period 889 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift is off in this mode, so clock gates pass their enables and every flop loads its D input.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation of 5%, and 10% on the SRAMs, which have a typical view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# Drivers and loads of every port
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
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

# Sample stream
set sample_in [get_ports {smp_valid smp_sof smp_data[*]}]
set_input_delay {*}$clk_arrival -max 355 $sample_in
set_input_delay {*}$clk_arrival -min 0 $sample_in
set_output_delay {*}$clk_arrival -max 355 [get_ports smp_ready]
set_output_delay {*}$clk_arrival -min 0 [get_ports smp_ready]

# Result stream
set_input_delay {*}$clk_arrival -max 445 [get_ports res_ready]
set_input_delay {*}$clk_arrival -min 0 [get_ports res_ready]
set result_out [get_ports {res_valid res_first res_last res_data[*]}]
set_output_delay {*}$clk_arrival -max 445 $result_out
set_output_delay {*}$clk_arrival -min 0 $result_out

# Crossing bus
set ref_in [get_ports {ref_in_valid ref_in_tag[*] ref_in_data[*]}]
set_input_delay {*}$clk_arrival -max 400 $ref_in
set_input_delay {*}$clk_arrival -min 0 $ref_in
set ref_out [get_ports {ref_out_valid ref_out_tag[*] ref_out_data[*]}]
set_output_delay {*}$clk_arrival -max 400 $ref_out
set_output_delay {*}$clk_arrival -min 0 $ref_out

# Scan ports, idle in this mode
scan_input_delay -max 445 [get_ports {scan_in[*]}]
scan_input_delay -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_arrival -max 445 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_arrival -min 0 [get_ports {scan_out[*]}]

# AHB-Lite port and its reset
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn}]
set_input_delay {*}$hclk_arrival -max 1000 $ahb_in
set_input_delay {*}$hclk_arrival -min 0 $ahb_in
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$hclk_arrival -max 1000 $ahb_out
set_output_delay {*}$hclk_arrival -min 0 $ahb_out

# clk and hclk are asynchronous. The configuration and status words cross by toggle handshakes whose
# synchronizers give each word at least two cycles of the receiving clock, so the data is bounded to one
# clk period instead of being timed between the clocks.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# No hold check between the asynchronous clocks, clk to hclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Bound the hclk to clk crossing to one clk period, as above
set_max_delay 889 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# No hold check between the asynchronous clocks, hclk to clk
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# rst_n is asserted at any time and released through the two-stage synchronizer, so it has no clock.
# Bound its wire to the synchronizer to one clk period.
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the asynchronous reset input
set_false_path -hold -from [get_ports rst_n]
