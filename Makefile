# rsfec implementation flow. Each stage is redone when the content of its inputs changes:
# a stage's .hash file is rewritten only when the sum of its inputs differs, and the stage
# depends on that file, not on the inputs' dates.
include tools/tools.mk

TOP          ?= rsfec
BUILD_DIR    ?= build/$(TOP)
DESIGN_JSON  ?= design.json
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS      ?= 8
FUNC_SDC     ?= constraints/rsfec_func.sdc
SHIFT_SDC    ?= constraints/rsfec_shift.sdc

design_field = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' $(DESIGN_JSON) $(1))
RTL_FILES    := $(call design_field,files)
RTL_INCLUDES := $(call design_field,inc)

FLOW_SCRIPTS := flow/settings.tcl flow/stage.tcl $(LAYOUT_HOOKS)
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl flow/scan_stitch.tcl
PLACE_SCRIPTS := flow/place.tcl flow/scan_stitch.tcl
CTS_SCRIPTS := flow/cts.tcl
ROUTE_SCRIPTS := flow/route.tcl
ECO_SCRIPTS := flow/eco.tcl $(LAYOUT_ECO)
FINISH_SCRIPTS := flow/finish.tcl

export PLATFORM_DIR TOP BUILD_DIR
export FLOW_DIR := $(CURDIR)/flow

# hash_inputs: folder/stage.hash from files and words; kept when the sum is unchanged
define hash_inputs
	@mkdir -p $(BUILD_DIR)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

# timed: runs a command and appends its wall time to times.tsv
define timed
	@start=$$(date +%s); $(2) > $(BUILD_DIR)/$(1).log 2>&1 || { tail -30 $(BUILD_DIR)/$(1).log; exit 1; }; \
	end=$$(date +%s); printf '%s\t%s s\n' $(1) $$((end - start)) | tee -a $(BUILD_DIR)/times.tsv
endef

.PHONY: power-sources check-power-sources
.PHONY: all test synth floorplan place cts route eco gds picture picture-routed signoff clock-tree-report crossing-report slvt-share utilization check-route check-floorplan final-timing views pin-order clean FORCE
all: place

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_3_placed.odb
cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/6_final.odb
eco: $(BUILD_DIR)/5_3_eco.odb
gds: $(BUILD_DIR)/6_final.gds

