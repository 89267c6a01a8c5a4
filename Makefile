# ccalf build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

# Speed grade by lane count: release 1.0 is the 14-lane grade ccalf, and LANES=21 builds ccalf-l21
LANES ?= 14
THREADS ?= 8
# Jobs of the sign-off command, which run its checks side by side and do not change their results
SIGNOFF_JOBS ?= $(THREADS)
GRADE := $(if $(filter 14,$(LANES)),ccalf,ccalf-l$(LANES))
DESIGN_FILE := $(if $(filter 14,$(LANES)),design.json,design-l$(LANES).json)
CONFIG := signoff/$(GRADE).toml
COMMITTED_VIEWS := $(if $(filter 14,$(LANES)),handoff,handoff/$(GRADE))
BUILD := build/$(GRADE)
export BUILD_DIR := $(BUILD)
export LANES

ifeq ($(wildcard $(CONFIG)),)
$(error LANES=$(LANES) has no sign-off configuration $(CONFIG))
endif

SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
KIT_LIBS := $(shell echo 'source flow/settings.tcl; puts "[join $$slow_libs] $$sram_lib"' | tclsh)
FLOW_COMMON := flow/settings.tcl constraints/ccalf_func.sdc
FLOW_SCENES := $(FLOW_COMMON) flow/scenes.tcl constraints/ccalf_shift.sdc

include tools/tools.mk

.PHONY: synth floorplan pdn scan place cts route eco finish handoff picture check-floorplan check-constraints equivalence ci-flow clean-flow FORCE

synth: $(BUILD)/ccalf.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
place: $(BUILD)/placed.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
finish: $(BUILD)/final.gds

# Hash a stage's inputs, and touch the hash file only when the hash changes
define hash_inputs
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Synthesis
$(BUILD)/synth.sha256: FORCE
	$(call hash_inputs,$(SOURCES) tools/synth.tcl $(FLOW_COMMON),LANES=$(LANES) $(SYNTH_VERSION))

$(BUILD)/ccalf.v: $(BUILD)/synth.sha256
	@echo "synth: LANES=$(LANES)"
	@rm -rf $(BUILD)/stages
	@start=$$SECONDS; $(SYNTH) 2>&1 | tee $(BUILD)/synth.log; \
	    echo "synth: $$((SECONDS - start)) s" | tee -a $(BUILD)/times.txt

# Layout stages, each from the database of the one before
$(BUILD)/floorplan.sha256: $(BUILD)/ccalf.v FORCE
	$(call hash_inputs,$< flow/floorplan.tcl $(FLOW_COMMON),$(PNR_VERSION))
$(BUILD)/pdn.sha256: $(BUILD)/floorplan.odb FORCE
	$(call hash_inputs,$< flow/pdn.tcl flow/settings.tcl,$(PNR_VERSION))
$(BUILD)/scan.sha256: $(BUILD)/pdn.odb FORCE
	$(call hash_inputs,$< flow/scan.tcl flow/settings.tcl,$(PNR_VERSION))
$(BUILD)/place.sha256: $(BUILD)/scan.odb FORCE
	$(call hash_inputs,$< flow/place.tcl flow/bus_stages.tcl flow/stitch.tcl $(FLOW_COMMON),$(PNR_VERSION))

$(BUILD)/cts.sha256: $(BUILD)/placed.odb FORCE
	$(call hash_inputs,$< flow/cts.tcl flow/spares.tcl flow/spare_grid.tcl flow/tree_cells.tcl flow/restitch.tcl flow/report_hold.tcl $(CTS_HOOK) $(FLOW_SCENES),$(PNR_VERSION))
$(BUILD)/route.sha256: $(BUILD)/cts.odb FORCE
	$(call hash_inputs,$< flow/route.tcl $(FLOW_SCENES),$(PNR_VERSION))
