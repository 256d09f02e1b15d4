# OWN CHECKS OF THE ECO
# The own checks of make signoff, on the ECO's final database, netlist and
# SPEF in ECO_MUTE_LAYOUT, and the simulations on the RTL of the patched copy.
# Each step runs even when an earlier one fails, and the summary line counts
# the steps that passed and failed.
.PHONY: eco-mute-checks

ECO_CHECKS_DIR := $(ECO_MUTE_DIR)/checks
ECO_CHECKS_STEPS := eco-mute-scan-sim eco-mute-reset-x eco-mute-latency eco-mute-check-utilization \
	eco-mute-check-clocks eco-mute-check-floorplan eco-mute-check-no-512 eco-mute-port-distance
ECO_CHECKS_TIMEOUT ?= 3600
ECO_CHECKS_FINAL_DB = $(ECO_MUTE_LAYOUT)/8_final.odb

eco-mute-checks:
	@rm -rf $(ECO_CHECKS_DIR)
	@mkdir -p $(ECO_CHECKS_DIR)
	@passed=0; failed=0; \
	for step in $(ECO_CHECKS_STEPS); do \
		echo "=== $$step"; \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); result=passed; \
		else \
			failed=$$((failed + 1)); result=FAILED; \
		fi; \
		echo "=== $$step $$result, $$(( $$(date +%s) - start )) s" | tee -a $(ECO_CHECKS_DIR)/summary.txt; \
	done; \
	echo "$$passed passed, $$failed failed" | tee -a $(ECO_CHECKS_DIR)/summary.txt; \
	test $$failed -eq 0

# INPUTS
# A step builds the ECO's final layout, the kit copy or the patched copy first
# when it reads them, as the released checks do. ECO_CHECKS_AS_BUILT=1 reads
# the files as they stand and starts no stage.
ECO_CHECKS_AS_BUILT ?=
ECO_CHECKS_LAYOUT_INPUTS = $(if $(ECO_CHECKS_AS_BUILT),,$(ECO_MUTE_LAYOUT)/8_final.gds $(ECO_MUTE_BUILD)/kit/views.md5)
ECO_CHECKS_SOURCE_INPUTS = $(if $(ECO_CHECKS_AS_BUILT),,$(ECO_MUTE_DIR)/reports/source_patch.txt)

# The ECO keeps the outline, macros and pins of its start, so the floorplan
# figures that it is held to are those of the start's floorplan stage.
ECO_CHECKS_START_DIR ?= $(DESIGN_DIR)

# A session passes on its own pass line with exit code 0. One that ends
# without it (a crash, a Tcl error or the time-out) fails here.
define eco_checks_result
status=0; $(1) > $(2) 2>&1 || status=$$?; \
if [ $$status -eq 0 ] && grep -q '$(3)' $(2); then grep '$(3)' $(2); \
else \
	if grep -qE '^(FAIL|error|Error)' $(2); then awk '/^(FAIL|error|Error)/ { shown = 1 } shown && count++ < 30' $(2); \
	else tail -5 $(2); fi; \
	if [ $$status -eq 124 ]; then echo "FAIL $(4): timed out after $(ECO_CHECKS_TIMEOUT) s"; \
	else echo "FAIL $(4): ended with code $$status and no pass line, see $(2)"; fi; \
	exit 1; \
fi
endef

# SCAN CHAINS AND SHIFT SIMULATION
# The ECO stitched its new flops into the chains, so the released stitching
# report does not hold its order. The order is traced from the ECO's final
# database into the report's place in its design folder, and the shift
# simulation holds the final netlist to it.
.PHONY: eco-mute-chains eco-mute-scan-sim

ECO_CHECKS_ORDER = $(ECO_MUTE_LAYOUT)/reports/scan_chains.txt

eco-mute-chains: $(ECO_CHECKS_LAYOUT_INPUTS)
	@mkdir -p $(ECO_CHECKS_DIR) $(dir $(ECO_CHECKS_ORDER))
	@$(call eco_checks_result,ECO_CHAINS_DB=$(ECO_CHECKS_FINAL_DB) ECO_CHAINS_REPORT=$(ECO_CHECKS_ORDER) \
		timeout $(ECO_CHECKS_TIMEOUT) openroad -exit -no_init -threads 1 eco/mute_chains.tcl,$(ECO_CHECKS_DIR)/chains.log,^PASS chains,chains)

