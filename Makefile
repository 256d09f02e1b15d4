SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN := maroon_dpd
# Results of the placer and router depend on the thread count, so every
# count is fixed. The backend and sign-off counts leave four cores for a
# job beside them. Detailed routing, the longest stage (its first iteration
# alone took 12 minutes on ten threads in layout-1.1-02), runs alone and
# takes fourteen of the fifteen cores.
THREADS ?= 8
BACKEND_THREADS ?= 10
ROUTE_THREADS ?= 14
SIGNOFF_THREADS ?= 10
KIT_DIR := build/kit
DESIGN_DIR := build/$(DESIGN)
STAMPS := $(DESIGN_DIR)/stamps
LOGS := $(DESIGN_DIR)/logs
REPORTS := $(DESIGN_DIR)/reports
OPENROAD := openroad -exit -no_init -threads $(THREADS)
OPENROAD_BACKEND := openroad -exit -no_init -threads $(BACKEND_THREADS)
OPENROAD_ROUTE := openroad -exit -no_init -threads $(ROUTE_THREADS)

export KIT_DIR DESIGN_DIR
export TMPDIR := /tmp

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDES := $(wildcard rtl/*.vh)
FUNC_SDC := constraints/$(DESIGN)_func.sdc
SHIFT_SDC := constraints/$(DESIGN)_shift.sdc

.PHONY: kit synth scan floorplan pdn place check-floorplan check-no-512 ci-flow FORCE

# CONTENT STAMPS
# The checkout is laid anew in each session, so file dates mean nothing. Each
# stage depends on a stamp holding the digest of its inputs, and the stamp is
# rewritten only when that digest changes.
define update_stamp
@mkdir -p $(@D)
@md5sum $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# STAGES
# The one list of the stages that the rules below run, in order. The checks of
# the stage logs take their list from it (check-no-512-all and
# check-no-512-built), a rule that runs a stage not in it stops, and make
# preflight fails when it names a stage that no rule runs, so a renamed stage
# cannot leave a check reading an older run's log.
ALL_STAGES := 1_synth 2_scan 3_floorplan 4_pdn 5_place 6_cts 6_cts_shift 7_global_route 7_route 7_fill 7_eco1 7_eco1_route 7_eco2 7_eco2_route 7_eco3 7_eco3_route 8_finish

# A stage writes its log and its time afresh: each stage's time is a file of
# its own in reports/stage_times, so no line of an older run is read with it.
define run_stage
$(if $(filter $(2),$(ALL_STAGES)),,$(error stage $(2) is not in ALL_STAGES))
@mkdir -p $(LOGS) $(REPORTS)/stage_times
@rm -f $(REPORTS)/stage_times/$(2).txt
@start=$$(date +%s); \
	$(1) > $(LOGS)/$(2).log 2>&1 || { tail -20 $(LOGS)/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee $(REPORTS)/stage_times/$(2).txt
endef

# KIT
# Stages depend on the digest of the views that they read, so a change of the
# set-up script that leaves those views alone rebuilds nothing else.
kit: $(KIT_DIR)/views.md5

$(KIT_DIR)/kit.md5: FORCE
	$(call update_stamp,flow/kit_setup.py)

$(KIT_DIR)/kit.done: $(KIT_DIR)/kit.md5
	python3 flow/kit_setup.py $(KIT_DIR)
	@touch $@

$(KIT_DIR)/views.md5: $(KIT_DIR)/kit.done FORCE
	$(call update_stamp,$(KIT_DIR)/lib/*.lib $(KIT_DIR)/macro/* $(KIT_DIR)/platform/lef/*.lef $(KIT_DIR)/rcx/*)

# SYNTHESIS
synth: $(DESIGN_DIR)/1_synth.v

# Synthesis reads the top and the file list of design.json, not its bench
# runs, so its stamp takes those two alone.
$(STAMPS)/design_files.txt: FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json; d = json.load(open("design.json")); print(d["top"]); print("\n".join(d["files"]))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/synth.md5: $(STAMPS)/design_files.txt FORCE
	$(call update_stamp,$(STAMPS)/design_files.txt $(RTL_FILES) $(RTL_INCLUDES) flow/synth.tcl flow/abc_delay.script)

$(DESIGN_DIR)/1_synth.v: $(STAMPS)/synth.md5 $(KIT_DIR)/views.md5
	$(call run_stage,yosys -c flow/synth.tcl,1_synth)

# SCAN REPLACEMENT
scan: $(DESIGN_DIR)/2_scan.odb

$(STAMPS)/scan.md5: FORCE
	$(call update_stamp,flow/scan.tcl flow/platform.tcl)

$(DESIGN_DIR)/2_scan.odb: $(STAMPS)/scan.md5 $(DESIGN_DIR)/1_synth.v
	$(call run_stage,$(OPENROAD) flow/scan.tcl,2_scan)

# FLOORPLAN, MACROS AND PINS
floorplan: $(DESIGN_DIR)/3_floorplan.odb

$(STAMPS)/floorplan.md5: FORCE
	$(call update_stamp,flow/floorplan.tcl flow/platform.tcl)

$(DESIGN_DIR)/3_floorplan.odb: $(STAMPS)/floorplan.md5 $(DESIGN_DIR)/2_scan.odb
	$(call run_stage,$(OPENROAD) flow/floorplan.tcl,3_floorplan)

# POWER GRID
pdn: $(DESIGN_DIR)/4_pdn.odb

$(STAMPS)/pdn.md5: FORCE
	$(call update_stamp,flow/pdn.tcl flow/platform.tcl)

$(DESIGN_DIR)/4_pdn.odb: $(STAMPS)/pdn.md5 $(DESIGN_DIR)/3_floorplan.odb
	$(call run_stage,$(OPENROAD) flow/pdn.tcl,4_pdn)

# PLACEMENT AND SCAN STITCHING
place: $(DESIGN_DIR)/5_place.odb

$(STAMPS)/place.md5: FORCE
	$(call update_stamp,flow/place.tcl flow/rows.tcl flow/scan_stitch.tcl flow/platform.tcl flow/layout_image.py $(FUNC_SDC))

$(DESIGN_DIR)/5_place.odb: $(STAMPS)/place.md5 $(DESIGN_DIR)/4_pdn.odb
	$(call run_stage,$(OPENROAD) flow/place.tcl,5_place)

# CLOCK TREES AND TIMING REPAIR
.PHONY: cts global-route route finish

cts: $(DESIGN_DIR)/6_cts.odb

$(STAMPS)/cts.md5: FORCE
	$(call update_stamp,flow/cts.tcl flow/rows.tcl flow/cts_shift.tcl flow/stage_reports.tcl flow/platform.tcl $(FUNC_SDC) $(SHIFT_SDC))

# The tree and the functional repair, then hold repair in shift.
$(DESIGN_DIR)/6_cts.odb: $(STAMPS)/cts.md5 $(DESIGN_DIR)/5_place.odb
	$(call run_stage,$(OPENROAD_BACKEND) flow/cts.tcl,6_cts)
	$(call run_stage,$(OPENROAD_BACKEND) flow/cts_shift.tcl,6_cts_shift)

# GLOBAL ROUTING, REPAIR AND ANTENNAS
# Detailed routing starts only from a global route without overflow.
global-route: $(DESIGN_DIR)/7_global_route.odb

$(STAMPS)/global_route.md5: FORCE
	$(call update_stamp,flow/global_route.tcl flow/antennas.tcl flow/rows.tcl flow/stage_reports.tcl flow/platform.tcl $(FUNC_SDC))

$(DESIGN_DIR)/7_global_route.odb: $(STAMPS)/global_route.md5 $(DESIGN_DIR)/6_cts.odb
	$(call run_stage,$(OPENROAD_BACKEND) flow/global_route.tcl,7_global_route)

# DETAILED ROUTING
route: $(DESIGN_DIR)/7_route.odb

$(STAMPS)/route.md5: FORCE
	$(call update_stamp,flow/route.tcl flow/antennas.tcl flow/platform.tcl $(FUNC_SDC))

$(DESIGN_DIR)/7_route_detailed.odb: $(STAMPS)/route.md5 $(DESIGN_DIR)/7_global_route.odb
	$(call run_stage,$(OPENROAD_ROUTE) flow/route.tcl,7_route)

# ANTENNA CHECK, FILL AND EXTRACTION
$(STAMPS)/fill.md5: FORCE
	$(call update_stamp,flow/fill.tcl flow/stage_reports.tcl flow/platform.tcl $(FUNC_SDC))

$(DESIGN_DIR)/7_route.odb: $(STAMPS)/fill.md5 $(DESIGN_DIR)/7_route_detailed.odb
	$(call run_stage,$(OPENROAD_BACKEND) flow/fill.tcl,7_fill)

# TIMING ECO ON THE ROUTED DATABASE
# Its database and SPEF are the routed result that finish and the views read.
.PHONY: eco
eco: $(DESIGN_DIR)/7_eco.odb

ECO_REPAIR_INPUTS := flow/eco.tcl flow/eco_fixes.tcl flow/eco_attempts.sh flow/platform.tcl $(FUNC_SDC)
ECO_ROUTE_INPUTS := flow/eco_route.tcl flow/eco_attempts.sh flow/access_straddle.tcl flow/antennas.tcl \
	flow/stage_reports.tcl flow/platform.tcl $(FUNC_SDC)

$(STAMPS)/eco_repair.md5: FORCE
	$(call update_stamp,$(ECO_REPAIR_INPUTS))

$(STAMPS)/eco_route.md5: FORCE
	$(call update_stamp,$(ECO_ROUTE_INPUTS))

# Three rounds, each the repair and then the detailed route, each in a new
# session for each attempt. The first repairs on the detailed route's
# extraction, the second on the extraction of the first round's route
# (signoff-04, one round: -0.242 ns of setup and 114 slew pins at ss on nets
# that the round's route detoured or gave diodes). The third, in the
# electrical mode of flow/eco.tcl, mends only the pins that the second
# round's extraction reads over the slew or capacitance limit (layout-1.1-07:
# 8 slew pins and 1 capacitance pin on two nets, one a detour of 2,069 um)
# and routes their nets again inside their pins' boxes.
ECO_ATTEMPTS = bash flow/eco_attempts.sh $(1) $(2) $(OPENROAD_BACKEND)
ECO_ROUTE_ATTEMPTS = bash flow/eco_attempts.sh $(1) $(2) $(OPENROAD_ROUTE)

$(DESIGN_DIR)/7_eco1_repaired.odb: $(STAMPS)/eco_repair.md5 $(DESIGN_DIR)/7_route.odb
	$(call run_stage,ECO_FROM=7_route ECO_TO=7_eco1 ECO_NAME=eco1 $(call ECO_ATTEMPTS,flow/eco.tcl,eco1_dont_touch.txt),7_eco1)

$(DESIGN_DIR)/7_eco1.odb: $(STAMPS)/eco_route.md5 $(DESIGN_DIR)/7_eco1_repaired.odb
	$(call run_stage,ECO_TO=7_eco1 ECO_NAME=eco1 $(call ECO_ROUTE_ATTEMPTS,flow/eco_route.tcl,eco1_rewire.txt),7_eco1_route)

$(DESIGN_DIR)/7_eco2_repaired.odb: $(STAMPS)/eco_repair.md5 $(DESIGN_DIR)/7_eco1.odb
	$(call run_stage,ECO_FROM=7_eco1 ECO_TO=7_eco2 ECO_NAME=eco2 $(call ECO_ATTEMPTS,flow/eco.tcl,eco2_dont_touch.txt),7_eco2)

$(DESIGN_DIR)/7_eco2.odb: $(STAMPS)/eco_route.md5 $(DESIGN_DIR)/7_eco2_repaired.odb
	$(call run_stage,ECO_TO=7_eco2 ECO_NAME=eco2 $(call ECO_ROUTE_ATTEMPTS,flow/eco_route.tcl,eco2_rewire.txt),7_eco2_route)

$(DESIGN_DIR)/7_eco_repaired.odb: $(STAMPS)/eco_repair.md5 $(DESIGN_DIR)/7_eco2.odb
	$(call run_stage,ECO_MODE=electrical ECO_FROM=7_eco2 ECO_TO=7_eco ECO_NAME=eco3 $(call ECO_ATTEMPTS,flow/eco.tcl,eco3_dont_touch.txt),7_eco3)

$(DESIGN_DIR)/7_eco.odb: $(STAMPS)/eco_route.md5 $(DESIGN_DIR)/7_eco_repaired.odb
	$(call run_stage,ECO_TO=7_eco ECO_NAME=eco3 $(call ECO_ROUTE_ATTEMPTS,flow/eco_route.tcl,eco3_rewire.txt),7_eco3_route)

# FINAL DATABASE, NETLIST AND GDS
finish: $(DESIGN_DIR)/8_final.gds

$(STAMPS)/finish.md5: FORCE
	$(call update_stamp,flow/finish.tcl flow/platform.tcl flow/layout_image.py)

$(DESIGN_DIR)/8_final.gds: $(STAMPS)/finish.md5 $(DESIGN_DIR)/7_eco.odb
	$(call run_stage,$(OPENROAD_BACKEND) flow/finish.tcl,8_finish)

# FLOW CHECKS
check-floorplan: $(DESIGN_DIR)/5_place.odb
	$(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# PORT DISTANCE
# The distance from each port's pin to the cells of its net, on the final
# database unless PORT_DB names another.
PORT_DB ?= $(DESIGN_DIR)/8_final.odb
.PHONY: port-distance
port-distance: $(if $(filter $(DESIGN_DIR)/8_final.odb,$(PORT_DB)),$(DESIGN_DIR)/8_final.gds)
	PORT_DB=$(PORT_DB) PORT_REPORT=$(REPORTS)/port_distance.txt $(OPENROAD) flow/port_distance.tcl
	head -7 $(REPORTS)/port_distance.txt

check-no-512: $(DESIGN_DIR)/5_place.odb
	bash flow/check_no_512.sh $(KIT_DIR) $(DESIGN_DIR)

check-no-512-all: $(DESIGN_DIR)/8_final.gds
	bash flow/check_no_512.sh $(KIT_DIR) $(DESIGN_DIR) "$(ALL_STAGES)" $(SIGNOFF_OUT)

# The same on the built files as they stand, without the sign-off run and
# without starting the flow (the planted fault final_netlist_names_512x32).
.PHONY: check-no-512-built
check-no-512-built:
	bash flow/check_no_512.sh $(KIT_DIR) $(DESIGN_DIR) "$(ALL_STAGES)"

# STAGE TIMES
# The time of each stage as the build holds it, in the order of ALL_STAGES; a
# stage without a time file is named as such.
.PHONY: stage-times
stage-times:
	@for stage in $(ALL_STAGES); do \
		cat $(REPORTS)/stage_times/$$stage.txt 2> /dev/null || echo "$$stage no time file"; \
	done

ci-flow: check-floorplan check-no-512

# OWN CHECKS AND HAND-OFF VIEWS
# Each part keeps its targets in a file of its own under mk/.
include $(sort $(wildcard mk/*.mk))

# VERIFICATION
.PHONY: model-test cases bench mutants early ci

SIGNOFF_CONFIG := signoff/$(DESIGN).toml

model-test:
	python3 -m pytest -q model

cases:
	python3 model/gen_cases.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only coverage,mutants -j $(THREADS) --out build/signoff/mutants

early: $(DESIGN_DIR)/5_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(DESIGN_DIR)/5_place.odb -j $(THREADS) --out build/signoff/early

# SIGN-OFF
# The full run first checks that every tool and Python module is present and
# that the stage list matches the rules (make preflight), and stops at once
# when not. It then builds every stage to GDS and the hand-off views, runs the
# sign-off command and then our own checks. The views come first, because the
# sign-off command compares the committed set in views/ with them and plants
# faults in them. Each step runs even when an earlier one fails, and the
# summary counts the steps that passed and failed.
.PHONY: signoff signoff-run preflight

SIGNOFF_OUT := build/signoff/$(DESIGN)

preflight:
	bash flow/preflight.sh "$(ALL_STAGES)"

# The sign-off command empties its folder itself; it is removed here as well,
# so that no report of an older run is left when the command cannot start.
signoff-run: $(DESIGN_DIR)/8_final.gds
	@mkdir -p $(REPORTS)
	rm -rf $(SIGNOFF_OUT)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) 2>&1 | tee $(REPORTS)/signoff_run.log

SIGNOFF_STEPS := finish views signoff-run scan-sim reset-x latency check-utilization check-clocks \
	check-floorplan check-no-512-all port-distance

# The steps run one after another, since make sessions side by side would
# rewrite the same content stamps at once.
signoff:
	@$(MAKE) --no-print-directory preflight || { echo "make signoff: stopped before the first stage, see above"; exit 1; }
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
		echo "=== $$step"; \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); echo "=== $$step passed"; \
		else \
			failed=$$((failed + 1)); echo "=== $$step FAILED"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(REPORTS)/signoff_steps.txt; \
	test $$failed -eq 0

# CI
# Each step runs even when an earlier one fails, and the summary line counts
# the steps that passed and failed.
CI_STEPS := preflight model-test bench mutants reset-x latency place early check-floorplan check-no-512

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "=== $$step"; \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); echo "=== $$step passed"; \
		else \
			failed=$$((failed + 1)); echo "=== $$step FAILED"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
