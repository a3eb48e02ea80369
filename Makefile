# alp build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

# Take the lane count from the RTL's default, which the testbench and sign-off use
NUM_LANES := $(shell sed -n 's/.*parameter int NUM_LANES = \([0-9]*\).*/\1/p' rtl/alp.sv)
BUILD := build/alp
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all early signoff clean FORCE

all: synth

include $(sort $(wildcard tools/*.mk))

# Check the constraints on the synthesized netlist
early: $(BUILD)/synth/alp.v
	signoff run signoff/alp.toml --early $< --out $(BUILD)/early

signoff:
	signoff run signoff/alp.toml

clean:
	rm -rf $(BUILD)
