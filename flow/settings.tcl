# ccalf flow settings

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_master fakeram7_256x256
set sram_lef $platform_dir/lef/$sram_master.lef
set sram_lib $lib_dir/$sram_master.lib

# Slow corner, LVT first so that it sets the units and the default cells
set slow_libs {}
foreach vt {LVT SLVT} {
    lappend slow_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

# Run
set threads 8
set func_sdc constraints/ccalf_func.sdc
set shift_sdc constraints/ccalf_shift.sdc
set build_dir build/ccalf
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }

# Speed grade by lane count: 14 is release 1.0, and every other grade replaces it in the same outline
set lanes 14
if {[info exists ::env(LANES)]} { set lanes $::env(LANES) }

# Synthesis
# DFFHQx4 and the negative-edge flops have no scan twin in the kit, and the scan flops and clock gates
# come in by hand only. The fractional sizes are left out to ease congestion.
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}

# Floorplan
# Cells and SRAMs filled 54% of the core at the RTL freeze, at an aspect of 1.5, and that outline is now
# fixed. The core height is a whole number of 2.16 um steps, which are whole numbers of rows and of M4
# tracks, so that SRAM pins land on tracks.
set utilization 0.54
set core_width 276.966
set core_height 185.76
set height_step 2.16
set site asap7sc7p5t
set site_width 0.054
set core_margin 2.16
set sram_width 33.25
set sram_height 84.0
set sram_halo 2.0
set sram_channel 12.0
set sram_gap_min 30.0
set pin_layers_h M4
set pin_layers_v M5
set bus_pin_tracks 6
set bus_stage_columns {0.333 0.667}
# The I/O placer set release 1.0's pins from its netlist, and it would move them for another netlist.
# Every later netlist, of either grade, takes each pin's layer and rectangle from release 1.0's abstract.
set pins_from handoff/ccalf.lef
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
# Straps stay at 0.6 um, because the via stacks under a wider strap leave M7 pads over the
# 640 nm width limit (M7.W.2). A 15 um pitch halves the rail span that set the first IR drop.
set strap_width 0.6
set strap_pitch 15.0
set sram_strap_pitch 12.0
set stack_cuts 2

# Scan
set scan_chains 24
set scan_exclude {u_reset_tree.*sync*}
# A chain visits the flops of each clock gate as one run, and orders each run of eight clock leaves in
# it from the latest to the earliest
set scan_leaf_window 8

# Layers
set signal_layers M2-M7
set clock_layers M4-M7
set grid_layers {M8 M9}

# Placement
# Cells fill about 45% of the rows that the SRAMs leave free. A target density of 0.65 packed the logic
# into the middle of the band and left its west and east ends empty, and the global routes then
# overflowed 90 edges over the decision logic; at 0.45 they overflowed about 20. The 21-lane grade has
# 4% more cells, and with release 1.0's pins its decision logic overflowed 104 edges at 0.45 and 28 at
# 0.42, with 11 ps more setup slack. With the gated RTL of release 1.3 the 14-lane grade overflowed 127
# to 142 edges at 0.45 and 104 to 110 at 0.42, where the solver reads the class sums
# (runs/gating-1.3.rst), so both grades place at 0.42.
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* ICG*}
set place_density 0.42

# Fast corner, for hold repair and the fast views
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]

# Spare cells
# A cluster holds what a logic fix draws on, in the main flavour: inverters and buffers (BUFx4 the strong
# one), NAND2, NOR2, AOI22, AO22 (with an inverter, the kit's stand-in for a 2:1 multiplexer), OAI22,
# XOR2, XNOR2 and one scan flop of the design's kind. Every fourth cluster also holds a clock gate, the one
# cell that layout_dont_use lists and the spares may still take. Clusters stand at most spare_radius
# from every point of their cell of the grid, which leaves 1.5 um of the specification's 15 um for
# legalization around the cluster point.
set spare_cluster {
    inv INVx1_ASAP7_75t_L inv INVx1_ASAP7_75t_L inv INVx2_ASAP7_75t_L
    buf BUFx2_ASAP7_75t_L buf BUFx4_ASAP7_75t_L
    nand NAND2x1_ASAP7_75t_L nand NAND2x1_ASAP7_75t_L nor NOR2x1_ASAP7_75t_L nor NOR2x1_ASAP7_75t_L
    aoi AOI22x1_ASAP7_75t_L ao AO22x1_ASAP7_75t_L oai OAI22x1_ASAP7_75t_L
    xor XOR2x1_ASAP7_75t_L xnor XNOR2x1_ASAP7_75t_L
    flop SDFHx1_ASAP7_75t_L
}
set spare_gate_cell ICGx1_ASAP7_75t_L
set spare_gate_every 4
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_radius 13.5
set spare_reach 15.0

