# FOUR-STATE RESET AND PREDISTORTER LATENCY
# SIM_CHECKS_OVERRIDE replaces RTL files for one run, as ORIGINAL=COPY pairs.
SIM_CHECKS_DIR ?= build/sim_checks
SIM_CHECKS_OVERRIDE ?=
SIM_CHECKS_TIMEOUT ?= 60

SIM_CHECKS_OPTIONS = --timeout $(SIM_CHECKS_TIMEOUT) $(foreach pair,$(SIM_CHECKS_OVERRIDE),--override $(pair))

.PHONY: reset-x latency

reset-x:
	python3 tests/reset/run_reset_x.py --out $(SIM_CHECKS_DIR)/reset_x $(SIM_CHECKS_OPTIONS)

latency:
	python3 tests/latency/run_latency.py --out $(SIM_CHECKS_DIR)/latency $(SIM_CHECKS_OPTIONS)
