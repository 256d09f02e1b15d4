# HAND-OFF VIEWS
# The views are written from the outputs of the routing and finishing stages
# in VIEWS_FROM. They never start the flow, so those outputs must exist. To
# work on an earlier database, set VIEWS_DB, and set VIEWS_PARASITICS to
# placement to estimate the wires where no SPEF exists.
.PHONY: views views-files views-lef views-liberty views-sdc views-commit check-views check-views-lef \
	check-views-liberty check-views-sdc

VIEWS_FROM ?= $(DESIGN_DIR)
VIEWS_DB ?= $(VIEWS_FROM)/8_final.odb
VIEWS_PARASITICS ?= spef
VIEWS_DIR ?= $(DESIGN_DIR)/views
VIEWS_WORK ?= $(DESIGN_DIR)/views_work
VIEWS_RUN ?=
VIEWS_TIMEOUT ?= 3600
VIEWS_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_MODES := func shift
VIEWS_NETLIST := $(VIEWS_FROM)/8_final_power.v
VIEWS_STAMPS := $(VIEWS_WORK)/stamps
VIEWS_SPEF = $(if $(filter spef,$(VIEWS_PARASITICS)),$(foreach corner,$(1),$(VIEWS_FROM)/7_eco_$(corner).spef))

export VIEWS_FROM VIEWS_DB VIEWS_PARASITICS VIEWS_DIR VIEWS_WORK VIEWS_RUN VIEWS_NETLIST

VIEWS_COPIES := \
	8_final.gds:maroon_dpd.gds \
	8_final.v:maroon_dpd.v \
	8_final_power.v:maroon_dpd_power.v \
	$(foreach corner,$(VIEWS_CORNERS),7_eco_$(corner).spef:maroon_dpd_$(corner).spef)

# SESSIONS
# Each session runs under a time limit with its log in VIEWS_WORK. A check
# prints its own PASS or FAIL line, and a session that stops without one gets
# a FAIL line here.
define views_session
@mkdir -p $(VIEWS_WORK)/logs
@start=$$(date +%s); status=0; \
	timeout $(VIEWS_TIMEOUT) $(2) > $(VIEWS_WORK)/logs/$(1).log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(1) $$seconds s status $$status" >> $(VIEWS_WORK)/times.txt; \
	if [ $$status -ne 0 ]; then \
		if ! grep '^FAIL ' $(VIEWS_WORK)/logs/$(1).log; then \
			grep '^Error' $(VIEWS_WORK)/logs/$(1).log || tail -15 $(VIEWS_WORK)/logs/$(1).log; \
			if [ $$status -eq 124 ]; then reason="timed out after $(VIEWS_TIMEOUT) s"; else reason="ended with status $$status"; fi; \
			echo "FAIL $(1): $$reason (log $(VIEWS_WORK)/logs/$(1).log)"; \
		fi; \
		exit 1; \
	fi; \
	grep '^PASS ' $(VIEWS_WORK)/logs/$(1).log || echo "$(1) done in $$seconds s"
endef

