# PLANTED FAULTS OF THE ECO
# The [[fault]] entries of signoff/maroon_dpd_mute.toml run in a copy of the
# patched copy and its build folder, which holds neither the start's design
# folder nor ECO_MUTE_DIR. The start's scan-inserted database, its floorplan
# and scan reports and the patch's register lists, which the own checks of
# the ECO read, are therefore copied into the ECO's build folder before the
# sign-off run (build/start and build/patch in the patched copy).
.PHONY: eco-mute-fault-inputs

ECO_FAULTS_START := $(ECO_MUTE_BUILD)/start
ECO_FAULTS_PATCH := $(ECO_MUTE_BUILD)/patch

eco-mute-fault-inputs: $(if $(ECO_CHECKS_AS_BUILT),,$(ECO_MUTE_DIR)/patch/maroon_dpd_mute.odb)
	rm -rf $(ECO_FAULTS_START) $(ECO_FAULTS_PATCH)
	mkdir -p $(ECO_FAULTS_START)/reports $(ECO_FAULTS_PATCH)
	cp $(ECO_CHECKS_START_DIR)/2_scan.odb $(ECO_FAULTS_START)/
	cp $(ECO_CHECKS_START_DIR)/reports/floorplan.txt $(ECO_CHECKS_START_DIR)/reports/scan.txt $(ECO_FAULTS_START)/reports/
	cp $(ECO_MUTE_DIR)/patch/registers_new.txt $(ECO_MUTE_DIR)/patch/cells_removed.txt $(ECO_FAULTS_PATCH)/

# OWN CHECKS IN THE PATCHED COPY
# Started in the patched copy, these run the ECO's own checks of
# mk/eco_checks.mk on the built files as they stand. There the copy is its
# own source, its build/ is the ECO's build folder and stands in for
# ECO_MUTE_DIR, and the start's files are the copies above. The 512x32 search
# leaves out the sign-off run's folder, which is not complete while the
# faults run. The build folder is named by its full path, so that the ECO's
# stage rules do not take over the flow's rules of the same files.
ECO_FAULTS_COPY_VARS := ECO_CHECKS_AS_BUILT=1 ECO_MUTE_SOURCE=. ECO_MUTE_DIR=build ECO_MUTE_BUILD=$(CURDIR)/build \
	ECO_CHECKS_START_DIR=build/start ECO_CHECKS_DIR=build/fault_checks ECO_CHECKS_SIGNOFF_OUT=
ECO_FAULTS_CHECKS := eco-mute-scan-sim eco-mute-check-utilization eco-mute-check-floorplan eco-mute-check-no-512

.PHONY: $(ECO_FAULTS_CHECKS:%=%-built)

$(ECO_FAULTS_CHECKS:%=%-built): %-built:
	@$(MAKE) --no-print-directory $* $(ECO_FAULTS_COPY_VARS)