$(BUILD)/eco.sha256: $(BUILD)/route.odb FORCE
	$(call hash_inputs,$< flow/eco.tcl flow/port_hold.tcl flow/eco_ports.tcl $(FLOW_SCENES),$(PNR_VERSION))

$(BUILD)/%.odb: $(BUILD)/%.sha256
	@echo "$*: running flow/$*.tcl"
	@start=$$SECONDS; $(PNR) flow/$*.tcl 2>&1 | tee $(BUILD)/$*.log; \
	    echo "$*: $$((SECONDS - start)) s" | tee -a $(BUILD)/times.txt

# The ECO stage times the inputs at FF alone in each mode, before its edits and again after them
$(BUILD)/eco.odb: $(BUILD)/eco.sha256
	@echo "eco: running flow/port_hold.tcl, flow/eco.tcl, flow/port_hold.tcl on its result and flow/eco_ports.tcl"
	@start=$$SECONDS; for mode in func shift; do MODE=$$mode $(PNR) flow/port_hold.tcl 2>&1 | tee $(BUILD)/port_hold_$$mode.log; done; \
	    $(PNR) flow/eco.tcl 2>&1 | tee $(BUILD)/eco.log; \
	    for mode in func shift; do \
	        MODE=$$mode PORT_HOLD_STAGE=eco $(PNR) flow/port_hold.tcl 2>&1 | tee $(BUILD)/port_hold_eco_$$mode.log \
	            || { rm -f $(BUILD)/eco.odb; exit 1; }; \
	    done; \
	    $(PNR) flow/eco_ports.tcl 2>&1 | tee $(BUILD)/eco_ports.log || { rm -f $(BUILD)/eco.odb; exit 1; }; \
	    echo "eco: $$((SECONDS - start)) s" | tee -a $(BUILD)/times.txt

$(BUILD)/placed.odb: $(BUILD)/place.sha256
	@echo "place: running flow/place.tcl"
	@start=$$SECONDS; $(PNR) flow/place.tcl 2>&1 | tee $(BUILD)/place.log; \
	    echo "place: $$((SECONDS - start)) s" | tee -a $(BUILD)/times.txt

# Final database, netlist and parasitics
$(BUILD)/finish.sha256: $(BUILD)/eco.odb FORCE
	$(call hash_inputs,$< flow/finish.tcl $(FLOW_SCENES),$(PNR_VERSION))

$(BUILD)/final.odb: $(BUILD)/finish.sha256
	@echo "finish: running flow/finish.tcl"
	@start=$$SECONDS; $(PNR) flow/finish.tcl 2>&1 | tee $(BUILD)/finish.log; \
	    echo "finish: $$((SECONDS - start)) s" | tee -a $(BUILD)/times.txt

# GDS of the final DEF with the kit's cells. The SRAM has no layout in the kit, so its cell stays empty
# and is read as a black box.
STREAM_LEFS = $(shell echo 'source flow/settings.tcl; puts "$$tech_lef [join $$cell_lefs] $$sram_lef"' | tclsh)
STREAM_GDS = $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

$(BUILD)/final.gds: $(BUILD)/final.odb flow/stream.py
	@start=$$SECONDS; klayout -zz -r flow/stream.py -rd lyt=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    -rd design=$(BUILD)/final.def -rd top_name=ccalf -rd lefs="$(STREAM_LEFS)" -rd gds="$(STREAM_GDS)" \
	    -rd allow_empty='fakeram7_.*' -rd output=$@ 2>&1 | tee $(BUILD)/stream.log || { rm -f $@; exit 1; }; \
	    echo "stream: $$((SECONDS - start)) s" | tee -a $(BUILD)/times.txt

# Views for the top: abstract, Liberty of each mode at each corner in its own session, netlist, parasitics
# and constraints. Each Liberty file's setup and hold arcs are then raised where the path search finds a
# longer path than the view writer did. The abstract and the Liberty files lose the line that names the
# tool that wrote them, so that the copies committed under handoff/ can be compared with each new build.
HANDOFF := $(BUILD)/handoff
VIEW_LIBS := ccalf_ss.lib ccalf_ff.lib ccalf_shift_ss.lib ccalf_shift_ff.lib

