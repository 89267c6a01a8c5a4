# ccalf timing scenes

# Time both modes at both corners in one session, so that repair also sees the hold paths that only
# shift mode has, between the hclk and clk trees. The SRAM's typical view serves both corners.
foreach {mode sdc} [list func $func_sdc shift $shift_sdc] {
    set_mode $mode
    define_scene ss_$mode -mode $mode -liberty [concat $slow_libs [list $sram_lib]]
    define_scene ff_$mode -mode $mode -liberty [concat $fast_libs [list $sram_lib]]
    read_sdc -mode $mode $sdc
}
set_mode func
