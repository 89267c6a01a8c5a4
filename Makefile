# ccalf build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

LANES ?= 14
THREADS ?= 8
BUILD := build/ccalf

SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
KIT_LIBS := $(shell echo 'source flow/settings.tcl; puts "[join $$slow_libs] $$sram_lib"' | tclsh)
FLOW_COMMON := flow/settings.tcl constraints/ccalf_func.sdc

include tools/tools.mk

.PHONY: synth floorplan pdn scan place picture check-floorplan check-constraints equivalence ci-flow clean-flow FORCE

synth: $(BUILD)/ccalf.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
place: $(BUILD)/placed.odb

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
	$(call hash_inputs,$< flow/place.tcl flow/stitch.tcl $(FLOW_COMMON),$(PNR_VERSION))

$(BUILD)/%.odb: $(BUILD)/%.sha256
	@echo "$*: running flow/$*.tcl"
	@start=$$SECONDS; $(PNR) flow/$*.tcl 2>&1 | tee $(BUILD)/$*.log; \
	    echo "$*: $$((SECONDS - start)) s" | tee -a $(BUILD)/times.txt

$(BUILD)/placed.odb: $(BUILD)/place.sha256
	@echo "place: running flow/place.tcl"
	@start=$$SECONDS; $(PNR) flow/place.tcl 2>&1 | tee $(BUILD)/place.log; \
	    echo "place: $$((SECONDS - start)) s" | tee -a $(BUILD)/times.txt

# Picture of the placed design
picture: $(BUILD)/placed.png
$(BUILD)/placed.png: $(BUILD)/placed.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl 2>&1 | tee $(BUILD)/picture.log

# Checks of the placed design
check-floorplan: $(BUILD)/placed.odb
	$(PNR) flow/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log

check-constraints: $(BUILD)/placed.odb
	MODE=func $(PNR_STRICT) tools/check_constraints.tcl 2>&1 | tee $(BUILD)/check_func.log
	MODE=shift $(PNR_STRICT) tools/check_constraints.tcl 2>&1 | tee $(BUILD)/check_shift.log

# Equivalence of the placed netlist with the RTL, run in the real folder with the inputs one level down
EQUIV_DIR = $(realpath $(BUILD))/equivalence
equivalence: $(BUILD)/placed.odb
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(REFERENCE) $(foreach lib,$(KIT_LIBS),--lib $(lib)) -o $(EQUIV_DIR)/in/ref.v $(SOURCES) 2>&1 | tee $(BUILD)/reference.log
	EQUIV_NETLIST=$(EQUIV_DIR)/in/net.v $(PNR) flow/write_netlist.tcl 2>&1 | tee $(BUILD)/write_netlist.log
	cp -r $(BUILD)/stages $(EQUIV_DIR)/in/stages
	sed "s|@LIBERTY@|$(shell echo $(KIT_LIBS) | sed 's/ /, /g')|" $(EQUIV_TEMPLATE) > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) job.yaml 2>&1 | tee $(CURDIR)/$(BUILD)/equivalence.log

# Synthesis through global placement, then the constraints, the equivalence and the floorplan
ci-flow: place
	$(MAKE) check-constraints
	$(MAKE) equivalence
	$(MAKE) check-floorplan

clean-flow:
	rm -rf $(BUILD)

FORCE:

# Test command of the README: model tests, the bench with coverage and mutants, the flow through global
# placement with its checks, and the early sign-off on the placed design
SIGNOFF_OUT := build/signoff
.PHONY: ci model-tests function early

model-tests:
	python3 -m unittest discover -s model

function:
	signoff run signoff/ccalf.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function -j $(THREADS)

early: $(BUILD)/placed.odb
	signoff run signoff/ccalf.toml --early $(BUILD)/placed.def --out $(SIGNOFF_OUT)/early -j $(THREADS)

ci: model-tests function ci-flow early