$(BUILD_DIR)/synth.hash: FORCE
	$(call hash_inputs,$@,$(RTL_FILES) $(wildcard $(addsuffix /*.vh,$(RTL_INCLUDES))) tools/synth.tcl $(FUNC_SDC),$(TOP) $(RTL_INCLUDES) $(SYNTH_VERSION))

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.hash
	@rm -rf $(BUILD_DIR)/stages
	$(call timed,synth,SYNTH_OUT=$(BUILD_DIR) SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(TOP) \
		SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_SDC=$(FUNC_SDC) $(SYNTH_COMMAND))

$(BUILD_DIR)/floorplan.hash: $(BUILD_DIR)/synth.v FORCE
	$(call hash_inputs,$@,$(BUILD_DIR)/synth.v $(FLOW_SCRIPTS) $(FLOORPLAN_SCRIPTS) $(FUNC_SDC),$(LAYOUT_VERSION))

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/floorplan.hash
	$(call timed,floorplan,STAGE=floorplan SDC_FILE=$(FUNC_SDC) $(LAYOUT_COMMAND) flow/stage.tcl)

$(BUILD_DIR)/place.hash: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call hash_inputs,$@,$(BUILD_DIR)/2_floorplan.odb $(FLOW_SCRIPTS) $(PLACE_SCRIPTS) $(FUNC_SDC),$(LAYOUT_VERSION) $(THREADS))

$(BUILD_DIR)/3_3_placed.odb: $(BUILD_DIR)/place.hash
	$(call timed,place,STAGE=place SDC_FILE=$(FUNC_SDC) $(LAYOUT_COMMAND) flow/stage.tcl)

$(BUILD_DIR)/cts.hash: $(BUILD_DIR)/3_3_placed.odb FORCE
	$(call hash_inputs,$@,$(BUILD_DIR)/3_3_placed.odb $(FLOW_SCRIPTS) $(CTS_SCRIPTS) $(FUNC_SDC),$(LAYOUT_VERSION) $(THREADS))

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/cts.hash
	$(call timed,cts,STAGE=cts SDC_FILE=$(FUNC_SDC) $(LAYOUT_COMMAND) flow/stage.tcl)

$(BUILD_DIR)/route.hash: $(BUILD_DIR)/4_cts.odb FORCE
	$(call hash_inputs,$@,$(BUILD_DIR)/4_cts.odb $(FLOW_SCRIPTS) $(ROUTE_SCRIPTS) $(FUNC_SDC),$(LAYOUT_VERSION) $(THREADS))

$(BUILD_DIR)/5_2_route.odb: $(BUILD_DIR)/route.hash
	$(call timed,route,STAGE=route SDC_FILE=$(FUNC_SDC) $(LAYOUT_COMMAND) flow/stage.tcl)

$(BUILD_DIR)/eco.hash: $(BUILD_DIR)/5_2_route.odb FORCE
	$(call hash_inputs,$@,$(BUILD_DIR)/5_2_route.odb $(FLOW_SCRIPTS) $(ECO_SCRIPTS) $(FUNC_SDC),$(LAYOUT_VERSION) $(THREADS))

$(BUILD_DIR)/5_3_eco.odb: $(BUILD_DIR)/eco.hash
	$(call timed,eco,STAGE=eco SDC_FILE=$(FUNC_SDC) $(LAYOUT_COMMAND) flow/stage.tcl)

$(BUILD_DIR)/finish.hash: $(BUILD_DIR)/5_3_eco.odb FORCE
	$(call hash_inputs,$@,$(BUILD_DIR)/5_3_eco.odb $(FLOW_SCRIPTS) $(FINISH_SCRIPTS) $(FUNC_SDC),$(LAYOUT_VERSION) $(THREADS))

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/finish.hash
	$(call timed,finish,STAGE=finish SDC_FILE=$(FUNC_SDC) $(LAYOUT_COMMAND) flow/stage.tcl)

# GDS: the routed DEF with the cells' own layouts; the SRAM abstracts have none
CELL_GDS := $(foreach flavour,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
ALL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb scripts/gds_merge.py
	$(call timed,gds,klayout -zz -r scripts/gds_merge.py -rd def=$(BUILD_DIR)/6_final.def -rd out=$@ \
		-rd lefs="$(ALL_LEFS)" -rd gds="$(CELL_GDS)" -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd empty='fake.*')

# hand-off views: abstract LEF, Liberty at SS and FF (one corner a session), netlist,
# SPEF and the constraints of both modes, in build/rsfec/views
views: $(BUILD_DIR)/6_final.gds
	for corner in SS FF; do \
		VIEW_CORNER=$$corner SDC_FILE=$(FUNC_SDC) $(LAYOUT_COMMAND) flow/views.tcl > $(BUILD_DIR)/views_$$corner.log 2>&1 \
		|| { tail -20 $(BUILD_DIR)/views_$$corner.log; exit 1; }; \
	done
	cp $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/views/rsfec.gds
	ls $(BUILD_DIR)/views

# PMA pin order for the integration notes, from the routed DEF
pin-order: $(BUILD_DIR)/6_final.odb
	python3 scripts/pma_pin_order.py $(BUILD_DIR)/6_final.def doc/pma_pin_order.csv

picture: $(BUILD_DIR)/3_3_placed.odb
	PICTURE_DEF=$(BUILD_DIR)/3_3_placed.def PICTURE_FILE=$(BUILD_DIR)/3_3_placed.png $(VIEW_COMMAND) flow/picture.tcl

picture-routed: $(BUILD_DIR)/6_final.odb
	PICTURE_DEF=$(BUILD_DIR)/6_final.def PICTURE_FILE=$(BUILD_DIR)/6_final.png $(VIEW_COMMAND) flow/picture.tcl

check-floorplan: $(BUILD_DIR)/3_3_placed.odb
	CHECK_DEF=$(BUILD_DIR)/3_3_placed.def $(VIEW_COMMAND) scripts/check_floorplan.tcl

# routed design: wires, supplies, macros, router DRC and final slack against the pending list
check-route: final-timing
	ROUTE_DEF=$(BUILD_DIR)/6_final.def ROUTE_DRC=$(BUILD_DIR)/5_3_eco_drc.rpt \
		ROUTE_TIMING="$(foreach mode,func shift,$(foreach corner,SS FF,$(BUILD_DIR)/final_$(mode)_$(corner).timing.rpt))" \
		$(VIEW_COMMAND) scripts/check_route.tcl

# final timing on the extracted parasitics, one mode and corner a session as sign-off
# does: the shift mode gets its own pass, so that its slew, capacitance and timing misses
# show here and not first at sign-off
final-timing: $(BUILD_DIR)/6_final.odb
	for mode in func shift; do for corner in SS FF; do \
		REPORT_DEF=$(BUILD_DIR)/6_final.def REPORT_SPEF=$(BUILD_DIR)/6_final.spef REPORT_CORNER=$$corner \
		REPORT_MODE=$$mode REPORT_SDC=constraints/rsfec_$$mode.sdc REPORT_FILE=$(BUILD_DIR)/final_$${mode}_$$corner.timing.rpt \
		$(LAYOUT_COMMAND) scripts/final_timing.tcl > $(BUILD_DIR)/final_$${mode}_$$corner.log 2>&1 \
		|| { tail -20 $(BUILD_DIR)/final_$${mode}_$$corner.log; exit 1; }; \
		echo "$$mode: $$(grep '^final timing' $(BUILD_DIR)/final_$${mode}_$$corner.log)"; \
	done; done

# feed points of the static drop analysis: the bump array (BUMP_PITCH um, VDD and VSS as a
# checkerboard) on the routed grid. power-sources writes the file that sign-off includes;
# check-power-sources fails where the committed file is not the one this grid gives.
BUMP_PITCH ?= 20
power-sources: $(BUILD_DIR)/6_final.odb
	python3 scripts/power_sources.py $(BUILD_DIR)/6_final.def $(BUMP_PITCH) signoff/rsfec.power.toml

check-power-sources: $(BUILD_DIR)/6_final.odb
	python3 scripts/power_sources.py $(BUILD_DIR)/6_final.def $(BUMP_PITCH) $(BUILD_DIR)/rsfec.power.toml
	cmp $(BUILD_DIR)/rsfec.power.toml signoff/rsfec.power.toml \
		|| { echo "signoff/rsfec.power.toml is not the grid's: run make power-sources"; exit 1; }

# clock-tree report in both modes and crossing report, on the routed database, one mode
# and corner a session
clock-tree-report: $(BUILD_DIR)/6_final.odb
	for mode in func shift; do for corner in SS FF; do \
		REPORT_DEF=$(BUILD_DIR)/6_final.def REPORT_SPEF=$(BUILD_DIR)/6_final.spef REPORT_CORNER=$$corner REPORT_MODE=$$mode \
		$(LAYOUT_COMMAND) scripts/clock_tree_report.tcl > $(BUILD_DIR)/clock-tree_$${mode}_$$corner.rpt \
		|| { tail -20 $(BUILD_DIR)/clock-tree_$${mode}_$$corner.rpt; exit 1; }; \
	done; done

crossing-report: $(BUILD_DIR)/6_final.odb
	for corner in SS FF; do \
		REPORT_DEF=$(BUILD_DIR)/6_final.def REPORT_SPEF=$(BUILD_DIR)/6_final.spef REPORT_CORNER=$$corner \
		$(LAYOUT_COMMAND) scripts/crossing_report.tcl > $(BUILD_DIR)/crossing_$$corner.rpt \
		|| { tail -20 $(BUILD_DIR)/crossing_$$corner.rpt; exit 1; }; \
	done

# own measurements: the SLVT share of the final cells and utilization over the L
slvt-share: $(BUILD_DIR)/6_final.odb
	SLVT_DEF=$(BUILD_DIR)/6_final.def $(VIEW_COMMAND) scripts/slvt_share.tcl

utilization: $(BUILD_DIR)/2_floorplan.odb
	UTILIZATION_LIMIT=62 UTILIZATION_DEF=$(BUILD_DIR)/2_floorplan.def $(VIEW_COMMAND) scripts/utilization.tcl

# Whole sign-off from this checkout: the layout to GDS, the project's own checks and
# reports, then the sign-off command. Outside CI; its misses are the next work.
SIGNOFF_CORES ?= 4
SIGNOFF_FLAGS ?=
OWN_CHECKS := gds check-floorplan check-route check-power-sources scan-shift slvt-share utilization clock-tree-report crossing-report
signoff:
	$(MAKE) route
	status=0; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

test:
	SIM_COMMAND="$(SIM_COMMAND)" TEST_LOG_DIR=$(BUILD_DIR)/tests DESIGN_JSON=$(DESIGN_JSON) scripts/run_tests.sh

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# scan shift target, after the variables it names
include tools/scan_shift.mk
