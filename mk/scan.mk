# SCAN SHIFT SIMULATION
.PHONY: scan-sim

SCAN_NETLIST ?= $(DESIGN_DIR)/8_final.v
SCAN_ORDER ?= $(DESIGN_DIR)/reports/scan_chains.txt
SCAN_SIM_DIR ?= build/scan_sim
SCAN_SEED ?= 1

# The final netlist is built first when it is the one read, so that the check
# never reads a netlist that an older run left. scan-sim-built reads the
# netlist as it stands, without the flow behind it (the planted fault
# scan_flop_held_in_reset).
.PHONY: scan-sim-built

scan-sim: $(if $(filter $(DESIGN_DIR)/8_final.v,$(SCAN_NETLIST)),$(DESIGN_DIR)/8_final.gds)
	@$(MAKE) --no-print-directory scan-sim-built

scan-sim-built:
	python3 tests/scan/scan_sim.py --netlist $(SCAN_NETLIST) --order $(SCAN_ORDER) --out $(SCAN_SIM_DIR) --seed $(SCAN_SEED)
