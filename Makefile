# alp build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

# Take the lane count from the RTL's default, which the testbench and sign-off use
NUM_LANES := $(shell sed -n 's/.*parameter int NUM_LANES = \([0-9]*\).*/\1/p' rtl/alp.sv)
BUILD := build/alp
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all early early-place signoff ci check-route unit-image clean FORCE

all: synth

include $(sort $(wildcard eco/*.mk))
include power/report.mk
include $(sort $(wildcard tools/*.mk))

# Check the constraints on the synthesized netlist
early: $(BUILD)/synth/alp.v
	signoff run signoff/alp.toml --early $< --out $(BUILD)/early

# Check the constraints and taps on the placed layout
early-place: place
	signoff run signoff/alp.toml --early $(BUILD)/place/alp.def --out $(BUILD)/early-place

# Rebuild everything to GDS, run the sign-off command, then the project's own
# checks of what it does not measure, for A0, for the B1 respin on it, for the
# A1 revision, for the B2 respin on A1 and for the A2 speed grade
# SIGNOFF_FLAGS go to every sign-off run (--release for a release, which
# compares with runs/signoff.csv as the runs with --record wrote it).
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) synth place cts route eco finish
	signoff run signoff/alp.toml $(SIGNOFF_FLAGS)
	$(MAKE) clock-report spare-report power-sources check-floorplan check-route scan-sim bench-latency xcheck crossing-sim regs-sim
	$(MAKE) equivalence equivalence-final
	$(MAKE) -j3 bench-faults
	$(MAKE) b1
	signoff run signoff/alp_b1.toml $(SIGNOFF_FLAGS)
	$(MAKE) scan-sim SCAN_NETLIST=$(BUILD)/b1/final/alp.v SCAN_DIR=$(BUILD)/b1/scan
	$(MAKE) xcheck XCHECK_NETLIST=$(BUILD)/b1/final/alp.v XCHECK_DIR=$(BUILD)/b1/xcheck
	$(MAKE) spare-report clock-report CLOCK_STAGE=b1/final
	$(MAKE) b1-gates b1-xor b1-bench
	$(MAKE) a1
	signoff run signoff/alp_a1.toml $(SIGNOFF_FLAGS)
	$(MAKE) a1-checks a1-bench a1-equivalence a1-equivalence-final
	$(MAKE) b2
	signoff run signoff/alp_b2.toml $(SIGNOFF_FLAGS)
	$(MAKE) b2-checks b2-bench b2-faults
	$(MAKE) a2
	signoff run signoff/alp_a2.toml $(SIGNOFF_FLAGS)
	$(MAKE) a2-checks a2-bench a2-equivalence a2-equivalence-final a2-ports a2-assert-breaks a2-sweep-fault
	$(MAKE) bench-periods

# Continuous integration: the bench checks with coverage, the flow as far
# as it goes, the early check, the floorplan check, the crossing check, the
# register bench, the bench on the AXI slave's capture faults and the
# equivalence proofs of the synthesized and the routed
# netlist; then A2 through routing, with its checks, its bench runs and both
# of its proofs. A1, B1, B2 and the sign-off runs stay out of CI.
ci:
	signoff run signoff/alp.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci-function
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
	$(MAKE) regs-sim
	$(MAKE) -j3 bench-faults
	$(MAKE) equivalence
	$(MAKE) equivalence-final
	$(MAKE) a2
	$(MAKE) a2-checks a2-bench
	$(MAKE) a2-equivalence a2-equivalence-final

# Hold the routed layout to no router marker and no unlisted negative slack
check-route: $(BUILD)/final/alp.odb
	python3 scripts/check_route.py $(BUILD)/final/final.rpt signoff/pending

# Draw the routed layout coloured by unit for the README
# The DEF is read as it stands and never rebuilt from here. KLayout runs with
# -z, not -zz, because drawing text needs the GUI application that -zz leaves
# out (the font lookup crashes without it).
KLAYOUT ?= klayout
UNIT_DEF ?= $(BUILD)/final/alp.def
unit-image:
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -rd def_file=$(UNIT_DEF) -rd lanes=$(NUM_LANES) \
	  -rd png_file=doc/images/alp_units.png -r scripts/unit_image.py

clean:
	rm -rf $(BUILD)