# The views' copies of the constraints drop the port drivers, and count each scan input from the clock of
# the registers that it feeds (flow/views_scan_in.tcl)
VIEWS_SDC = sed -e '1a \# Written by make handoff for the timing views, from $(1)' \
    -e '/^set_driving_cell/d' -e '/^set hclk_arrival /{G' -e 'r flow/views_scan_in.tcl' -e '}' \
    -e '/scan_in\|scan_ports_in/s/^set_input_delay {\*}$$clk_arrival /scan_input_delay /' $(1) > $(2); \
    test "$$(grep -c '^scan_input_delay ' $(2))" -eq 2 || { echo "handoff: scan inputs not found in $(1)"; exit 1; }

handoff: $(BUILD)/final.gds
	@mkdir -p $(HANDOFF)
	cp constraints/ccalf_func.sdc constraints/ccalf_shift.sdc $(HANDOFF)/
	$(call VIEWS_SDC,constraints/ccalf_func.sdc,$(HANDOFF)/ccalf_views.sdc)
	$(call VIEWS_SDC,constraints/ccalf_shift.sdc,$(HANDOFF)/ccalf_views_shift.sdc)
	cp $(BUILD)/final.v $(HANDOFF)/ccalf.v
	cp $(BUILD)/final.spef $(HANDOFF)/ccalf.spef
	rm -f $(BUILD)/view_margins_*.tsv
	VIEW_CORNER=ss $(PNR) flow/handoff.tcl 2>&1 | tee $(BUILD)/handoff_ss.log
	VIEW_CORNER=ff $(PNR) flow/handoff.tcl 2>&1 | tee $(BUILD)/handoff_ff.log
	VIEW_MODE=shift VIEW_CORNER=ss $(PNR) flow/handoff.tcl 2>&1 | tee $(BUILD)/handoff_shift_ss.log
	VIEW_MODE=shift VIEW_CORNER=ff $(PNR) flow/handoff.tcl 2>&1 | tee $(BUILD)/handoff_shift_ff.log
	sed -i '/generated-by:/d' $(HANDOFF)/ccalf.lef $(addprefix $(HANDOFF)/,$(VIEW_LIBS))
	python3 scripts/spare_list.py --def $(BUILD)/final.def --out $(HANDOFF)/ccalf_spares.tsv
	for view in ss ff shift_ss shift_ff; do \
	    python3 scripts/view_arcs.py --liberty $(HANDOFF)/ccalf_$$view.lib --margins $(BUILD)/view_margins_$$view.tsv || exit 1; \
	done

# Check the views of $(HANDOFF) from a top with two blocks, against the block's own timing of its ports,
# in the functional and the shift mode. Another grade's abstract must also have release 1.0's outline, pins
# and supply shapes.
.PHONY: check-views
check-views:
	python3 top/check_views.py --views $(HANDOFF) --out $(BUILD)/check_views --threads $(THREADS) \
	    $(if $(filter-out 14,$(LANES)),--same-as handoff/ccalf.lef) 2>&1 \
	    | tee $(BUILD)/check_views.log

# Pictures of the placed and the routed design, with zooms on an SRAM pin edge and on the grid
picture: $(BUILD)/placed.png $(BUILD)/routed.png
$(BUILD)/placed.png: $(BUILD)/placed.odb flow/picture.tcl
	PICTURE_STAGE=placed QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl 2>&1 | tee $(BUILD)/picture_placed.log
$(BUILD)/routed.png: $(BUILD)/final.odb flow/picture.tcl
	PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl 2>&1 | tee $(BUILD)/picture.log

