# Functional ECO 1 on release 1.0's routed database. The RTL fix (ECO_PATCH) is applied to a
# copy of rtl/ and synthesized with the frozen script; the registers whose fan-in cones
# changed get the new cones in a copy of the routed database, which is then placed and
# routed incrementally, repaired, filled and extracted. Included by the Makefile with ECO=eco1.
ECO_PATCH   ?= eco/$(ECO)_rtl.patch
ECO_RTL_DIR := $(BUILD_DIR)/rtl
RELEASE_DB  := $(RELEASE_DIR)/6_final.odb

# the ECO's RTL: the patched copies, for synthesis and the equivalence check, whichever
# of the two the design description lists
RELEASE_RTL_FILES := $(patsubst $(ECO_RTL_DIR)/%,rtl/%,$(RTL_FILES))
RTL_FILES    := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RELEASE_RTL_FILES))
RTL_INCLUDES := $(patsubst rtl,$(ECO_RTL_DIR),$(RTL_INCLUDES))

ECO_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
ECO_LIBS = $(foreach flavour,LVT SLVT RVT,$(foreach group,INVBUF SIMPLE AO OA,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib.gz)))
ECO_PLACE_SCRIPTS := flow/eco1_place.tcl flow/eco1_place_repair.tcl flow/eco_vt.tcl flow/settings.tcl $(LAYOUT_HOOKS) $(ECO_LAYOUT)
ECO_ROUTE_SCRIPTS := flow/eco1_route.tcl flow/settings.tcl $(LAYOUT_HOOKS)
export RELEASE_DB ECO

rtl: $(ECO_RTL_DIR)/patched
synth: $(BUILD_DIR)/synth.v
place: $(BUILD_DIR)/3_3_placed.odb
route: $(BUILD_DIR)/6_final.odb
eco: $(BUILD_DIR)/5_3_eco.odb
$(ECO): route
gds: $(BUILD_DIR)/6_final.gds
.PHONY: $(ECO) rtl

