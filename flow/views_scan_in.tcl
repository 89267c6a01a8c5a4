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
