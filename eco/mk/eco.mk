# DAC MUTE ECO
# Release 1.1 adds CONTROL[1] MUTE to the signed-off layout. The released
# sources stay as they are, so that the stages above still rebuild the frozen
# database, and eco/mute.patch is applied to a copy of them. Each stage below
# writes into its own folder under ECO_MUTE_DIR.
.PHONY: eco-mute-source eco-mute-synth

ECO_MUTE_DIR := build/eco_mute
ECO_MUTE_SOURCE := $(ECO_MUTE_DIR)/source
ECO_MUTE_BUILD := $(ECO_MUTE_DIR)/build
ECO_MUTE_STAMPS := $(ECO_MUTE_DIR)/stamps
ECO_MUTE_LOGS := $(ECO_MUTE_BUILD)/logs
ECO_MUTE_TIMES := $(ECO_MUTE_DIR)/reports/stage_times

# A stage writes its log and its time afresh, as run_stage does for the flow.
define eco_mute_stage
@mkdir -p $(ECO_MUTE_LOGS) $(ECO_MUTE_TIMES)
@rm -f $(ECO_MUTE_TIMES)/$(2).txt
@start=$$(date +%s); \
	( $(1) ) > $(ECO_MUTE_LOGS)/$(2).log 2>&1 || { tail -20 $(ECO_MUTE_LOGS)/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee $(ECO_MUTE_TIMES)/$(2).txt
endef

# PATCHED COPY
# Every file of the checkout but build/ goes into the copy, so that the whole
# patch applies to the whole copy, and the testbench and model that it will
# carry need nothing new here. A hunk that does not apply exactly stops the
# stage, and so does a patch that the sources already hold. The bench cases
# are then generated again from the patched model (tests/cases/README.rst).
# The copy's build/ links to ECO_MUTE_BUILD, which holds the ECO's design
# folder under the flow's name, its own copy of the kit views and the stage
# logs, so that the sign-off command, its planted faults and the own checks
# run in the copy as they do here.
eco-mute-source: $(ECO_MUTE_DIR)/reports/source_patch.txt

# The ECO's figures are recorded apart from those of 1.0.1 and take the place
# of runs/signoff.csv in the copy. Without them the copy has no record, so the
# record check of the ECO's sign-off fails rather than reading 1.0.1's.
ECO_MUTE_RECORD := eco/mute_signoff.csv

ECO_MUTE_FILES = $(shell git ls-files --cached --others --exclude-standard)

$(ECO_MUTE_STAMPS)/source.md5: FORCE
	$(call update_stamp,$(ECO_MUTE_FILES))

$(ECO_MUTE_DIR)/reports/source_patch.txt: $(ECO_MUTE_STAMPS)/source.md5
	rm -rf $(ECO_MUTE_SOURCE)
	mkdir -p $(ECO_MUTE_SOURCE) $(@D)
	git ls-files -z --cached --others --exclude-standard | tar --null -T - -cf - | tar -xf - -C $(ECO_MUTE_SOURCE)
	patch -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch -d $(ECO_MUTE_SOURCE) < eco/mute.patch > $@.new
	cd $(ECO_MUTE_SOURCE) && python3 model/gen_cases.py >> $(abspath $@).new
	ln -s ../build $(ECO_MUTE_SOURCE)/build
	rm -f $(ECO_MUTE_SOURCE)/runs/signoff.csv
	if [ -f $(ECO_MUTE_RECORD) ]; then cp $(ECO_MUTE_RECORD) $(ECO_MUTE_SOURCE)/runs/signoff.csv; fi
	mv $@.new $@
	@cat $@

# SYNTHESIS OF THE COPY
# The copy's own flow/synth.tcl runs in the copy, so that it reads the copy's
# design.json and RTL.
eco-mute-synth: $(ECO_MUTE_DIR)/synth/1_synth.v

$(ECO_MUTE_STAMPS)/synth.md5: $(ECO_MUTE_DIR)/reports/source_patch.txt FORCE
	@mkdir -p $(@D)
	@cd $(ECO_MUTE_SOURCE) && md5sum design.json rtl/* flow/synth.tcl flow/abc_delay.script > $(abspath $@).new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_MUTE_DIR)/synth/1_synth.v: $(ECO_MUTE_STAMPS)/synth.md5 $(KIT_DIR)/views.md5
	@mkdir -p $(@D)/reports
	$(call eco_mute_stage,cd $(ECO_MUTE_SOURCE) && KIT_DIR=$(abspath $(KIT_DIR)) DESIGN_DIR=$(abspath $(@D)) yosys -c flow/synth.tcl,synth)

# START DATABASE AND RELEASED SYNTHESIS
# The patch runs on ECO_MUTE_START, the final database unless set otherwise
# (the placed database, say, while the stage is worked on). The final
# database is built first only when it is the one read.
ECO_MUTE_START ?= $(DESIGN_DIR)/8_final.odb
ECO_MUTE_RELEASED_NETLIST ?= $(DESIGN_DIR)/1_synth.v
ECO_MUTE_START_INPUT = $(if $(filter $(DESIGN_DIR)/8_final.odb,$(ECO_MUTE_START)),$(DESIGN_DIR)/8_final.gds,$(ECO_MUTE_START))

# REGISTER COMPARISON
# The next-state function of every flop, latch, clock gate and macro input in
# the released synthesis is proved equal to, or different from, its function
# in the new one. The conflict limit bounds each SAT call of the sweep, and a
# point that stays undecided stops the stage.
.PHONY: eco-mute-compare eco-mute-cones eco-mute-patch

ECO_MUTE_CONFLICTS ?= 100000

eco-mute-compare: $(ECO_MUTE_DIR)/compare/summary.txt

$(ECO_MUTE_STAMPS)/compare.md5: $(ECO_MUTE_RELEASED_NETLIST) $(ECO_MUTE_DIR)/synth/1_synth.v FORCE
	$(call update_stamp,eco/mute_compare.tcl eco/mute_cuts.py $(ECO_MUTE_RELEASED_NETLIST) $(ECO_MUTE_DIR)/synth/1_synth.v)

$(ECO_MUTE_DIR)/compare/summary.txt: $(ECO_MUTE_STAMPS)/compare.md5 $(KIT_DIR)/views.md5
	rm -rf $(@D)
	$(call eco_mute_stage,ECO_RELEASED_NETLIST=$(ECO_MUTE_RELEASED_NETLIST) ECO_PATCHED_NETLIST=$(ECO_MUTE_DIR)/synth/1_synth.v \
		ECO_COMPARE_DIR=$(@D) ECO_COMPARE_CONFLICTS=$(ECO_MUTE_CONFLICTS) yosys -c eco/mute_compare.tcl \
		&& python3 eco/mute_cuts.py $(@D) $(@D)/cuts.txt $(ECO_MUTE_CONFLICTS),compare)
	@cat $@

# SPLIT OF THE CHANGED PINS
# Each changed pin becomes a choice between its released next state, taken
# from the start database, and the cofactor of its new cone with its split
# net high (eco/mute_split.tcl, mapped by eco/mute_split_map.tcl and spliced
# into a copy of the new synthesis by eco/mute_split_netlist.py). Each entry
# is PATTERN=NET, the first whose glob matches a changed cell's name giving
# its split net: the DAC registers split at the engine's copy of the mute
# register, the AXI side's registers at the mute register, and the engine's
# at its mute abort.
.PHONY: eco-mute-split

ECO_MUTE_SPLITS ?= dac_*=u_adapt_engine.mute_seen cmd_*=cfg_mute s_axi_*=cfg_mute u_axi_regs.*=cfg_mute \
	*=u_adapt_engine.mute_abort

# The cost added to each cell's area when the cofactors are mapped
# (eco/mute_split_map.tcl), in square microns.
ECO_MUTE_SPLIT_CELL_COST ?= 10

eco-mute-split: $(ECO_MUTE_DIR)/split/1_split.v

$(ECO_MUTE_STAMPS)/split.md5: $(ECO_MUTE_DIR)/compare/summary.txt $(ECO_MUTE_START_INPUT) FORCE
	@mkdir -p $(@D)
	@echo "splits $(ECO_MUTE_SPLITS) cost $(ECO_MUTE_SPLIT_CELL_COST)" > $@.splits
	$(call update_stamp,$@.splits eco/mute_split.tcl eco/mute_split_map.tcl eco/mute_split.abc eco/mute_split_netlist.py \
		eco/mute_nets.tcl flow/platform.tcl $(ECO_MUTE_DIR)/synth/1_synth.v $(ECO_MUTE_START) \
		$(addprefix $(ECO_MUTE_DIR)/compare/,changed.txt patched_state_cells.txt cuts.txt))

$(ECO_MUTE_DIR)/split/1_split.v: $(ECO_MUTE_STAMPS)/split.md5 $(KIT_DIR)/views.md5
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call eco_mute_stage,ECO_START_DB=$(ECO_MUTE_START) ECO_NETS_LIST=$(@D)/start_nets.txt \
		ECO_PINS_TARGETS=$(ECO_MUTE_DIR)/compare/changed.txt ECO_PINS_LIST=$(@D)/start_pins.txt \
		openroad -exit -no_init -threads 1 eco/mute_nets.tcl \
		&& ECO_PATCHED_NETLIST=$(ECO_MUTE_DIR)/synth/1_synth.v ECO_COMPARE_DIR=$(ECO_MUTE_DIR)/compare \
		ECO_CUTS=$(ECO_MUTE_DIR)/compare/cuts.txt ECO_SPLIT_NETS="$(ECO_MUTE_SPLITS)" ECO_SPLIT_DIR=$(@D) \
		openroad -exit -no_init -threads 1 eco/mute_split.tcl \
		&& KIT_DIR=$(KIT_DIR) ECO_SPLIT_DIR=$(@D) ECO_SPLIT_CELL_COST=$(ECO_MUTE_SPLIT_CELL_COST) yosys -c eco/mute_split_map.tcl \
		&& python3 eco/mute_split_netlist.py $(ECO_MUTE_DIR)/synth/1_synth.v $(@D) $(@D)/start_pins.txt \
		$(ECO_MUTE_DIR)/compare/cuts.txt,split)
	@cat $(@D)/summary.txt

# FAN-IN CONES
# The cones of the changed and new pins, read from the split copy of the new
# synthesis, up to the cut points whose released nets the start database
# holds.
eco-mute-cones: $(ECO_MUTE_DIR)/cones/cones.txt

$(ECO_MUTE_STAMPS)/cones.md5: $(ECO_MUTE_DIR)/split/1_split.v FORCE
	$(call update_stamp,eco/mute_cones.tcl flow/platform.tcl $(ECO_MUTE_DIR)/split/1_split.v $(ECO_MUTE_DIR)/split/cuts.txt \
		$(ECO_MUTE_DIR)/split/start_nets.txt $(addprefix $(ECO_MUTE_DIR)/compare/,changed.txt new.txt removed.txt patched_state_cells.txt))

$(ECO_MUTE_DIR)/cones/cones.txt: $(ECO_MUTE_STAMPS)/cones.md5 $(KIT_DIR)/views.md5
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call eco_mute_stage,ECO_PATCHED_NETLIST=$(ECO_MUTE_DIR)/split/1_split.v ECO_COMPARE_DIR=$(ECO_MUTE_DIR)/compare \
		ECO_CUTS=$(ECO_MUTE_DIR)/split/cuts.txt ECO_START_NETS=$(ECO_MUTE_DIR)/split/start_nets.txt \
		ECO_CONES_DIR=$(@D) openroad -exit -no_init -threads 1 eco/mute_cones.tcl,cones)

# FUNCTIONAL PATCH
# The cones are copied into the start database and the gates that no longer
# drive anything are swept. New cells stand near their connections, not yet
# legal, and a new flop's scan input is open until the chains are stitched.
eco-mute-patch: $(ECO_MUTE_DIR)/patch/maroon_dpd_mute.odb

$(ECO_MUTE_STAMPS)/patch.md5: $(ECO_MUTE_START_INPUT) $(ECO_MUTE_DIR)/cones/cones.txt FORCE
	$(call update_stamp,eco/mute_patch.tcl $(ECO_MUTE_START) $(ECO_MUTE_DIR)/cones/cones.txt $(ECO_MUTE_DIR)/compare/state_types.txt)

$(ECO_MUTE_DIR)/patch/maroon_dpd_mute.odb: $(ECO_MUTE_STAMPS)/patch.md5
	rm -rf $(@D)
	$(call eco_mute_stage,ECO_START_DB=$(ECO_MUTE_START) ECO_CONES_DIR=$(ECO_MUTE_DIR)/cones ECO_COMPARE_DIR=$(ECO_MUTE_DIR)/compare \
		ECO_PATCH_DIR=$(@D) openroad -exit -no_init -threads 2 eco/mute_patch.tcl,patch)
	@cat $(@D)/summary.txt

# EQUIVALENCE AND RTL CHECKS
# The sign-off command reads the files that design.json names from the folder
# where it runs, so it runs in the patched copy, where design.json and the
# RTL are the patched ones, and signoff/maroon_dpd_mute.toml names the
# synthesis and the patched database from there.
.PHONY: eco-mute-logic

ECO_MUTE_SIGNOFF_THREADS ?= $(SIGNOFF_THREADS)
ECO_MUTE_LOGIC := $(ECO_MUTE_DIR)/signoff/logic

eco-mute-logic: $(ECO_MUTE_DIR)/patch/maroon_dpd_mute.odb
	rm -rf $(ECO_MUTE_LOGIC)
	mkdir -p $(ECO_MUTE_LOGIC)
	cd $(ECO_MUTE_SOURCE) && signoff run signoff/maroon_dpd_mute.toml --only equiv,rtl -j $(ECO_MUTE_SIGNOFF_THREADS) \
		-D odb=../patch/maroon_dpd_mute.odb -D synth=../synth/1_synth.v \
		--out $(abspath $(ECO_MUTE_LOGIC)) 2>&1 | tee $(abspath $(ECO_MUTE_DIR))/signoff/logic.log

# LAYOUT OF THE PATCH
# The layout stages work in ECO_MUTE_LAYOUT, which is also the design folder
# that the released timing ECO and finishing scripts read and write there.
# Each stage writes its database and its change lists against the start
# database (eco/mute_lists.tcl).
.PHONY: eco-mute-place eco-mute-scan eco-mute-global-route eco-mute-route

ECO_MUTE_LAYOUT := $(ECO_MUTE_BUILD)/$(DESIGN)
ECO_MUTE_ROUTE_THREADS ?= $(BACKEND_THREADS)
ECO_MUTE_OPENROAD = openroad -exit -no_init -threads $(1)
ECO_MUTE_LAYOUT_ENV = KIT_DIR=$(KIT_DIR) DESIGN_DIR=$(ECO_MUTE_LAYOUT) ECO_PATCH_DIR=$(ECO_MUTE_DIR)/patch \
	ECO_LAYOUT_DIR=$(ECO_MUTE_LAYOUT)

# PLACEMENT
# Fillers out, the new flops on clock leaves and on the reset tree, and the
# new cells legalized in the window of flow/eco.tcl.
eco-mute-place: $(ECO_MUTE_LAYOUT)/mute_place.odb

# The legalization window in x and y, in database units: 0 0 locks every start
# cell, so that the new cells take free sites; that of the released timing
# ECO (15000 5440, 15 um and two rows) lets neighbours move, which gave 439
# moved cells and 590 more nets to route (runs/eco-mute-03.rst).
ECO_MUTE_PLACE_WINDOW ?= 0 0

$(ECO_MUTE_STAMPS)/place.md5: $(ECO_MUTE_DIR)/patch/maroon_dpd_mute.odb FORCE
	@mkdir -p $(@D)
	@echo "window $(ECO_MUTE_PLACE_WINDOW)" > $@.window
	$(call update_stamp,$@.window eco/mute_place.tcl eco/mute_lists.tcl flow/rows.tcl flow/platform.tcl \
		$(addprefix $(ECO_MUTE_DIR)/patch/,maroon_dpd_mute.odb cells_added.txt cells_removed.txt nets_rewired.txt registers_new.txt))

$(ECO_MUTE_LAYOUT)/mute_place.odb: $(ECO_MUTE_STAMPS)/place.md5
	rm -rf $(@D)
	mkdir -p $(@D)/reports
	$(call eco_mute_stage,$(ECO_MUTE_LAYOUT_ENV) ECO_PLACE_WINDOW="$(ECO_MUTE_PLACE_WINDOW)" $(call ECO_MUTE_OPENROAD,1) eco/mute_place.tcl,place)
	@cat $(@D)/reports/place.txt $(@D)/place_summary.txt

# SCAN CHAINS
# Each new flop joins its chain between its nearest flops, and the changed
# links get their shift-mode hold repair.
eco-mute-scan: $(ECO_MUTE_LAYOUT)/mute_scan.odb

$(ECO_MUTE_STAMPS)/scan.md5: $(ECO_MUTE_LAYOUT)/mute_place.odb FORCE
	$(call update_stamp,eco/mute_scan.tcl eco/mute_lists.tcl flow/rows.tcl flow/platform.tcl $(SHIFT_SDC) \
		$(ECO_MUTE_LAYOUT)/mute_place.odb)

$(ECO_MUTE_LAYOUT)/mute_scan.odb: $(ECO_MUTE_STAMPS)/scan.md5
	$(call eco_mute_stage,$(ECO_MUTE_LAYOUT_ENV) $(call ECO_MUTE_OPENROAD,1) eco/mute_scan.tcl,scan)
	@cat $(@D)/reports/scan.txt $(@D)/scan_summary.txt

# REPAIR BEFORE THE ROUTE
# Slew and capacitance of the patch's own nets on placement parasitics, every
# other net dont_touch, then legalization as in the placement stage
# (eco/mute_repair.tcl).
.PHONY: eco-mute-repair
eco-mute-repair: $(ECO_MUTE_LAYOUT)/mute_repair.odb

$(ECO_MUTE_STAMPS)/repair.md5: $(ECO_MUTE_LAYOUT)/mute_scan.odb FORCE
	@mkdir -p $(@D)
	@echo "place_window $(ECO_MUTE_PLACE_WINDOW)" > $@.scope
	$(call update_stamp,$@.scope eco/mute_repair.tcl eco/mute_lists.tcl flow/platform.tcl $(FUNC_SDC) \
		$(ECO_MUTE_LAYOUT)/mute_scan.odb)

$(ECO_MUTE_LAYOUT)/mute_repair.odb: $(ECO_MUTE_STAMPS)/repair.md5
	$(call eco_mute_stage,$(ECO_MUTE_LAYOUT_ENV) ECO_PLACE_WINDOW="$(ECO_MUTE_PLACE_WINDOW)" \
		$(call ECO_MUTE_OPENROAD,1) eco/mute_repair.tcl,repair)
	@cat $(@D)/reports/repair.txt $(@D)/repair_summary.txt

# INCREMENTAL GLOBAL ROUTE
eco-mute-global-route: $(ECO_MUTE_LAYOUT)/mute_first_repaired.odb

# Which nets are routed anew (eco/mute_global_route.tcl): the changed nets
# alone (changed), with those of the strip (region), or every signal net from
# a complete global route (full). Box guides over the pins of nets whose
# incremental global route detours (flow/eco_fixes.tcl): yes or no. The split
# patch routed with changed and no (runs/eco-mute-03.rst).
ECO_MUTE_ROUTE_SCOPE ?= changed
ECO_MUTE_BOX_GUIDES ?= no

$(ECO_MUTE_STAMPS)/global_route.md5: $(ECO_MUTE_LAYOUT)/mute_repair.odb FORCE
	@mkdir -p $(@D)
	@echo "route_scope $(ECO_MUTE_ROUTE_SCOPE) box_guides $(ECO_MUTE_BOX_GUIDES)" > $@.scope
	$(call update_stamp,$@.scope eco/mute_global_route.tcl eco/mute_lists.tcl flow/eco_fixes.tcl flow/platform.tcl $(FUNC_SDC) \
		$(ECO_MUTE_LAYOUT)/mute_repair.odb)

$(ECO_MUTE_LAYOUT)/mute_first_repaired.odb: $(ECO_MUTE_STAMPS)/global_route.md5
	$(call eco_mute_stage,$(ECO_MUTE_LAYOUT_ENV) ECO_ROUTE_SCOPE=$(ECO_MUTE_ROUTE_SCOPE) ECO_BOX_GUIDES=$(ECO_MUTE_BOX_GUIDES) \
		$(call ECO_MUTE_OPENROAD,$(ECO_MUTE_ROUTE_THREADS)) eco/mute_global_route.tcl,global_route)
	@cat $(@D)/reports/mute_first_changes.txt

# DETAILED ROUTE, ANTENNA ROUNDS, FILL AND EXTRACTION
# The released flow/eco_route.tcl, unchanged, in its sessions of
# flow/eco_attempts.sh: it routes the changed nets from their global routes,
# runs the antenna rounds, fills and extracts, and writes mute_first.odb with
# its SPEF of each corner. Its reports begin with mute_first_.
.PHONY: eco-mute-reroute

eco-mute-route: $(ECO_MUTE_LAYOUT)/mute.odb

$(ECO_MUTE_STAMPS)/route.md5: $(ECO_MUTE_LAYOUT)/mute_first_repaired.odb FORCE
	$(call update_stamp,$(ECO_ROUTE_INPUTS) $(ECO_MUTE_LAYOUT)/mute_first_repaired.odb)

$(ECO_MUTE_LAYOUT)/mute_first.odb: $(ECO_MUTE_STAMPS)/route.md5
	$(call eco_mute_stage,$(ECO_MUTE_LAYOUT_ENV) ECO_TO=mute_first ECO_NAME=mute_first \
		bash flow/eco_attempts.sh flow/eco_route.tcl mute_first_rewire.txt $(call ECO_MUTE_OPENROAD,$(ECO_MUTE_ROUTE_THREADS)),route)
	@cat $(@D)/reports/mute_first_route.txt $(@D)/reports/mute_first_figures.txt $(@D)/reports/mute_first_summary.txt

# NETS LEFT IN VIOLATION
# Every signal net that the route's last router report names loses its wire
# and is routed again from its global route (eco/mute_reroute.tcl), then the
# antenna rounds, fill and extraction; mute.odb with its SPEF of each corner,
# reports beginning with mute_. With no such net the route's database is
# extracted and reported again under that name. With ECO_MUTE_REROUTE_GLOBAL
# = yes those nets also get new global routes, with congestion not allowed,
# and the nets that the global router moves to make room lose their wires too;
# with no they keep their global routes (the first try, runs/eco-mute-03.rst).
# While a round's detailed route leaves fewer violations than the round
# before, the nets named in its report are routed again in the next, up to
# ECO_MUTE_REROUTE_ROUNDS rounds after the second timing round's route, and
# ECO_MUTE_REROUTE_FIRST_ROUNDS after the patch's: the timing rounds route
# the strip again, and the mending after them takes what they leave.
# Each detailed route there stops after ECO_MUTE_REROUTE_PASSES passes.
ECO_MUTE_REROUTE_GLOBAL ?= yes
ECO_MUTE_REROUTE_ROUNDS ?= 4
ECO_MUTE_REROUTE_FIRST_ROUNDS ?= 1
ECO_MUTE_REROUTE_PASSES ?= 30

eco-mute-reroute: $(ECO_MUTE_LAYOUT)/mute.odb

$(ECO_MUTE_STAMPS)/reroute.md5: $(ECO_MUTE_LAYOUT)/mute_first.odb FORCE
	@mkdir -p $(@D)
	@echo "reroute_global $(ECO_MUTE_REROUTE_GLOBAL) rounds $(ECO_MUTE_REROUTE_FIRST_ROUNDS) passes $(ECO_MUTE_REROUTE_PASSES)" > $@.scope
	$(call update_stamp,$@.scope eco/mute_reroute.tcl $(ECO_ROUTE_INPUTS) $(ECO_MUTE_LAYOUT)/mute_first.odb)

$(ECO_MUTE_LAYOUT)/mute.odb: $(ECO_MUTE_STAMPS)/reroute.md5
	$(call eco_mute_stage,$(ECO_MUTE_LAYOUT_ENV) ECO_FROM=mute_first ECO_FROM_NAME=mute_first ECO_TO=mute ECO_NAME=mute ECO_REROUTE_GLOBAL=$(ECO_MUTE_REROUTE_GLOBAL) \
		ECO_REROUTE_ROUNDS=$(ECO_MUTE_REROUTE_FIRST_ROUNDS) ECO_REROUTE_PASSES=$(ECO_MUTE_REROUTE_PASSES) \
		bash flow/eco_attempts.sh eco/mute_reroute.tcl mute_rewire.txt $(call ECO_MUTE_OPENROAD,$(ECO_MUTE_ROUTE_THREADS)),reroute)
	@cat $(@D)/reports/mute_route.txt $(@D)/reports/mute_figures.txt $(@D)/reports/mute_summary.txt

# TIMING OF THE PATCH'S PATHS
# The crossing from the CONTROL register into the engine's mute_seen, on to
# the DAC output registers, the abort into the engine's command logic and, in
# shift, the new scan links, at ss and ff in both modes, one session each, on
# the flow's own extraction of ECO_MUTE_TIMING_DB (ECO_MUTE_TIMING_SPEF is the
# SPEF prefix, or placement for the placement estimate). A negative slack or a
# group without a timed path fails the target.
.PHONY: eco-mute-timing

ECO_MUTE_TIMING_DB ?= $(ECO_MUTE_LAYOUT)/8_final.odb
ECO_MUTE_TIMING_SPEF ?= $(ECO_MUTE_LAYOUT)/7_eco
ECO_MUTE_TIMING_INPUT = $(if $(filter $(ECO_MUTE_LAYOUT)/8_final.odb,$(ECO_MUTE_TIMING_DB)),$(ECO_MUTE_LAYOUT)/8_final.gds,$(ECO_MUTE_TIMING_DB))
ECO_MUTE_TIMING_DIR ?= $(ECO_MUTE_DIR)/timing/$(notdir $(basename $(ECO_MUTE_TIMING_DB)))

eco-mute-timing: $(ECO_MUTE_TIMING_INPUT)
	rm -rf $(ECO_MUTE_TIMING_DIR)
	mkdir -p $(ECO_MUTE_TIMING_DIR)
	@failed=0; \
	for mode in func shift; do \
		for corner in ss_100C_1v60 ff_n40C_1v95; do \
			KIT_DIR=$(KIT_DIR) ECO_TIMING_DB=$(ECO_MUTE_TIMING_DB) ECO_TIMING_SPEF=$(ECO_MUTE_TIMING_SPEF) \
				ECO_TIMING_MODE=$$mode ECO_TIMING_CORNER=$$corner ECO_TIMING_REPORT=$(ECO_MUTE_TIMING_DIR)/$${mode}_$$corner.txt \
				ECO_TIMING_NEW_FLOPS="$$(cut -d' ' -f1 $(ECO_MUTE_DIR)/patch/registers_new.txt | tr '\n' ' ')" \
				$(call ECO_MUTE_OPENROAD,1) eco/mute_timing.tcl > $(ECO_MUTE_TIMING_DIR)/$${mode}_$$corner.log 2>&1 \
				|| { failed=1; tail -3 $(ECO_MUTE_TIMING_DIR)/$${mode}_$$corner.log; }; \
			cat $(ECO_MUTE_TIMING_DIR)/$${mode}_$$corner.txt 2> /dev/null >> $(ECO_MUTE_TIMING_DIR)/summary.txt \
				|| echo "$$mode $$corner no report" >> $(ECO_MUTE_TIMING_DIR)/summary.txt; \
		done; \
	done; \
	cat $(ECO_MUTE_TIMING_DIR)/summary.txt; \
	test $$failed -eq 0

# RELEASED TIMING ECO ON THE ROUTED PATCH
# The two rounds of the released flow (flow/eco.tcl, flow/eco_route.tcl in
# the sessions of flow/eco_attempts.sh), unchanged, with DESIGN_DIR at
# ECO_MUTE_LAYOUT: the first from mute.odb and its extraction, the second
# from the first's (7_eco_first.odb), then the mending of
# eco/mute_reroute.tcl, which writes 7_eco.odb with its SPEF for the
# finishing stage. Their reports begin with eco1_, eco2_ and eco2_reroute_
# there.
.PHONY: eco-mute-eco eco-mute-finish

eco-mute-eco: $(ECO_MUTE_LAYOUT)/7_eco.odb

ECO_MUTE_ATTEMPTS = $(ECO_MUTE_LAYOUT_ENV) bash flow/eco_attempts.sh $(1) $(2) $(call ECO_MUTE_OPENROAD,$(ECO_MUTE_ROUTE_THREADS))

$(ECO_MUTE_STAMPS)/eco_repair.md5: FORCE
	$(call update_stamp,$(ECO_REPAIR_INPUTS))

$(ECO_MUTE_LAYOUT)/mute_eco1_repaired.odb: $(ECO_MUTE_STAMPS)/eco_repair.md5 $(ECO_MUTE_LAYOUT)/mute.odb
	$(call eco_mute_stage,ECO_FROM=mute ECO_TO=mute_eco1 ECO_NAME=eco1 $(call ECO_MUTE_ATTEMPTS,flow/eco.tcl,eco1_dont_touch.txt),eco1)

$(ECO_MUTE_LAYOUT)/mute_eco1.odb: $(ECO_MUTE_STAMPS)/route.md5 $(ECO_MUTE_LAYOUT)/mute_eco1_repaired.odb
	$(call eco_mute_stage,ECO_TO=mute_eco1 ECO_NAME=eco1 $(call ECO_MUTE_ATTEMPTS,flow/eco_route.tcl,eco1_rewire.txt),eco1_route)

$(ECO_MUTE_LAYOUT)/7_eco_first_repaired.odb: $(ECO_MUTE_STAMPS)/eco_repair.md5 $(ECO_MUTE_LAYOUT)/mute_eco1.odb
	$(call eco_mute_stage,ECO_FROM=mute_eco1 ECO_TO=7_eco_first ECO_NAME=eco2 $(call ECO_MUTE_ATTEMPTS,flow/eco.tcl,eco2_dont_touch.txt),eco2)

$(ECO_MUTE_LAYOUT)/7_eco_first.odb: $(ECO_MUTE_STAMPS)/route.md5 $(ECO_MUTE_LAYOUT)/7_eco_first_repaired.odb
	$(call eco_mute_stage,ECO_TO=7_eco_first ECO_NAME=eco2 $(call ECO_MUTE_ATTEMPTS,flow/eco_route.tcl,eco2_rewire.txt),eco2_route)
	@cat $(@D)/reports/eco2_summary.txt $(@D)/reports/eco2_figures.txt

# The second round's route can leave nets in violation in the strip, as the
# patch's route did: eco/mute_reroute.tcl mends them as for the patch and
# writes 7_eco.odb with its SPEF (reports eco2_reroute_*); with none it only
# extracts and reports the round's database again under that name.
$(ECO_MUTE_STAMPS)/eco2_reroute.md5: $(ECO_MUTE_LAYOUT)/7_eco_first.odb FORCE
	@mkdir -p $(@D)
	@echo "reroute_global $(ECO_MUTE_REROUTE_GLOBAL) rounds $(ECO_MUTE_REROUTE_ROUNDS) passes $(ECO_MUTE_REROUTE_PASSES)" > $@.scope
	$(call update_stamp,$@.scope eco/mute_reroute.tcl $(ECO_ROUTE_INPUTS) $(ECO_MUTE_LAYOUT)/7_eco_first.odb)

$(ECO_MUTE_LAYOUT)/7_eco.odb: $(ECO_MUTE_STAMPS)/eco2_reroute.md5
	$(call eco_mute_stage,$(ECO_MUTE_LAYOUT_ENV) ECO_FROM=7_eco_first ECO_FROM_NAME=eco2 ECO_TO=7_eco ECO_NAME=eco2_reroute \
		ECO_REROUTE_GLOBAL=$(ECO_MUTE_REROUTE_GLOBAL) ECO_REROUTE_ROUNDS=$(ECO_MUTE_REROUTE_ROUNDS) ECO_REROUTE_PASSES=$(ECO_MUTE_REROUTE_PASSES) \
		bash flow/eco_attempts.sh eco/mute_reroute.tcl eco2_reroute_rewire.txt $(call ECO_MUTE_OPENROAD,$(ECO_MUTE_ROUTE_THREADS)),eco2_reroute)
	@cat $(@D)/reports/eco2_reroute_route.txt $(@D)/reports/eco2_reroute_figures.txt $(@D)/reports/eco2_reroute_summary.txt

# FINAL DATABASE, NETLIST AND GDS
# The released flow/finish.tcl, unchanged, on ECO_MUTE_LAYOUT/7_eco.odb.
eco-mute-finish: $(ECO_MUTE_LAYOUT)/8_final.gds

$(ECO_MUTE_LAYOUT)/8_final.gds: $(ECO_MUTE_LAYOUT)/7_eco.odb $(ECO_MUTE_DIR)/synth/1_synth.v flow/finish.tcl flow/layout_image.py
	$(call eco_mute_stage,$(ECO_MUTE_LAYOUT_ENV) $(call ECO_MUTE_OPENROAD,1) flow/finish.tcl,finish)
	cp $(ECO_MUTE_DIR)/synth/1_synth.v $(ECO_MUTE_LAYOUT)/1_synth.v

# KIT VIEWS OF THE COPY
# A copy, not a link, since the planted faults of the sign-off run copy the
# build folder and a link out of it would lead back to the real files.
.PHONY: eco-mute-kit
eco-mute-kit: $(ECO_MUTE_BUILD)/kit/views.md5

$(ECO_MUTE_BUILD)/kit/views.md5: $(KIT_DIR)/views.md5
	rm -rf $(@D)
	mkdir -p $(ECO_MUTE_BUILD)
	cp -a $(KIT_DIR) $(@D)

# CHANGE LISTS AND THE [FROZEN] TABLE
# The final database against the start database, cell by cell (fill aside):
# cells added, removed, resized and moved, in ECO_MUTE_DIR/changes. The
# [frozen] table is written from those lists, with every listed cell under
# except. The ECO's configuration includes the committed table in signoff/,
# and the stage fails while that differs from the one just written, so that
# the sign-off run never judges with a table of an older layout. Once the
# lists are right, make eco-mute-frozen-commit puts the new one in place.
.PHONY: eco-mute-changes eco-mute-frozen eco-mute-frozen-commit

ECO_MUTE_FINAL ?= $(ECO_MUTE_LAYOUT)/8_final.odb
ECO_MUTE_FINAL_INPUT = $(if $(filter $(ECO_MUTE_LAYOUT)/8_final.odb,$(ECO_MUTE_FINAL)),$(ECO_MUTE_LAYOUT)/8_final.gds,$(ECO_MUTE_FINAL))
ECO_MUTE_CHANGES := $(ECO_MUTE_DIR)/changes
ECO_MUTE_FROZEN_TABLE := signoff/maroon_dpd_mute_frozen.toml
ECO_MUTE_FROZEN := $(ECO_MUTE_DIR)/frozen/maroon_dpd_mute_frozen.toml

eco-mute-changes: $(ECO_MUTE_CHANGES)/summary.txt

$(ECO_MUTE_CHANGES)/summary.txt: $(ECO_MUTE_FINAL_INPUT) $(ECO_MUTE_START_INPUT) eco/mute_cells.tcl eco/mute_changes.py
	rm -rf $(@D)
	mkdir -p $(@D)
	ECO_CELLS_DB=$(ECO_MUTE_START) ECO_CELLS_LIST=$(@D)/start_cells.txt $(call ECO_MUTE_OPENROAD,1) eco/mute_cells.tcl
	ECO_CELLS_DB=$(ECO_MUTE_FINAL) ECO_CELLS_LIST=$(@D)/final_cells.txt $(call ECO_MUTE_OPENROAD,1) eco/mute_cells.tcl
	python3 eco/mute_changes.py $(@D)/start_cells.txt $(@D)/final_cells.txt $(@D)

# The start is named from the patched copy, where the sign-off command runs.
$(ECO_MUTE_FROZEN): $(ECO_MUTE_CHANGES)/summary.txt eco/mute_frozen.py
	python3 eco/mute_frozen.py $(ECO_MUTE_CHANGES) $(shell realpath -m --relative-to=$(ECO_MUTE_SOURCE) $(ECO_MUTE_START)) $@

eco-mute-frozen: $(ECO_MUTE_FROZEN)
	@if cmp -s $(ECO_MUTE_FROZEN) $(ECO_MUTE_FROZEN_TABLE); then \
		echo "PASS frozen table: $(ECO_MUTE_FROZEN_TABLE) equals the one written from the change lists"; \
	else \
		echo "FAIL frozen table: $(ECO_MUTE_FROZEN_TABLE) differs from $(ECO_MUTE_FROZEN)"; exit 1; \
	fi

eco-mute-frozen-commit: $(ECO_MUTE_FROZEN)
	cp $(ECO_MUTE_FROZEN) $(ECO_MUTE_FROZEN_TABLE)

# PICTURES OF THE CHANGED REGIONS
# One picture of each region where cells were added or moved, on
# ECO_MUTE_REGIONS_DB (the final database unless set otherwise), with the
# lists of ECO_MUTE_REGIONS_LISTS.
.PHONY: eco-mute-regions

ECO_MUTE_REGIONS_DB ?= $(ECO_MUTE_FINAL)
ECO_MUTE_REGIONS_INPUT = $(if $(filter $(ECO_MUTE_LAYOUT)/8_final.odb,$(ECO_MUTE_REGIONS_DB)),$(ECO_MUTE_LAYOUT)/8_final.gds,$(ECO_MUTE_REGIONS_DB))
ECO_MUTE_REGIONS_LISTS ?= $(ECO_MUTE_CHANGES)
ECO_MUTE_REGIONS_DIR ?= $(ECO_MUTE_DIR)/regions

eco-mute-regions: $(ECO_MUTE_REGIONS_INPUT)
	rm -rf $(ECO_MUTE_REGIONS_DIR)
	ECO_REGIONS_DB=$(ECO_MUTE_REGIONS_DB) ECO_REGIONS_LISTS=$(ECO_MUTE_REGIONS_LISTS) ECO_REGIONS_DIR=$(ECO_MUTE_REGIONS_DIR) \
		$(call ECO_MUTE_OPENROAD,1) eco/mute_regions.tcl
	KIT_DIR=$(KIT_DIR) klayout -zz -r eco/mute_regions.py -rd def_file=$(ECO_MUTE_REGIONS_DIR)/layout.def \
		-rd regions_dir=$(ECO_MUTE_REGIONS_DIR)
	cat $(ECO_MUTE_REGIONS_DIR)/regions.txt

# SIGN-OFF OF THE ECO
# In the patched copy, on its configuration, once the committed [frozen] table
# is the one that the change lists give.
.PHONY: eco-mute-signoff

ECO_MUTE_SIGNOFF := $(ECO_MUTE_DIR)/signoff/full
ECO_MUTE_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)

eco-mute-signoff: $(ECO_MUTE_LAYOUT)/8_final.gds $(ECO_MUTE_BUILD)/kit/views.md5
	@$(MAKE) --no-print-directory eco-mute-frozen
	@$(MAKE) --no-print-directory eco-mute-fault-inputs
	rm -rf $(ECO_MUTE_SIGNOFF)
	mkdir -p $(ECO_MUTE_SIGNOFF)
	cd $(ECO_MUTE_SOURCE) && signoff run signoff/maroon_dpd_mute.toml -j $(ECO_MUTE_SIGNOFF_THREADS) \
		--out $(abspath $(ECO_MUTE_SIGNOFF)) $(ECO_MUTE_SIGNOFF_ARGS) 2>&1 | tee $(abspath $(ECO_MUTE_DIR))/signoff/full.log

# RECORD OF THE ECO
# signoff run --record in the copy, then its figures into ECO_MUTE_RECORD.
.PHONY: eco-mute-record

eco-mute-record: $(ECO_MUTE_LAYOUT)/8_final.gds $(ECO_MUTE_BUILD)/kit/views.md5
	rm -rf $(ECO_MUTE_SIGNOFF)_record
	cd $(ECO_MUTE_SOURCE) && signoff run signoff/maroon_dpd_mute.toml --record -j $(ECO_MUTE_SIGNOFF_THREADS) \
		--out $(abspath $(ECO_MUTE_SIGNOFF))_record
	cp $(ECO_MUTE_SOURCE)/runs/signoff.csv $(ECO_MUTE_RECORD)

# FUNCTION CHECKS OF THE COPY
# The ECO's configuration includes the locked limits. Its lock check runs here
# at the root, where the project's locked copies are compared, and its design
# and bench checks in the patched copy, where design.json, the RTL and the
# bench are those of release 1.1.
.PHONY: eco-mute-bench

ECO_MUTE_BENCH := $(ECO_MUTE_DIR)/signoff/bench

eco-mute-bench: $(ECO_MUTE_DIR)/reports/source_patch.txt
	rm -rf $(ECO_MUTE_BENCH)_lock $(ECO_MUTE_BENCH)
	signoff run signoff/maroon_dpd_mute.toml --only lock -j $(THREADS) --out $(ECO_MUTE_BENCH)_lock
	cd $(ECO_MUTE_SOURCE) && signoff run signoff/maroon_dpd_mute.toml --only design,bench -j $(THREADS) \
		--out $(abspath $(ECO_MUTE_BENCH))

# HAND-OFF VIEWS OF RELEASE 1.1
# The copy's own views targets write the set from the ECO's database into its
# design folder (mk/views.mk, unchanged). The set of release 1.1 is committed
# in views/1.1, beside that of 1.0.1.
.PHONY: eco-mute-views eco-mute-views-commit

ECO_MUTE_VIEWS_COMMITTED := views/1.1

# The views manifest names the commit of the checkout, which git finds from
# the copy only when the build folder lies inside the checkout, so the copy's
# session is pointed at the checkout's repository.
eco-mute-views: $(ECO_MUTE_LAYOUT)/8_final.gds $(ECO_MUTE_BUILD)/kit/views.md5
	cd $(ECO_MUTE_SOURCE) && GIT_DIR=$$(git -C $(CURDIR) rev-parse --absolute-git-dir) GIT_WORK_TREE=$(CURDIR) \
		$(MAKE) --no-print-directory -j 4 views

eco-mute-views-commit: eco-mute-views
	@mkdir -p $(ECO_MUTE_VIEWS_COMMITTED)
	cp $(addprefix $(ECO_MUTE_LAYOUT)/views/,$(VIEWS_COMMITTED_FILES)) $(ECO_MUTE_VIEWS_COMMITTED)/
