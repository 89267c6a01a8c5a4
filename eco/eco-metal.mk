# Metal-only ECO of the signed-off layout

# The 21-lane grade takes its own description where there is one
ECO ?= $(if $(wildcard eco/rehearsal/$(GRADE).eco),eco/rehearsal/$(GRADE).eco,eco/rehearsal/ccalf.eco)
ECO_METAL := $(BUILD)/eco-metal
ECO_METAL_LOG := $(ECO_METAL)/eco_metal.log
ECO_METAL_OUT := $(addprefix $(ECO_METAL)/,eco.def eco.odb eco.v eco.gds changed_nets.txt)
ECO_METAL_SCRIPTS := flow/eco_metal.tcl flow/eco_route.tcl flow/eco_load.tcl flow/stream.py flow/eco_gds_vias.py \
    scripts/splice_def.py scripts/check_eco_def.py eco/eco-metal.mk
TECH_LEF = $(word 1,$(STREAM_LEFS))
KIT_LYT = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

.PHONY: eco-metal
eco-metal: $(ECO_METAL_OUT)

# The stage starts from the release's database and DEF as they are, and never rebuilds them
$(ECO_METAL)/eco-metal.sha256: FORCE
	@test -f $(BUILD)/final.odb -a -f $(BUILD)/final.def || { echo "eco-metal: $(BUILD)/final.odb and final.def are missing"; exit 1; }
	@test -f $(ECO) || { echo "eco-metal: no description $(ECO)"; exit 1; }
	$(call hash_inputs,$(BUILD)/final.odb $(BUILD)/final.def $(ECO) $(ECO_METAL_SCRIPTS) $(FLOW_SCENES),$(PNR_VERSION))

# Each step is timed into the log. A failed step removes the outputs, so that the next make runs the stage again.
define eco_metal_step
	echo "eco-metal: $(1)" | tee -a $(ECO_METAL_LOG); start=$$SECONDS; \
	{ $(2); } 2>&1 | tee -a $(ECO_METAL_LOG) || { echo "eco-metal: $(1) failed" | tee -a $(ECO_METAL_LOG); rm -f $(ECO_METAL_OUT); exit 1; }; \
	echo "eco-metal: $(1) took $$((SECONDS - start)) s" | tee -a $(ECO_METAL_LOG)
endef

$(ECO_METAL_OUT) &: $(ECO_METAL)/eco-metal.sha256
	@rm -f $(ECO_METAL_OUT) $(addprefix $(ECO_METAL)/,patched.def routed.def dont_touch.txt eco_route_drc.rpt eco_drc.rpt eco_paths.txt eco_hold.txt)
	@echo "eco-metal: $(ECO) on $(BUILD)/final.odb" | tee $(ECO_METAL_LOG)
	@$(call eco_metal_step,select and connect,ECO_FILE=$(ECO) ECO_DIR=$(ECO_METAL) $(PNR) flow/eco_metal.tcl)
	@$(call eco_metal_step,route,ECO_DIR=$(ECO_METAL) $(PNR) flow/eco_route.tcl)
	@$(call eco_metal_step,splice,python3 scripts/splice_def.py --patched $(ECO_METAL)/patched.def \
	    --routed $(ECO_METAL)/routed.def --nets $(ECO_METAL)/changed_nets.txt --out $(ECO_METAL)/eco.def)
	@$(call eco_metal_step,database rule check and timing,ECO_DIR=$(ECO_METAL) $(PNR) flow/eco_load.tcl)
	@$(call eco_metal_step,stream,klayout -zz -r flow/stream.py -rd lyt=$(KIT_LYT) -rd design=$(ECO_METAL)/eco.def \
	    -rd top_name=ccalf -rd lefs="$(STREAM_LEFS)" -rd gds="$(STREAM_GDS)" -rd allow_empty='fakeram7_.*' \
	    -rd output=$(ECO_METAL)/eco.gds)
	@$(call eco_metal_step,vias in the GDS,klayout -zz -r flow/eco_gds_vias.py -rd gds=$(ECO_METAL)/eco.gds \
	    -rd design=$(ECO_METAL)/eco.def -rd nets=$(ECO_METAL)/changed_nets.txt -rd lef=$(TECH_LEF) -rd lyt=$(KIT_LYT))
	@$(call eco_metal_step,check against the release,python3 scripts/check_eco_def.py --release $(BUILD)/final.def \
	    --eco $(ECO_METAL)/eco.def --lef $(TECH_LEF) --nets $(ECO_METAL)/changed_nets.txt)
	@touch $(ECO_METAL_OUT)

# The splice and the release check on small DEF files, in the test command
.PHONY: eco-tests
eco-tests:
	python3 -m unittest discover -s tests/eco -v
CI_STEPS += eco-tests