# Cells of the final layout coloured by unit, with the SRAMs and the crossing-bus stages, without wires
.PHONY: picture-units
picture-units: $(BUILD)/units.png
$(BUILD)/units.png: $(BUILD)/final.odb flow/picture_units.py
	klayout -zz -r flow/picture_units.py -rd design=$(BUILD)/final.def -rd lefs="$(STREAM_LEFS)" -rd output=$@

# Checks of the placed design
check-floorplan: $(BUILD)/placed.odb
	$(PNR) flow/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log
	FREEZE_BASIS=1 CHECK_DB=$(BUILD)/scan.odb $(PNR) flow/check_floorplan.tcl 2>&1 | tee -a $(BUILD)/check_floorplan.log

check-constraints: $(BUILD)/placed.odb
	MODE=func $(PNR_STRICT) tools/check_constraints.tcl 2>&1 | tee $(BUILD)/check_func.log
	MODE=shift $(PNR_STRICT) tools/check_constraints.tcl 2>&1 | tee $(BUILD)/check_shift.log

# The same constraint check on the final layout, where the spare flops are the only unclocked registers
.PHONY: check-constraints-final
check-constraints-final: $(BUILD)/final.odb
	STAGE=final MODE=func $(PNR_STRICT) tools/check_constraints.tcl 2>&1 | tee $(BUILD)/check_func_final.log
	STAGE=final MODE=shift $(PNR_STRICT) tools/check_constraints.tcl 2>&1 | tee $(BUILD)/check_shift_final.log

# Equivalence of the placed netlist with the RTL, run in the real folder with the inputs one level down
EQUIV_DIR = $(realpath $(BUILD))/equivalence
equivalence: $(BUILD)/placed.odb
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(REFERENCE) $(foreach lib,$(KIT_LIBS),--lib $(lib)) -o $(EQUIV_DIR)/in/ref.v $(SOURCES) 2>&1 | tee $(BUILD)/reference.log
	EQUIV_NETLIST=$(EQUIV_DIR)/in/net.v $(PNR) flow/write_netlist.tcl 2>&1 | tee $(BUILD)/write_netlist.log
	cp -r $(BUILD)/stages $(EQUIV_DIR)/in/stages
	sed "s|@LIBERTY@|$(shell echo $(KIT_LIBS) | sed 's/ /, /g')|" $(EQUIV_TEMPLATE) > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) job.yaml 2>&1 | tee $(CURDIR)/$(BUILD)/equivalence.log

# Equivalence of the final netlist, with its clock trees and hold buffers, with the RTL. The scan outputs
# become plain wires in a copy of the netlist.
EQUIV_FINAL_DIR = $(realpath $(BUILD))/equivalence_final
.PHONY: equivalence-final
equivalence-final: $(BUILD)/final.odb
	@rm -rf $(EQUIV_FINAL_DIR) && mkdir -p $(EQUIV_FINAL_DIR)/in
	$(REFERENCE) $(foreach lib,$(KIT_LIBS),--lib $(lib)) -o $(EQUIV_FINAL_DIR)/in/ref.v $(SOURCES) 2>&1 \
	    | tee $(EQUIV_FINAL_DIR)/reference.log
	sed -e '/^ *scan_out,$$/d' -e 's/^ *output \(\[[0-9]*:0\] \)\{0,1\}scan_out;/ wire \1scan_out;/' \
	    $(BUILD)/final.v > $(EQUIV_FINAL_DIR)/in/net.v
	@if grep -q '^ *\(output .*\)\{0,1\}scan_out[,;)]' $(EQUIV_FINAL_DIR)/in/net.v; then \
	    echo "equivalence-final: scan_out is still a port of in/net.v"; exit 1; fi
	cp -r $(BUILD)/stages $(EQUIV_FINAL_DIR)/in/stages
	sed -e "s|@LIBERTY@|$(shell echo $(KIT_LIBS) | sed 's/ /, /g')|" -e "s|@THREADS@|$(THREADS)|" \
	    tools/equivalence_final.yaml > $(EQUIV_FINAL_DIR)/job.yaml
	cd $(EQUIV_FINAL_DIR) && $(EQUIV) job.yaml 2>&1 | tee $(EQUIV_FINAL_DIR)/equivalence.log