eco-mute-scan-sim: eco-mute-chains
	python3 tests/scan/scan_sim.py --netlist $(ECO_MUTE_LAYOUT)/8_final.v --order $(ECO_CHECKS_ORDER) \
		--out $(ECO_CHECKS_DIR)/scan_sim --seed $(SCAN_SEED)

# FOUR-STATE RESET AND PREDISTORTER LATENCY
# The copy's own scripts, which read the copy's design.json and RTL.
.PHONY: eco-mute-reset-x eco-mute-latency

eco-mute-reset-x: $(ECO_CHECKS_SOURCE_INPUTS)
	cd $(ECO_MUTE_SOURCE) && python3 tests/reset/run_reset_x.py --out $(abspath $(ECO_CHECKS_DIR))/reset_x \
		--timeout $(SIM_CHECKS_TIMEOUT)

eco-mute-latency: $(ECO_CHECKS_SOURCE_INPUTS)
	cd $(ECO_MUTE_SOURCE) && python3 tests/latency/run_latency.py --out $(abspath $(ECO_CHECKS_DIR))/latency \
		--timeout $(SIM_CHECKS_TIMEOUT)

# UTILIZATION
# The start's scan-inserted cell area over the free area of the ECO's final
# database, held to 48% and to the start's floorplan report. It judges that
# the ECO left the core, the macros and their halos as they were. The ECO's
# own cell area is reported as the final utilization and not judged.
.PHONY: eco-mute-check-utilization

eco-mute-check-utilization: $(ECO_CHECKS_LAYOUT_INPUTS)
	@mkdir -p $(ECO_CHECKS_DIR)
	@$(call eco_checks_result,UTILIZATION_DB=$(ECO_CHECKS_FINAL_DB) UTILIZATION_SCAN_DB=$(ECO_CHECKS_START_DIR)/2_scan.odb \
		UTILIZATION_FLOORPLAN=$(ECO_CHECKS_START_DIR)/reports/floorplan.txt UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) \
		UTILIZATION_REPORT=$(ECO_CHECKS_DIR)/utilization.txt \
		timeout $(ECO_CHECKS_TIMEOUT) openroad -exit -no_init -threads 2 flow/check_utilization.tcl,$(ECO_CHECKS_DIR)/check_utilization.log,^PASS utilization,utilization)

# CLOCK TREES
# One session for each mode and corner, on the ECO's SPEF and its kit copy.
ECO_CLOCK_SESSIONS := $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),eco-mute-check-clocks-$(mode)-$(corner)))

.PHONY: eco-mute-check-clocks $(ECO_CLOCK_SESSIONS)

$(ECO_CLOCK_SESSIONS): eco-mute-check-clocks-%: $(ECO_CHECKS_LAYOUT_INPUTS)
	@mkdir -p $(ECO_CHECKS_DIR)
	@$(call eco_checks_result,KIT_DIR=$(ECO_MUTE_BUILD)/kit CLOCKS_MODE=$(clock_checks_mode) CLOCKS_CORNER=$(clock_checks_corner) \
		CLOCKS_DB=$(ECO_CHECKS_FINAL_DB) CLOCKS_PARASITICS=$(ECO_MUTE_LAYOUT)/7_eco_$(clock_checks_corner).spef \
		CLOCKS_MAX_SLEW=$(CLOCKS_MAX_SLEW) CLOCKS_REGISTER_SLEW=$(CLOCKS_REGISTER_SLEW) CLOCKS_REPORT=$(ECO_CHECKS_DIR)/clocks_$*.txt \
		timeout $(ECO_CHECKS_TIMEOUT) openroad -exit -no_init -threads 2 flow/check_clocks.tcl,$(ECO_CHECKS_DIR)/check_clocks_$*.log,^PASS clocks,clocks $(clock_checks_mode) $(clock_checks_corner))

