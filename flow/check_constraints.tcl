# ccalf constraint check

source flow/settings.tcl
foreach lib $slow_libs { read_liberty $lib }
read_liberty $sram_lib
read_db $build_dir/placed.odb

# Read the mode's constraints; a name that matches nothing stops the run
set mode $::env(MODE)
set sdc [dict get [dict create func $func_sdc shift $shift_sdc] $mode]
puts "constraints: $mode mode from $sdc"
read_sdc $sdc

# Only the asynchronous reset may go without an input delay, bounded by its set_max_delay instead
set report $build_dir/check_setup_$mode.txt
check_setup -verbose -no_input_delay > $report
set file [open $report]
set missing [lmap line [split [read $file] \n] { if {[regexp {^\s+(\S+)$} $line -> port]} { set port } else continue }]
close $file
foreach port $missing {
    if {$port ni {rst_n}} { error "constraints: $mode mode gives $port no input delay" }
}

# Every endpoint, output and register clock timed
if {![check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -multiple_clock -loops -generated_clocks]} {
    error "constraints: $mode mode leaves paths untimed"
}
puts "constraints: $mode mode times every endpoint, ports without input delay: $missing"