# Synthesis through global placement, then the constraints, the equivalence and the floorplan
ci-flow: place
	$(MAKE) check-constraints
	$(MAKE) equivalence
	$(MAKE) check-floorplan

# Checks of the final layout that sign-off does not make: utilization, SLVT share and scan chains
.PHONY: check-final scan-sim reset-x project-checks signoff
check-final: $(BUILD)/final.odb
	$(PNR) flow/check_final.tcl 2>&1 | tee $(BUILD)/check_final.log

# Shift a pattern through every chain of the final netlist. The kit's combinational models are copied
# once for each Vt, without the primitives that every file repeats.
SCAN_DIR := $(BUILD)/scan
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
scan-sim: check-final
	@for vt in L SL; do \
	    cat $(CELL_MODELS)/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v \
	        | awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' \
	        | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" > $(SCAN_DIR)/cells_$$vt.v; \
	done
	$(SIM_NETLIST) -I $(SCAN_DIR) --top scan_shift_tb $(SCAN_DIR)/cells_L.v $(SCAN_DIR)/cells_SL.v \
	    scripts/scan_cells.sv tests/models/fakeram7_256x256.sv $(BUILD)/final.v scripts/scan_shift_tb.sv \
	    2>&1 | tee $(BUILD)/scan_sim.log

# Every register with a reset value at it by the end of each reset, with both resets and with each alone,
# and the control outputs of the RTL known two cycles after both. The checks are listed from the RTL first.
RESET_X_RUNS := both core ahb
reset-x:
	@mkdir -p $(BUILD)
	python3 scripts/reset_flops.py --lanes $(LANES) --out $(BUILD)/reset_x_checks.svh $(SOURCES) 2>&1 | tee $(BUILD)/reset_x.log
	@failed=0; for run in $(RESET_X_RUNS); do \
	    echo "reset-x: $$run run"; \
	    $(SIM) --top reset_x_tb -D CCALF_LANES=$(LANES) -I $(BUILD) $(SOURCES) tests/models/fakeram7_256x256.sv \
	        tests/models/ICGx1_ASAP7_75t_L.sv scripts/reset_x_tb.sv +reset=$$run 2>&1 | tee -a $(BUILD)/reset_x.log \
	        || failed=$$((failed + 1)); \
	done; \
	echo "reset-x: $$failed of $(words $(RESET_X_RUNS)) runs failed" | tee -a $(BUILD)/reset_x.log; test $$failed -eq 0

# Every AHB register back at its default after hresetn alone, asserted in mid-traffic
.PHONY: ahb-reset
ahb-reset:
	@mkdir -p $(BUILD)
	$(SIM) --top ahb_reset_tb -D CCALF_LANES=$(LANES) $(SOURCES) tests/models/fakeram7_256x256.sv \
	    tests/models/ICGx1_ASAP7_75t_L.sv tests/directed/ahb_reset_tb.sv 2>&1 | tee $(BUILD)/ahb_reset.log

# STATUS across the configuration crossing: polls after a commit, two commits and hresetn, and short core
# resets after a commit
.PHONY: cfg-status cfg-status-fault
cfg-status:
	@mkdir -p $(BUILD)
	$(SIM) --top cfg_status_tb -D CCALF_LANES=$(LANES) $(SOURCES) tests/models/fakeram7_256x256.sv \
	    tests/models/ICGx1_ASAP7_75t_L.sv tests/directed/cfg_status_tb.sv 2>&1 | tee $(BUILD)/cfg_status.log

# The STATUS test on the RTL, then on a copy whose transfer_pending covers only a started transfer and on
# a copy whose core reset raises the frame-error request, where it must fail
cfg-status-fault:
	LANES=$(LANES) bash scripts/cfg_status_fault.sh