eco-mute-check-clocks:
	@failed=0; \
	for session in $(ECO_CLOCK_SESSIONS); do \
		$(MAKE) --no-print-directory $$session || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then \
		echo "FAIL eco-mute-check-clocks: $$failed of $(words $(ECO_CLOCK_SESSIONS)) sessions failed, tables in $(ECO_CHECKS_DIR)/clocks_*.txt"; \
		exit 1; \
	fi; \
	echo "PASS eco-mute-check-clocks: $(words $(ECO_CLOCK_SESSIONS)) sessions, tables in $(ECO_CHECKS_DIR)/clocks_*.txt"

# SCRIPTS OF THE ECO
# The released checks read the flow's settings from flow/, constraints/,
# Makefile and design.json where they run. Their work folder links those of
# the patched copy, with the ECO's own stage scripts (eco/mute_*.tcl) beside
# the flow's in flow/, so that the ECO's settings are judged with the flow's.
define eco_checks_scripts
@rm -rf $(1)
@mkdir -p $(1)/flow
@test -s $(ECO_MUTE_SOURCE)/flow/check_floorplan.tcl && test -s $(ECO_MUTE_SOURCE)/eco/mute_scan.tcl \
	|| { echo "FAIL the patched copy $(ECO_MUTE_SOURCE) is missing"; exit 1; }