# Clock trees and repair
set cts_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set cts_root_buffer BUFx12f_ASAP7_75t_SL
set cts_wire_layer M5
set cts_max_skew 30
set cts_max_sink_slew 60
# The tree builder's own leaf slew aim (about 33 ps at SS) gave leaves of 16 registers on average, 1,395
# buffers in all. Leaves aimed at 48 ps, four fifths of the sink limit, gave about a quarter fewer leaves
# and 0.5 mW less clock power, with the same insertion delay.
set cts_leaf_slew 48
set setup_margin 10
# Hold is repaired to 0 ps on placement wires, then with a margin on the global routes. In the freeze run
# the worst hold slack fell by 4 ps from the global routes to the extracted layout, and sign-off read
# 1.7 ps more than the flow, so 6 ps is kept and the ECO stage mends what is left.
set cts_hold_margin 0
set hold_margin 6
# The ECO stage mends hold on the extracted wires. Both grades keep +5 ps at the fast corner, so the ECO
# margin is that figure, and the routing margin of 6 ps is it plus the 1.1 ps by which one endpoint in
# twenty fell from the global routes to extraction in release 1.1 (runs/grade-l21-recovery.rst).
set eco_hold_margin 5
set eco_hold_cell BUFx2_ASAP7_75t_L
# The ECO also mends the input ends that miss its margin when FF is timed alone, as sign-off times it
# (flow/port_hold.tcl)
set port_hold_check 1
# Hold is repaired with the kit's delay cells too, which give two to three times the delay of a BUFx2 for
# about the same area. They are freed only around the hold repair, so that no other repair takes them as
# buffers.
set hold_cells {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# A delay cell is up to four times slower at SS than at FF, so with them the hold repair keeps 30 ps of
# setup slack. Without it, two HB3xp67 cells left 21 ps of setup slack from scan_in[0] to its first flop.
set hold_setup_guard 30
# The tree builder balances clk on estimated wires, and the extracted skew came out up to 10 ps wider.
# Where it exceeds the specification's 30 ps, the ECO stage upsizes the leaf buffers of the latest
# registers, aiming 2 ps inside the target. Where a clock gate drives the late registers itself, it takes
# the next of the kit's gates, which have the same clock pin up to x4.
set clock_gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L}
set clock_skew_target 30
set clock_skew_guard 2
# The hclk chain is set on estimated wires too, and the clk tree came out about 13 ps faster once
# extracted. Where the hclk registers are then late beyond 15 ps, the ECO stage shortens the chain.
set hclk_offset_target 15
set sram_clock_lead 60
set sram_branch_step 50
set sram_lead_tolerance 20
set clock_delay_cell BUFx4f_ASAP7_75t_SL
# Clock gates of input capture registers that lead the mean of clk, with the lead in ps at SS. At the tree
# stage the inputs of the crossing bus's first stage missed hold by 5.9 ps at FF, 12 ps with the routing
# margin, which is about 18 ps at SS, inside the sign-off's window of 44 ps for registers on port paths.
# Stage A sends to stage B over about 90 um and keeps about 20 ps of hold slack. In the 14-lane grade of
# release 1.3 the same inputs missed hold by 4.3 ps at FF at the tree stage, 10.3 ps with the routing
# margin, for a lead of about 16 ps at SS.
set clock_leads [dict get {14 {u_refbus.u_gate_a.u_icg 16} 21 {u_refbus.u_gate_a.u_icg 18}} $lanes]
set clock_lead_tolerance 6

# Routing
# M3 is kept freer than the layers above for pin access at the SRAM pin edges. Against a flat 0.25 the
# detailed route closed in 6 rounds instead of 9.
set route_adjustment {M2 0.35 M3 0.35 M4 0.2 M5 0.15 M6 0.1 M7 0.1}
set route_wns_limit -45
set fill_cells {}
foreach vt {L SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${size}_ASAP7_75t_$vt }
}