# Both reset tests on the RTL, then on a copy whose LAMBDA gate lacks hresetn in its enable, where both
# must fail
.PHONY: reset-fault
reset-fault:
	LANES=$(LANES) bash scripts/gate_reset_fault.sh

project-checks: check-final scan-sim reset-x ahb-reset cfg-status enable-flops check-views check-spares check-spares-faults \
    check-constraints-final report-gates

# Spare cells of the final layout: inputs on tie nets, none on a chain or a tree, full clusters within
# reach of every point of the rows
.PHONY: check-spares check-spares-faults
check-spares: $(BUILD)/final.odb
	$(PNR) flow/check_spares.tcl 2>&1 | tee $(BUILD)/check_spares.log

# The spare check on a copy of the layout in memory with one fault planted, which it must fail each time
SPARE_FAULTS := untied chain distance far
check-spares-faults: $(BUILD)/final.odb
	@failed=0; for fault in $(SPARE_FAULTS); do \
	    log=$(BUILD)/check_spares_$$fault.log; \
	    if SPARE_FAULT=$$fault $(PNR) flow/check_spares.tcl > $$log 2>&1; then \
	        echo "check-spares-faults: the check passed with the $$fault fault"; failed=$$((failed + 1)); \
	    elif grep -q '^spares: FAIL' $$log; then \
	        echo "check-spares-faults: the $$fault fault fails $$(grep -c '^spares: FAIL' $$log) items"; \
	        grep '^spares: FAIL' $$log; \
	    else \
	        echo "check-spares-faults: the check with the $$fault fault stopped without a failed item"; failed=$$((failed + 1)); \
	    fi; \
	done; test $$failed -eq 0

# Registers that load under an enable and keep a feedback multiplexer, against the listed exceptions
.PHONY: enable-flops
enable-flops:
	@mkdir -p $(BUILD)
	python3 scripts/enable_flops.py --lanes $(LANES) --list 2>&1 | tee $(BUILD)/enable_flops.txt

# Everything from the RTL to the GDS and the views, the whole sign-off with its figures compared with
# runs/signoff.csv, then the project's own checks, then the rehearsal of a metal-only ECO on the signed-off
# layout with its own sign-off, whose verdict is reported apart. RELEASE=1 applies the release bars to
# both. The sub-makes go through SUBMAKE, so that make -n prints them and runs nothing.
SUBMAKE = $(MAKE) --no-print-directory
signoff: handoff
	@mkdir -p $(SIGNOFF_OUT)
	status=0; signoff run $(CONFIG) $(if $(RELEASE),--release) --out $(SIGNOFF_OUT)/full -j $(SIGNOFF_JOBS) 2>&1 \
	    | tee $(SIGNOFF_OUT)/full.log || status=1; \
	    $(SUBMAKE) -k project-checks || status=1; \
	    if $(SUBMAKE) rehearsal; then echo "signoff: $(GRADE) rehearsal passed"; \
	    else echo "signoff: $(GRADE) rehearsal FAILED"; status=1; fi; \
	    echo "signoff: $(GRADE) $$(grep -h '^SIGNOFF ' $(SIGNOFF_OUT)/full.log | tail -n 1)"; \
	    echo "signoff: $(GRADE) rehearsal $$(grep -h '^SIGNOFF ' $(SIGNOFF_OUT)/rehearsal.log | tail -n 1)"; \
	    exit $$status

# The rehearsal: the ECO on a copy of the RTL and model, the copy resynthesized, the ECO stage on the
# final layout, and the whole sign-off of the result against the copy
REHEARSAL_CONFIG := signoff/$(GRADE)-rehearsal.toml
.PHONY: rehearsal
rehearsal: rehearsal-source rehearsal-synth eco-metal
	signoff run $(REHEARSAL_CONFIG) $(if $(RELEASE),--release) --out $(SIGNOFF_OUT)/rehearsal -j $(SIGNOFF_JOBS) \
	    2>&1 | tee $(SIGNOFF_OUT)/rehearsal.log