# A stamp holds the digest of a session's inputs and the parasitics switch,
# and is rewritten only when they change.
define views_stamp
@mkdir -p $(@D)
@missing=""; for file in $(1); do [ -f $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "FAIL $(2): missing$$missing"; exit 1; fi
@{ md5sum $(1); echo "parasitics $(VIEWS_PARASITICS)"; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.SECONDARY: $(foreach name,lef $(VIEWS_CORNERS:%=liberty_%) $(VIEWS_MODES:%=sdc_%),$(VIEWS_STAMPS)/$(name).md5)

VIEWS_SCRIPTS := flow/views.tcl $(KIT_DIR)/views.md5 /opt/signoff/sdc.tcl
VIEWS_OPENROAD := openroad -exit -no_init -threads 2

# COPIED VIEWS
views-files:
	@missing=""; \
	for pair in $(VIEWS_COPIES); do \
		[ -f $(VIEWS_FROM)/$${pair%%:*} ] || missing="$$missing $(VIEWS_FROM)/$${pair%%:*}"; \
	done; \
	if [ -n "$$missing" ]; then echo "FAIL views-files: missing$$missing"; exit 1; fi
	@mkdir -p $(VIEWS_DIR)
	@for pair in $(VIEWS_COPIES); do \
		cp $(VIEWS_FROM)/$${pair%%:*} $(VIEWS_DIR)/$${pair##*:}; \
	done
	@echo "views-files: $(words $(VIEWS_COPIES)) files copied from $(VIEWS_FROM)"

# ABSTRACT LEF
views-lef: $(VIEWS_DIR)/maroon_dpd.lef

$(VIEWS_STAMPS)/lef.md5: FORCE
	$(call views_stamp,$(VIEWS_DB) $(VIEWS_NETLIST) $(VIEWS_SCRIPTS) flow/views_lef.tcl flow/views_check_lef.tcl,views-lef)

$(VIEWS_DIR)/maroon_dpd.lef: $(VIEWS_STAMPS)/lef.md5
	@rm -f $@ $(VIEWS_WORK)/maroon_dpd.lef
	$(call views_session,views-lef,$(OPENROAD) flow/views_lef.tcl)
	$(call views_session,views-check-lef,env VIEWS_CHECKED=$(VIEWS_WORK)/maroon_dpd.lef $(OPENROAD) flow/views_check_lef.tcl)
	@mkdir -p $(@D)
	cp $(VIEWS_WORK)/maroon_dpd.lef $@

# TIMING MODELS
# One target and one session for each corner, so that make -j runs them side
# by side at two threads each.
views-liberty: $(VIEWS_WORK)/check_liberty.txt

VIEWS_LIBERTY_INPUTS = $(VIEWS_DB) $(VIEWS_NETLIST) $(call VIEWS_SPEF,$(1)) $(FUNC_SDC) $(VIEWS_SCRIPTS) \
	flow/views_liberty.tcl flow/views_check_liberty.tcl
VIEWS_LIBERTY_SET := $(foreach corner,$(VIEWS_CORNERS),$(corner) $(VIEWS_DIR)/maroon_dpd_$(corner).lib)

$(VIEWS_STAMPS)/liberty_%.md5: FORCE
	$(call views_stamp,$(call VIEWS_LIBERTY_INPUTS,$*),views-liberty-$*)

$(VIEWS_DIR)/maroon_dpd_%.lib: $(VIEWS_STAMPS)/liberty_%.md5
	@rm -f $@ $(VIEWS_WORK)/maroon_dpd_$*.lib $(VIEWS_WORK)/liberty_$*_read.sdc
	$(call views_session,views-liberty-$*,env VIEWS_CORNER=$* $(VIEWS_OPENROAD) flow/views_liberty.tcl)
	$(call views_session,views-check-liberty-$*,env VIEWS_CHECKED="$* $(VIEWS_WORK)/maroon_dpd_$*.lib" VIEWS_REPORT=$(VIEWS_WORK)/check_liberty_$*.txt $(VIEWS_OPENROAD) flow/views_check_liberty.tcl)
	@mkdir -p $(@D)
	cp $(VIEWS_WORK)/maroon_dpd_$*.lib $@

$(VIEWS_WORK)/check_liberty.txt: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/maroon_dpd_$(corner).lib)
	@rm -f $@
	$(call views_session,views-check-liberty,env VIEWS_CHECKED="$(VIEWS_LIBERTY_SET)" VIEWS_REPORT=$(VIEWS_WORK)/check_liberty.txt $(VIEWS_OPENROAD) flow/views_check_liberty.tcl)

# MODE CONSTRAINTS
views-sdc: $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/maroon_dpd_$(mode).sdc)

VIEWS_SDC_INPUTS = $(VIEWS_DB) $(call VIEWS_SPEF,$(VIEWS_CORNERS)) constraints/$(DESIGN)_$(1).sdc $(VIEWS_SCRIPTS) \
	$(VIEWS_FROM)/8_final.v flow/platform.tcl flow/views_sdc.tcl flow/views_check_sdc.tcl flow/views_check_sdc_netlist.tcl

$(VIEWS_STAMPS)/sdc_%.md5: FORCE
	$(call views_stamp,$(call VIEWS_SDC_INPUTS,$*),views-sdc-$*)

$(VIEWS_DIR)/maroon_dpd_%.sdc: $(VIEWS_STAMPS)/sdc_%.md5
	@rm -f $@ $(VIEWS_WORK)/maroon_dpd_$*.sdc $(VIEWS_WORK)/sdc_$*_committed.txt
	$(call views_session,views-sdc-$*,env VIEWS_MODE=$* $(OPENROAD) flow/views_sdc.tcl)
	$(call views_session,views-check-sdc-$*,env VIEWS_MODE=$* VIEWS_CHECKED=$(VIEWS_WORK)/maroon_dpd_$*.sdc $(OPENROAD) flow/views_check_sdc.tcl)
	$(call views_session,views-check-sdc-netlist-$*,env VIEWS_MODE=$* VIEWS_CHECKED=$(VIEWS_WORK)/maroon_dpd_$*.sdc $(VIEWS_OPENROAD) flow/views_check_sdc_netlist.tcl)
	@mkdir -p $(@D)
	cp $(VIEWS_WORK)/maroon_dpd_$*.sdc $@

# MANIFEST
# The manifest gives the result of each check session of the set by name, and
# fails where a session's log is missing, so no log of an older run is read.
VIEWS_CHECK_SESSIONS := views-check-lef $(VIEWS_CORNERS:%=views-check-liberty-%) views-check-liberty \
	$(VIEWS_MODES:%=views-check-sdc-%) $(VIEWS_MODES:%=views-check-sdc-netlist-%)

views: views-files views-lef views-liberty views-sdc
	@VIEWS_CHECK_SESSIONS="$(VIEWS_CHECK_SESSIONS)" tclsh flow/views_manifest.tcl
	@echo "views: hand-off set in $(VIEWS_DIR)"

# CHECKS OF A FINISHED SET
# The checks run again on the views in VIEWS_DIR as they stand, without
# writing them, for example on the committed set (VIEWS_DIR=views). They read
# the database, the netlist and the figures that the writing sessions left in
# VIEWS_WORK.
.PHONY: $(VIEWS_CORNERS:%=check-views-liberty-%) $(VIEWS_MODES:%=check-views-sdc-%)

check-views: check-views-lef check-views-liberty check-views-sdc

check-views-lef:
	$(call views_session,check-views-lef,env VIEWS_CHECKED=$(VIEWS_DIR)/maroon_dpd.lef $(VIEWS_OPENROAD) flow/views_check_lef.tcl)

check-views-liberty: $(VIEWS_CORNERS:%=check-views-liberty-%)
	$(call views_session,check-views-liberty,env VIEWS_CHECKED="$(VIEWS_LIBERTY_SET)" VIEWS_REPORT=$(VIEWS_WORK)/check_liberty.txt $(VIEWS_OPENROAD) flow/views_check_liberty.tcl)

$(VIEWS_CORNERS:%=check-views-liberty-%): check-views-liberty-%:
	$(call views_session,check-views-liberty-$*,env VIEWS_CHECKED="$* $(VIEWS_DIR)/maroon_dpd_$*.lib" VIEWS_REPORT=$(VIEWS_WORK)/check_liberty_$*.txt $(VIEWS_OPENROAD) flow/views_check_liberty.tcl)

check-views-sdc: $(VIEWS_MODES:%=check-views-sdc-%)

$(VIEWS_MODES:%=check-views-sdc-%): check-views-sdc-%:
	$(call views_session,check-views-sdc-$*,env VIEWS_MODE=$* VIEWS_CHECKED=$(VIEWS_DIR)/maroon_dpd_$*.sdc $(VIEWS_OPENROAD) flow/views_check_sdc.tcl)
	$(call views_session,check-views-sdc-netlist-$*,env VIEWS_MODE=$* VIEWS_CHECKED=$(VIEWS_DIR)/maroon_dpd_$*.sdc $(VIEWS_OPENROAD) flow/views_check_sdc_netlist.tcl)

# COMMITTED SET
# Integration takes the abstract, the timing models and the mode constraints
# from views/ in the repository. The set is copied there from a checked build
# and committed with the run that built it, and the sign-off run compares it
# with the views that it has just built.
VIEWS_COMMITTED := views
VIEWS_COMMITTED_FILES := maroon_dpd.lef $(VIEWS_CORNERS:%=maroon_dpd_%.lib) $(VIEWS_MODES:%=maroon_dpd_%.sdc)

views-commit: views
	@mkdir -p $(VIEWS_COMMITTED)
	cp $(addprefix $(VIEWS_DIR)/,$(VIEWS_COMMITTED_FILES)) $(VIEWS_COMMITTED)/
	@echo "views-commit: $(words $(VIEWS_COMMITTED_FILES)) views copied to $(VIEWS_COMMITTED)/ from $(VIEWS_DIR)"
