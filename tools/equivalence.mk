# Equivalence of the flow's netlists with the RTL (eqcheck, through tools/equivalence.sh).
# Included by tools.mk ahead of the Makefile's own variables, so everything here is
# expanded only when a recipe runs.
EQUIV_THREADS ?= 4
EQUIV_WALL_S  ?= 5400
EQUIV_RSS_GB  ?= 32
EQUIV_DIR      = $(BUILD_DIR)/equivalence

# Kit cells at the corner of synthesis, and the macros. The macros' Liberty has no
# function, so both designs keep them as boxes and they are compared at their pins.
EQUIV_LIBS = $(foreach flavour,LVT SLVT RVT,$(foreach group,INVBUF SIMPLE AO OA,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib.gz)) \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib) \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
EQUIV_CLOCKS = clk_line clk_ring

# Both designs start from the resets. With two clocks eqcheck counts none of the 16 ticks
# (reset_cycles counts only where one clock drives every register, and the pass line says
# "no tick of any clock counted"), so the proof does not rest on what the synchronized
# resets set. Where ticks are counted, 16 cover the clk_q reset synchronizer, which needs
# three clk_q cycles (twelve of clk_line).
EQUIV_RESETS = rst_line_n=0 rst_ring_n=0
EQUIV_RESET_CYCLES = 16

# Layout databases carry stitched scan chains, so the check holds the block in functional
# mode and leaves the scan outputs out; the synthesized netlist ties them low like the RTL
# and is compared whole.
EQUIV_SCAN_CONSTANTS = scan_en=0 test_mode=0
EQUIV_SCAN_OUTPUTS = scan_out

EQUIV_ENV = EQUIV_TOP=$(TOP) EQUIV_FILES="$(RTL_FILES)" EQUIV_INCLUDES="$(RTL_INCLUDES)" \
	EQUIV_LIBS="$(EQUIV_LIBS)" EQUIV_CLOCKS="$(EQUIV_CLOCKS)" \
	EQUIV_RESETS="$(EQUIV_RESETS)" EQUIV_RESET_CYCLES=$(EQUIV_RESET_CYCLES) \
	EQUIV_STAGES=$(BUILD_DIR)/stages EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
	EQUIV_RSS_GB=$(EQUIV_RSS_GB) EQUIV_LAYOUT_COMMAND="$(LAYOUT_COMMAND)"

.PHONY: equivalence equivalence-synth

# synthesized netlist, brought up to date first
equivalence-synth: synth
	$(EQUIV_ENV) EQUIV_NETLIST=$(BUILD_DIR)/synth.v EQUIV_DIR=$(EQUIV_DIR)/synth tools/equivalence.sh

# The last netlist of the flow: the furthest stage database that is not older than the
# synthesized netlist, else the synthesized netlist itself.
equivalence:
	@test -f $(BUILD_DIR)/synth.v || { echo "equivalence: no $(BUILD_DIR)/synth.v; run make synth first"; exit 1; }
	@last=; \
	for database in $$(ls $(BUILD_DIR)/[0-9]_*.odb 2>/dev/null | sort -V); do \
		if [ ! $$database -ot $(BUILD_DIR)/synth.v ]; then last=$$database; fi; \
	done; \
	if [ -n "$$last" ]; then \
		echo "equivalence: $$last against the RTL"; \
		$(EQUIV_ENV) EQUIV_DATABASE=$$last EQUIV_DIR=$(EQUIV_DIR)/layout \
			EQUIV_CONSTANTS="$(EQUIV_SCAN_CONSTANTS)" EQUIV_REMOVE_PORTS="$(EQUIV_SCAN_OUTPUTS)" \
			tools/equivalence.sh; \
	else \
		echo "equivalence: $(BUILD_DIR)/synth.v against the RTL (no stage database yet)"; \
		$(EQUIV_ENV) EQUIV_NETLIST=$(BUILD_DIR)/synth.v EQUIV_DIR=$(EQUIV_DIR)/synth tools/equivalence.sh; \
	fi
