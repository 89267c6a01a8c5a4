# Tool commands of the build

# Synthesis
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTH = LANES=$(LANES) SYNTH_DIR=$(BUILD) SYNTH_SOURCES="$(SOURCES)" gatesyn tools/synth.tcl

# Reference of the RTL for the equivalence check, without the scan outputs
REFERENCE = gatesyn ref --top ccalf -G LANES=$(LANES) --remove-port scan_out

# Layout steps take OpenROAD scripts
PNR_VERSION := $(shell laypnr --version 2>/dev/null)
# Options of laypnr's clock tree builder that OpenROAD lacks, sourced by flow/cts.tcl
export CTS_HOOK := tools/cts_hook.tcl
PNR = laypnr -threads $(THREADS) -exit

# A constraint that matches nothing stops the constraint check under --no-guess. The one input without
# an input delay (rst_n, checked by name in the script) is let pass by its count.
PNR_STRICT = laypnr -threads $(THREADS) --no-guess --allow 'STA-9760:1 input port(s) missing set_input_delay' -exit

# Equivalence
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)
EQUIV = eqcheck --config
EQUIV_TEMPLATE = tools/eqcheck.yaml

# Simulation in four states, netlists without their timing
SIM = poppy sim --timescale 1ns/1ps --seed 1
SIM_NETLIST = $(SIM) -nospecify

# Synthesis of sources in another folder, such as a patched copy: $(call SYNTH_INTO,folder,sources)
SYNTH_INTO = LANES=$(LANES) SYNTH_DIR=$(1) SYNTH_SOURCES="$(2)" gatesyn tools/synth.tcl
