# Rehearsal of a metal-only ECO

# The copy is redone when any source, case, patch or the grade's design file changes
REHEARSAL := $(BUILD)/rehearsal
REHEARSAL_DESIGN := $(REHEARSAL)/design-rehearsal.json
REHEARSAL_PATCHES := eco/rehearsal/rtl.patch eco/rehearsal/model.patch
REHEARSAL_ECO ?= eco/rehearsal/ccalf.eco
REHEARSAL_SOURCES = $(addprefix $(REHEARSAL)/,$(SOURCES))
REHEARSAL_INPUTS = $(shell find rtl model tests -type f ! -path '*/__pycache__/*' | LC_ALL=C sort) \
    $(DESIGN_FILE) $(REHEARSAL_PATCHES) scripts/rehearsal_design.py

# Signed-off build of the grade that the ECO starts from
RELEASED ?= $(BUILD)

.PHONY: rehearsal-source rehearsal-synth rehearsal-equiv
rehearsal-source: $(REHEARSAL_DESIGN)

$(REHEARSAL)/source.sha256: FORCE
	$(call hash_inputs,$(REHEARSAL_INPUTS),LANES=$(LANES))

$(REHEARSAL_DESIGN): $(REHEARSAL)/source.sha256
	@echo "rehearsal-source: copying rtl, model, tests and $(DESIGN_FILE) into $(REHEARSAL)"
	@rm -rf $(REHEARSAL)/rtl $(REHEARSAL)/model $(REHEARSAL)/tests $@
	@cp -r rtl model tests $(DESIGN_FILE) $(REHEARSAL)/
	@rm -rf $(REHEARSAL)/model/__pycache__

	@# Apply the patches, with no fuzz, and stop at the first hunk that fails
	@for patch in $(REHEARSAL_PATCHES); do \
	    echo "rehearsal-source: applying $$patch"; \
	    patch -d $(REHEARSAL) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$patch \
	        || { echo "rehearsal-source: $$patch does not apply"; exit 1; }; \
	done

	@# Write every case's expected stream with the copy's model
	python3 $(REHEARSAL)/model/gen_expected.py 2>&1 | tee $(REHEARSAL)/gen_expected.log
	python3 scripts/rehearsal_design.py --design $(DESIGN_FILE) --copy $(REHEARSAL) --out $@

# Synthesis of the copy, and its registers and cells against the released netlist
$(REHEARSAL)/synth.sha256: $(REHEARSAL_DESIGN) FORCE
	$(call hash_inputs,$(REHEARSAL_SOURCES) tools/synth.tcl $(FLOW_COMMON),LANES=$(LANES) $(SYNTH_VERSION))

$(REHEARSAL)/ccalf.v: $(REHEARSAL)/synth.sha256
	@echo "rehearsal-synth: LANES=$(LANES)"
	@rm -rf $(REHEARSAL)/stages
	@start=$$SECONDS; $(call SYNTH_INTO,$(REHEARSAL),$(REHEARSAL_SOURCES)) 2>&1 | tee $(REHEARSAL)/synth.log; \
	    echo "rehearsal-synth: $$((SECONDS - start)) s"

rehearsal-synth: $(REHEARSAL)/ccalf.v
	python3 scripts/netlist_changes.py $(RELEASED)/ccalf.v $< | tee $(REHEARSAL)/synth_changes.txt

# The ECO description applied to the released synthesized netlist, proved against the copy's RTL with
# the project's equivalence job. REHEARSAL_ECO= leaves the netlist as released, and the proof must fail.
# REHEARSAL_EQUIV_JOB names another job, and REHEARSAL_EQUIV_NAME the folder under the copy, so that the
# proof and its control (REHEARSAL_ECO= REHEARSAL_EQUIV_NAME=control) can stand side by side.
REHEARSAL_EQUIV_JOB ?= tools/equivalence_final.yaml
REHEARSAL_EQUIV_NAME ?= equivalence
REHEARSAL_EQUIV = $(realpath $(REHEARSAL))/$(REHEARSAL_EQUIV_NAME)
rehearsal-equiv: $(REHEARSAL_DESIGN)
	@rm -rf $(REHEARSAL_EQUIV) && mkdir -p $(REHEARSAL_EQUIV)/in
	$(REFERENCE) $(foreach lib,$(KIT_LIBS),--lib $(lib)) -o $(REHEARSAL_EQUIV)/in/ref.v $(REHEARSAL_SOURCES) 2>&1 \
	    | tee $(REHEARSAL_EQUIV)/reference.log
	$(if $(REHEARSAL_ECO),python3 scripts/apply_eco_netlist.py --eco $(REHEARSAL_ECO) --netlist $(RELEASED)/ccalf.v \
	    --out $(REHEARSAL_EQUIV)/eco.v 2>&1 | tee $(REHEARSAL_EQUIV)/apply_eco.log,cp $(RELEASED)/ccalf.v $(REHEARSAL_EQUIV)/eco.v)
	sed -e '/^ *scan_out,$$/d' -e 's/^ *output \(\[[0-9]*:0\] \)\{0,1\}scan_out;/ wire \1scan_out;/' \
	    -e 's/, scan_out);$$/);/' \
	    $(REHEARSAL_EQUIV)/eco.v > $(REHEARSAL_EQUIV)/in/net.v
	@if grep -q '^ *\(output .*\)\{0,1\}scan_out[,;)]' $(REHEARSAL_EQUIV)/in/net.v; then \
	    echo "rehearsal-equiv: scan_out is still a port of in/net.v"; exit 1; fi
	cp -r $(RELEASED)/stages $(REHEARSAL_EQUIV)/in/stages
	sed -e "s|@LIBERTY@|$(shell echo $(KIT_LIBS) | sed 's/ /, /g')|" -e "s|@THREADS@|$(THREADS)|" \
	    $(REHEARSAL_EQUIV_JOB) > $(REHEARSAL_EQUIV)/job.yaml
	cd $(REHEARSAL_EQUIV) && $(EQUIV) job.yaml 2>&1 | tee $(REHEARSAL_EQUIV)/equivalence.log
