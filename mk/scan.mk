# SCAN SHIFT SIMULATION
.PHONY: scan-sim

SCAN_NETLIST ?= $(DESIGN_DIR)/8_final.v
SCAN_ORDER ?= $(DESIGN_DIR)/reports/scan_chains.txt
SCAN_SIM_DIR ?= build/scan_sim
SCAN_SEED ?= 1

scan-sim:
	python3 tests/scan/scan_sim.py --netlist $(SCAN_NETLIST) --order $(SCAN_ORDER) --out $(SCAN_SIM_DIR) --seed $(SCAN_SEED)