# patched RTL
$(BUILD_DIR)/rtl.hash: FORCE
	@test -f $(ECO_PATCH) || { echo "$(ECO): no RTL patch $(ECO_PATCH)"; exit 1; }
	$(call hash_inputs,$@,$(RELEASE_RTL_FILES) $(wildcard rtl/*.vh) $(ECO_PATCH),$(ECO))

# A patch written from the repository root (a/rtl/...) applies in the build folder, one
# written inside rtl/ (a/NAME.v) in the copy itself.
$(ECO_RTL_DIR)/patched: $(BUILD_DIR)/rtl.hash
	rm -rf $(ECO_RTL_DIR)
	cp -r rtl $(ECO_RTL_DIR)
	if grep -q '^+++ b/rtl/' $(ECO_PATCH); then \
		patch -p1 --no-backup-if-mismatch -d $(BUILD_DIR) < $(ECO_PATCH); \
	else \
		patch -p1 --no-backup-if-mismatch -d $(ECO_RTL_DIR) < $(ECO_PATCH); \
	fi
	cp $(ECO_PATCH) $@

# synthesis of the patched RTL, as in the release
$(BUILD_DIR)/synth.hash: $(ECO_RTL_DIR)/patched FORCE
	$(call hash_inputs,$@,$(RTL_FILES) $(wildcard $(addsuffix /*.vh,$(RTL_INCLUDES))) tools/synth.tcl $(FUNC_SDC),$(TOP) $(SYNTH_VERSION))

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.hash
	@rm -rf $(BUILD_DIR)/stages
	$(call timed,synth,SYNTH_OUT=$(BUILD_DIR) SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(TOP) \
		SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_SDC=$(FUNC_SDC) $(SYNTH_COMMAND))

# the routed release database as a netlist, whose gates the cone step checks before reuse
$(BUILD_DIR)/release_layout.hash: FORCE
	$(call hash_inputs,$@,$(RELEASE_DB) flow/eco_netlist.tcl,$(LAYOUT_VERSION))

$(BUILD_DIR)/release_layout.v: $(BUILD_DIR)/release_layout.hash
	$(call timed,release_netlist,ECO_DB=$(RELEASE_DB) ECO_NETLIST=$@ $(LAYOUT_COMMAND) flow/eco_netlist.tcl)

# changed registers and the patch of their cones
$(BUILD_DIR)/cones.hash: $(BUILD_DIR)/synth.v $(BUILD_DIR)/release_layout.v FORCE
	$(call hash_inputs,$@,$(BUILD_DIR)/synth.v $(RELEASE_DIR)/synth.v $(RELEASE_DIR)/6_final.def $(BUILD_DIR)/release_layout.v scripts/eco_cones.py,$(ECO))

$(BUILD_DIR)/eco_cones.tsv: $(BUILD_DIR)/cones.hash
	$(call timed,cones,python3 scripts/eco_cones.py cones --release $(RELEASE_DIR)/synth.v \
		--eco $(BUILD_DIR)/synth.v --release-def $(RELEASE_DIR)/6_final.def \
		--release-layout $(BUILD_DIR)/release_layout.v --lef $(ECO_LEFS) --liberty $(ECO_LIBS) \
		--prefix $(ECO) --report $(BUILD_DIR)/eco_registers.rpt --patch $@)
	@cat $(BUILD_DIR)/eco_registers.rpt

# The floorplan and the scan chains stay the release's: the ECO adds no flop.
$(BUILD_DIR)/2_floorplan.odb: $(RELEASE_DIR)/2_floorplan.odb
	@mkdir -p $(BUILD_DIR)
	cp $(RELEASE_DIR)/2_floorplan.def $(BUILD_DIR)/2_floorplan.def
	cp $< $@

$(BUILD_DIR)/scan_chains.tsv: $(RELEASE_DIR)/scan_chains.tsv
	@mkdir -p $(BUILD_DIR)
	cp $< $@

# cones into a copy of the routed database, dead gates swept, new cells placed
$(BUILD_DIR)/place.hash: $(BUILD_DIR)/eco_cones.tsv $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/scan_chains.tsv FORCE
	$(call hash_inputs,$@,$(BUILD_DIR)/eco_cones.tsv $(RELEASE_DB) $(ECO_PLACE_SCRIPTS) $(FUNC_SDC),$(LAYOUT_VERSION) $(THREADS))

$(BUILD_DIR)/3_3_placed.odb: $(BUILD_DIR)/place.hash
	$(call timed,place,SDC_FILE=$(FUNC_SDC) $(LAYOUT_COMMAND) flow/eco1_place.tcl)
	$(call timed,place_repair,SDC_FILE=$(FUNC_SDC) $(LAYOUT_COMMAND) flow/eco1_place_repair.tcl)

# incremental global and detailed routing of the changed nets
$(BUILD_DIR)/route.hash: $(BUILD_DIR)/3_3_placed.odb FORCE
	$(call hash_inputs,$@,$(BUILD_DIR)/3_3_placed.odb $(ECO_ROUTE_SCRIPTS) $(FUNC_SDC),$(LAYOUT_VERSION) $(THREADS))

$(BUILD_DIR)/5_2_route.odb: $(BUILD_DIR)/route.hash
	$(call timed,route,SDC_FILE=$(FUNC_SDC) $(LAYOUT_COMMAND) flow/eco1_route.tcl)

# timing repair at SS and FF, in the functional mode and then in the shift mode
ECO_REPAIR_SCRIPTS := flow/eco1_repair.tcl flow/settings.tcl $(LAYOUT_HOOKS) $(ECO_LAYOUT)

$(BUILD_DIR)/eco_func.hash: $(BUILD_DIR)/5_2_route.odb FORCE
	$(call hash_inputs,$@,$(BUILD_DIR)/5_2_route.odb $(ECO_REPAIR_SCRIPTS) $(FUNC_SDC),$(LAYOUT_VERSION) $(THREADS))

$(BUILD_DIR)/5_3_eco_func.odb: $(BUILD_DIR)/eco_func.hash
	$(call timed,eco_func,ECO_MODE=func ECO_INPUT=5_2_route ECO_OUTPUT=5_3_eco_func SDC_FILE=$(FUNC_SDC) \
		$(LAYOUT_COMMAND) flow/eco1_repair.tcl)

$(BUILD_DIR)/eco.hash: $(BUILD_DIR)/5_3_eco_func.odb FORCE
	$(call hash_inputs,$@,$(BUILD_DIR)/5_3_eco_func.odb $(ECO_REPAIR_SCRIPTS) $(SHIFT_SDC),$(LAYOUT_VERSION) $(THREADS))

$(BUILD_DIR)/5_3_eco.odb: $(BUILD_DIR)/eco.hash
	$(call timed,eco_shift,ECO_MODE=shift ECO_INPUT=5_3_eco_func ECO_OUTPUT=5_3_eco SDC_FILE=$(SHIFT_SDC) \
		$(LAYOUT_COMMAND) flow/eco1_repair.tcl)

# fill, the final database and its parasitics: the release's finish stage
$(BUILD_DIR)/finish.hash: $(BUILD_DIR)/5_3_eco.odb FORCE
	$(call hash_inputs,$@,$(BUILD_DIR)/5_3_eco.odb $(FLOW_SCRIPTS) $(FINISH_SCRIPTS) $(FUNC_SDC),$(LAYOUT_VERSION) $(THREADS))

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/finish.hash
	$(call timed,finish,STAGE=finish SDC_FILE=$(FUNC_SDC) $(LAYOUT_COMMAND) flow/stage.tcl)
	python3 scripts/eco_cones.py changes --release-def $(RELEASE_DIR)/6_final.def \
		--eco-def $(BUILD_DIR)/6_final.def --report $(BUILD_DIR)/eco_changes.rpt

# The [frozen] table of the ECO's sign-off configuration, with the release gates that the
# placement step swept as dead under except (scripts/eco_frozen.py). check-frozen-except
# fails where the committed file is not the one this build gives.
FROZEN_TOML := signoff/$(TOP)_$(ECO).frozen.toml
.PHONY: frozen-except check-frozen-except
frozen-except: $(BUILD_DIR)/3_3_placed.odb
	python3 scripts/eco_frozen.py $(BUILD_DIR)/eco_place.rpt $(RELEASE_DIR)/6_final.def $(FROZEN_TOML)

check-frozen-except: $(BUILD_DIR)/3_3_placed.odb
	python3 scripts/eco_frozen.py $(BUILD_DIR)/eco_place.rpt $(RELEASE_DIR)/6_final.def $(BUILD_DIR)/frozen.toml
	cmp $(BUILD_DIR)/frozen.toml $(FROZEN_TOML) \
		|| { echo "$(FROZEN_TOML) is not this build's: run make ECO=$(ECO) frozen-except"; exit 1; }

# Next state of the final netlist against the ECO's synthesized netlist, by simulation on
# random values (scripts/eco_cones.py compare): finds a cone carried wrongly in a minute,
# where the proof (make equivalence) can take hours on this netlist.
$(BUILD_DIR)/final_netlist.v: $(BUILD_DIR)/6_final.odb
	ECO_DB=$(BUILD_DIR)/6_final.odb ECO_NETLIST=$@ $(LAYOUT_COMMAND) flow/eco_netlist.tcl \
		> $(BUILD_DIR)/final_netlist.log 2>&1 || { tail -20 $(BUILD_DIR)/final_netlist.log; exit 1; }

.PHONY: check-next-state
check-next-state: $(BUILD_DIR)/final_netlist.v
	python3 scripts/eco_cones.py compare --reference $(BUILD_DIR)/synth.v --netlist $< \
		--lef $(ECO_LEFS) --liberty $(ECO_LIBS) --hold-low scan_en test_mode --report $(BUILD_DIR)/next_state.rpt
