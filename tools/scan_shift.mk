# Scan shift simulation of the routed netlist, in the simulator without timing
SCAN_SIM_COMMAND = $(SIM_COMMAND) --threads 2 -nospecify

.PHONY: scan-shift
scan-shift: $(BUILD_DIR)/6_final.odb
	LAYOUT_COMMAND="$(LAYOUT_COMMAND)" SIM_COMMAND="$(SCAN_SIM_COMMAND)" \
		scripts/scan_shift.sh $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/scan_chains.tsv $(BUILD_DIR)/scan_shift