# Write the rehearsal's figures into runs/signoff.csv, from the checks that give the recorded figures
REHEARSAL_RECORDED := lock,design,bench,size,placement,routing,power,slack,constrained,exceptions,frozen,goals
.PHONY: record-rehearsal
record-rehearsal: rehearsal-source rehearsal-synth eco-metal
	signoff run $(REHEARSAL_CONFIG) --record --only $(REHEARSAL_RECORDED) --out $(SIGNOFF_OUT)/rehearsal-record \
	    -j $(SIGNOFF_JOBS) 2>&1 | tee $(SIGNOFF_OUT)/rehearsal-record.log

# Write a whole sign-off's figures into runs/signoff.csv, after a change that is meant to move them
.PHONY: record
record: handoff
	signoff run $(CONFIG) --record --out $(SIGNOFF_OUT)/record -j $(SIGNOFF_JOBS)

clean-flow:
	rm -rf $(BUILD)

FORCE:

# Test command of the README: model tests, the bench with coverage and mutants, the flow through global
# placement with its checks, and the early sign-off on the placed design
SIGNOFF_OUT := build/signoff/$(GRADE)
.PHONY: ci model-tests function early

model-tests:
	python3 -m unittest discover -s model

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function -j $(THREADS)

early: $(BUILD)/placed.odb
	signoff run $(CONFIG) --early $(BUILD)/placed.def --out $(SIGNOFF_OUT)/early -j $(THREADS)

# Each step runs in a make of its own, and a failed step does not stop the later ones, so that every
# step is counted. The last line is the count that CI reads.
CI_STEPS := model-tests function ci-flow early grade-bench gating-checks

# The RTL's gating rule and its resets: enable registers against the listed exceptions, every register with
# a reset value after each reset alone, the AHB registers after hresetn alone in mid-traffic, and STATUS
# across the crossing with its faulty copies
.PHONY: gating-checks
gating-checks:
	status=0; \
	$(MAKE) --no-print-directory enable-flops || status=1; \
	$(MAKE) --no-print-directory reset-x || status=1; \
	$(MAKE) --no-print-directory ahb-reset || status=1; \
	$(MAKE) --no-print-directory cfg-status-fault || status=1; \
	exit $$status

# The 21-lane grade's lock, design and bench, on the sources alone
.PHONY: grade-bench
grade-bench:
	signoff run signoff/ccalf-l21.toml --only lock,design,bench --out build/signoff/ccalf-l21/function -j $(THREADS)

ci:
	@failed=0; \
	for step in $(CI_STEPS); do \
	    echo "ci: running $$step"; \
	    if $(MAKE) --no-print-directory $$step; then echo "ci: $$step passed"; \
	    else echo "ci: $$step failed"; failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $(words $(CI_STEPS)) steps ran"; \
	echo "ci: $$(($(words $(CI_STEPS)) - failed)) passed, $$failed failed"; \
	test $$failed -eq 0

# Hold endpoints and hold buffers by class, and clock tree latency by clock, mode and corner, of one
# stage (REPORT_STAGE is cts, route or final). The final stage is timed on its extracted parasitics.
REPORT_STAGE ?= final
REPORT_WIRES = $(if $(filter final,$(REPORT_STAGE)),SPEF=$(BUILD)/final.spef)
.PHONY: report-hold report-clocks

report-hold: $(BUILD)/$(REPORT_STAGE).odb
	STAGE=$(REPORT_STAGE) $(REPORT_WIRES) $(PNR) flow/report_hold.tcl 2>&1 | tee $(BUILD)/report_hold_$(REPORT_STAGE).log

