# ccalf constraint check

source flow/settings.tcl
foreach lib $slow_libs { read_liberty $lib }
read_liberty $sram_lib
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
read_db $build_dir/$stage.odb

# Read the mode's constraints; a name that matches nothing stops the run
set mode $::env(MODE)
set sdc [dict get [dict create func $func_sdc shift $shift_sdc] $mode]
puts "constraints: $mode mode from $sdc"
read_sdc $sdc

# Only the asynchronous reset may go without an input delay, bounded by its set_max_delay instead
set report $build_dir/check_setup_$mode[expr {$stage eq "placed" ? "" : "_$stage"}].txt
check_setup -verbose -no_input_delay > $report
set file [open $report]
set missing [lmap line [split [read $file] \n] { if {[regexp {^\s+(\S+)$} $line -> port]} { set port } else continue }]
close $file
foreach port $missing {
    if {$port ni {rst_n}} { error "constraints: $mode mode gives $port no input delay" }
}

# Every endpoint, output and register clock timed
if {![check_setup -verbose -unconstrained_endpoints -no_output_delay -multiple_clock -loops -generated_clocks]} {
    error "constraints: $mode mode leaves paths untimed"
}

# Spare flops have their clock pins tied low, and are the only registers that may go unclocked
with_output_to_variable unclocked { check_setup -verbose -no_clock }
set spare_clocks 0
foreach line [split $unclocked \n] {
    if {![regexp {^\s+(\S+)$} $line -> pin]} continue
    if {![string match spare_*/CLK $pin]} { error "constraints: $mode mode leaves the register pin $pin unclocked" }
    incr spare_clocks
}
puts "constraints: $mode mode times every endpoint of $stage.odb, ports without input delay: $missing"
puts "constraints: $spare_clocks spare flop clock pins unclocked, each tied low"