@ln -s $(abspath $(ECO_MUTE_SOURCE))/flow/* $(abspath $(ECO_MUTE_SOURCE))/eco/mute_*.tcl $(1)/flow/
@ln -s $(abspath $(ECO_MUTE_SOURCE))/constraints $(abspath $(ECO_MUTE_SOURCE))/Makefile $(abspath $(ECO_MUTE_SOURCE))/design.json $(1)/
endef

# FLOORPLAN, PINS, CHAINS AND LAYERS
# flow/check_floorplan.tcl on the ECO's final database, with the start's
# floorplan report and the start's scan report, whose flop count is corrected
# by the scan flops that the patch added and removed. It judges the outline,
# the macros and the pin sides against the start's figures, the keep-outs
# with the ECO's cells and fill in place, the chains of the final database
# and the routing-layer settings of the flow's and the ECO's scripts. The
# check stops on the first routed signal wire, so it reads a copy without
# them (eco/mute_unrouted.tcl), and the layers of the routed wires are not
# judged here. The utilization that it judges is the start's.
.PHONY: eco-mute-check-floorplan

ECO_CHECKS_FLOORPLAN := $(ECO_CHECKS_DIR)/floorplan

eco-mute-check-floorplan: $(ECO_CHECKS_LAYOUT_INPUTS) $(ECO_CHECKS_SOURCE_INPUTS)
	$(call eco_checks_scripts,$(ECO_CHECKS_FLOORPLAN))
	@mkdir -p $(ECO_CHECKS_FLOORPLAN)/reports
	cp $(ECO_CHECKS_START_DIR)/reports/floorplan.txt $(ECO_CHECKS_FLOORPLAN)/reports/floorplan.txt
	@added=$$(grep -c ' sky130_fd_sc_hd__sdf' $(ECO_MUTE_DIR)/patch/registers_new.txt) || [ $$? -eq 1 ]; \
	removed=$$(grep -c ' sky130_fd_sc_hd__sdf' $(ECO_MUTE_DIR)/patch/cells_removed.txt) || [ $$? -eq 1 ]; \
	echo "scan flops of the patch: $$added added, $$removed removed"; \
	awk -v change=$$((added - removed)) '$$1 == "flops_replaced" || $$1 == "scan_flops" { $$2 += change } { print }' \
		$(ECO_CHECKS_START_DIR)/reports/scan.txt > $(ECO_CHECKS_FLOORPLAN)/reports/scan.txt
	@$(call eco_checks_result,ECO_UNROUTED_DB=$(ECO_CHECKS_FINAL_DB) ECO_UNROUTED_OUT=$(ECO_CHECKS_FLOORPLAN)/5_place.odb \
		timeout $(ECO_CHECKS_TIMEOUT) openroad -exit -no_init -threads 1 eco/mute_unrouted.tcl,$(ECO_CHECKS_FLOORPLAN)/unrouted.log,^unrouted copy: ,unrouted copy)
	@$(call eco_checks_result,(cd $(ECO_CHECKS_FLOORPLAN) && DESIGN_DIR=. \
		timeout $(ECO_CHECKS_TIMEOUT) openroad -exit -no_init -threads 2 flow/check_floorplan.tcl),$(ECO_CHECKS_DIR)/check_floorplan.log,^check_floorplan: PASS,check_floorplan)

# 512X32 MACRO
# flow/check_no_512.sh twice, from the ECO's scripts folder. First on the
# ECO's own stages, whose logs are in ECO_MUTE_LOGS: the kit copy, the stage
# scripts, every stage log and ECO_MUTE_DIR/reports. Then on the final layout,
# through a folder under the names that the script reads: the ECO's synthesis,
# final netlist, DEF and GDS, the reports of its design folder, the finishing
# log and the ECO's sign-off run. A log in ECO_MUTE_LOGS of a stage that the
# list lacks fails the step, so that a new stage cannot go unchecked.
.PHONY: eco-mute-check-no-512

ECO_MUTE_STAGES := synth compare split cones patch place scan repair global_route route reroute eco1 eco1_route eco2 eco2_route eco2_reroute finish
ECO_CHECKS_NO_512 := $(ECO_CHECKS_DIR)/no_512
ECO_CHECKS_SIGNOFF_OUT ?= $(ECO_MUTE_SIGNOFF)

eco-mute-check-no-512: $(ECO_CHECKS_LAYOUT_INPUTS) $(ECO_CHECKS_SOURCE_INPUTS)
	$(call eco_checks_scripts,$(ECO_CHECKS_NO_512))
	@mkdir -p $(ECO_CHECKS_NO_512)/final/logs $(ECO_CHECKS_NO_512)/stages
	@ln -s $(abspath $(ECO_MUTE_LOGS)) $(ECO_CHECKS_NO_512)/stages/logs
	@ln -s $(abspath $(ECO_MUTE_DIR))/reports $(ECO_CHECKS_NO_512)/stages/reports
	@cp $(ECO_MUTE_LOGS)/finish.log $(ECO_CHECKS_NO_512)/final/logs/8_finish.log 2> /dev/null || true
	@for view in 1_synth.v 8_final.v 8_final.def 8_final.gds reports; do \
		ln -s $(abspath $(ECO_MUTE_LAYOUT))/$$view $(ECO_CHECKS_NO_512)/final/$$view; \
	done
	@failed=0; \
	for log in $(ECO_MUTE_LOGS)/*.log; do \
		[ -e $$log ] || continue; \
		case " $(ECO_MUTE_STAGES) " in \
			*" $$(basename $$log .log) "*) ;; \
			*) echo "FAIL ECO stage log $$log is not in ECO_MUTE_STAGES"; failed=1 ;; \
		esac; \
	done; \
	for path in 1_synth.v reports; do \
		[ -e $(ECO_MUTE_LAYOUT)/$$path ] || { echo "FAIL $(ECO_MUTE_LAYOUT)/$$path is missing"; failed=1; }; \
	done; \
	cd $(ECO_CHECKS_NO_512) && { \
		bash flow/check_no_512.sh $(abspath $(ECO_MUTE_BUILD))/kit stages "$(ECO_MUTE_STAGES)" || failed=1; \
		bash flow/check_no_512.sh $(abspath $(ECO_MUTE_BUILD))/kit final 8_finish $(abspath $(ECO_CHECKS_SIGNOFF_OUT)) || failed=1; }; \
	test $$failed -eq 0

# PORT DISTANCE
# The distance from each port's pin to the cells of its net. It fails only on
# a port without a pin, and the figures are for reading.
.PHONY: eco-mute-port-distance

eco-mute-port-distance: $(ECO_CHECKS_LAYOUT_INPUTS)
	@mkdir -p $(ECO_CHECKS_DIR)
	@$(call eco_checks_result,PORT_DB=$(ECO_CHECKS_FINAL_DB) PORT_REPORT=$(ECO_CHECKS_DIR)/port_distance.txt \
		timeout $(ECO_CHECKS_TIMEOUT) openroad -exit -no_init -threads 2 flow/port_distance.tcl,$(ECO_CHECKS_DIR)/port_distance.log,^port distance: ,port distance)
	@head -7 $(ECO_CHECKS_DIR)/port_distance.txt