# What makes up the hold need of the endpoints with the most hold-buffer delay, by class, at the fast corner
.PHONY: report-hold-parts report-hold-change power-breakdown
report-hold-parts: $(BUILD)/$(REPORT_STAGE).odb
	STAGE=$(REPORT_STAGE) $(REPORT_WIRES) $(PNR) flow/report_hold_parts.tcl 2>&1 | tee $(BUILD)/report_hold_parts_$(REPORT_STAGE).log

# Fast-corner hold slack of each endpoint on the global routes and once extracted, and the change between
report-hold-change: $(BUILD)/final.odb
	STAGE=route WIRES=global_routing $(PNR) flow/report_hold_change.tcl 2>&1 | tee $(BUILD)/report_hold_change_route.log
	STAGE=final SPEF=$(BUILD)/final.spef $(PNR) flow/report_hold_change.tcl 2>&1 | tee $(BUILD)/report_hold_change_final.log

# Power of a sign-off run by kind, by unit and class, and clock gating by unit
SIGNOFF_RUN ?= build/signoff/$(GRADE)/record
power-breakdown:
	python3 scripts/power_breakdown.py $(SIGNOFF_RUN) | tee $(BUILD)/power_breakdown.txt

# Clock gates by enable setup slack at SS, with the clock pins below each (REPORT_STAGE is cts or final)
.PHONY: report-gates
report-gates: $(BUILD)/$(REPORT_STAGE).odb
	STAGE=$(REPORT_STAGE) $(PNR) flow/report_gates.tcl 2>&1 | tee $(BUILD)/report_gates_$(REPORT_STAGE).log

report-clocks: $(BUILD)/$(REPORT_STAGE).odb
	STAGE=$(REPORT_STAGE) $(REPORT_WIRES) $(PNR) flow/report_clocks.tcl 2>&1 | tee $(BUILD)/report_clocks_$(REPORT_STAGE).log

# Unit placement and crossing-bus segments of one stage, and setup by path class of the placed or final layout
.PHONY: report-units report-setup
report-units: $(BUILD)/$(REPORT_STAGE).odb
	STAGE=$(REPORT_STAGE) $(PNR) flow/report_units.tcl 2>&1 | tee $(BUILD)/report_units_$(REPORT_STAGE).log

report-setup: $(BUILD)/$(REPORT_STAGE).odb
	STAGE=$(REPORT_STAGE) $(PNR) flow/report_setup.tcl 2>&1 | tee $(BUILD)/report_setup_$(REPORT_STAGE).log

# Metal-only ECO stage
include eco/eco-metal.mk

# Rehearsal of a metal-only ECO on a patched copy of the sources
include eco/rehearsal.mk

# Congestion of the tree stage's database with its spares, without their tie nets and without any spare,
# each routed globally as the route stage does (flow/congestion_spares.tcl), and the edges that each adds
.PHONY: congestion-spares compare-tree layout-tests
congestion-spares: $(BUILD)/cts.odb
	@for form in with untied without; do \
	    SPARES=$$form $(PNR) flow/congestion_spares.tcl > $(BUILD)/congestion_$$form.log 2>&1 \
	        || { echo "congestion-spares: the $$form form failed, see $(BUILD)/congestion_$$form.log"; exit 1; }; \
	done
	python3 scripts/congestion_compare.py --dir $(BUILD) 2>&1 | tee $(BUILD)/congestion_spares.txt

# The tree stage's cells before repair, spares apart, against another build's list (TREE_REFERENCE, the
# cts_cells.tsv of a build whose tree stage lists its cells at the same point)
compare-tree: $(BUILD)/cts.odb
	@test -n "$(TREE_REFERENCE)" || { echo "compare-tree: give TREE_REFERENCE=path/cts_cells.tsv"; exit 1; }
	python3 scripts/compare_cells.py $(TREE_REFERENCE) $(BUILD)/cts_cells.tsv 2>&1 | tee $(BUILD)/compare_tree.txt

# The layout comparison scripts on small inputs, in the test command
layout-tests:
	python3 -m unittest discover -s tests/layout -v
CI_STEPS += layout-tests
