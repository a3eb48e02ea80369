# alp build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

# Take the lane count from the RTL's default, which the testbench and sign-off use
NUM_LANES := $(shell sed -n 's/.*parameter int NUM_LANES = \([0-9]*\).*/\1/p' rtl/alp.sv)
BUILD := build/alp
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all early early-place signoff ci check-route clean FORCE

all: synth

include $(sort $(wildcard eco/*.mk))
include $(sort $(wildcard tools/*.mk))

# Check the constraints on the synthesized netlist
early: $(BUILD)/synth/alp.v
	signoff run signoff/alp.toml --early $< --out $(BUILD)/early

# Check the constraints and taps on the placed layout
early-place: place
	signoff run signoff/alp.toml --early $(BUILD)/place/alp.def --out $(BUILD)/early-place

# Rebuild everything to GDS, run the sign-off command, then the project's own
# checks of what it does not measure
signoff:
	$(MAKE) synth place cts route finish
	signoff run signoff/alp.toml
	$(MAKE) clock-report spare-report power-sources check-floorplan check-route scan-sim bench-latency xcheck crossing-sim

# Continuous integration: the bench checks, the flow as far as it goes,
# the early check, the floorplan check, the crossing check and the
# equivalence proof
ci:
	signoff run signoff/alp.toml --only lock,design,bench,mutants --out $(BUILD)/ci-function
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) early-place
	$(MAKE) check-floorplan
	$(MAKE) cts route finish
	$(MAKE) check-route
	$(MAKE) scan-sim
	$(MAKE) bench-latency
	$(MAKE) xcheck
	$(MAKE) crossing-sim
	$(MAKE) equivalence

# Hold the routed layout to no router marker and no unlisted negative slack
check-route: $(BUILD)/final/alp.odb
	python3 scripts/check_route.py $(BUILD)/final/final.rpt signoff/pending

clean:
	rm -rf $(BUILD)
