# A1 revision sources

A1_CHANGES ?= bank_fetch sram_gates
A1_FLOW_CHANGES ?= sram_tree
A1_DIR ?= build/alp_a1
A1_SRC ?= $(A1_DIR)/src
A1_DESIGN ?= $(A1_DIR)/design.json
A1_PATCHES = $(foreach change,$(A1_CHANGES),eco/a1_$(change).patch)
A1_FLOW_PATCHES = $(foreach change,$(A1_FLOW_CHANGES),eco/a1_$(change).patch)
A1_FLOW ?= $(A1_DIR)/flow
A1_CTS_SCRIPT := $(A1_FLOW)/flow/lib/cts.tcl
A1_ECO_SCRIPT := $(A1_FLOW)/flow/lib/eco.tcl
A1_INPUTS := $(wildcard rtl/*.sv tb/*.sv tb/cells/*.v)

.PHONY: a1-src

a1-src: $(A1_SRC)/applied $(A1_DESIGN)

# Note the chosen changes, so that another choice rebuilds the copy
$(A1_DIR)/changes.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(A1_CHANGES)" | cmp -s - $@ || echo "$(A1_CHANGES)" > $@

# Copy A0's RTL and testbench and apply the A1 patches to the RTL
# The testbench stays A0's, so the same workload drives both revisions.
$(A1_SRC)/applied: $(A1_DIR)/changes.txt $(A1_PATCHES) $(A1_INPUTS)
	@echo "a1: copying rtl/ and tb/ to $(A1_SRC)"
	rm -rf $(A1_SRC)
	mkdir -p $(A1_SRC)
	cp -r rtl tb $(A1_SRC)/
	@for patch_file in $(A1_PATCHES); do \
	  echo "a1: applying $$patch_file"; \
	  patch -d $(A1_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    < $$patch_file || { echo "a1: $$patch_file does not apply to A0's sources"; exit 1; }; \
	done
	@echo "$(A1_CHANGES)" > $@

# Describe the A1 design for its own sign-off
$(A1_DESIGN): $(A1_SRC)/applied design.json scripts/b1_design.py
	python3 scripts/b1_design.py --design design.json --src $(A1_SRC) --out $@

# Copy A0's layout scripts and apply the A1 patches to the copy
# A0's scripts stay as they are; the copy of the clock stage finds the other
# scripts beside it.
$(A1_CTS_SCRIPT): $(A1_FLOW_PATCHES) $(wildcard flow/lib/*)
	@echo "a1: copying flow/lib to $(A1_FLOW)"
	rm -rf $(A1_FLOW)
	mkdir -p $(A1_FLOW)/flow
	cp -r flow/lib $(A1_FLOW)/flow/
	@for patch_file in $(A1_FLOW_PATCHES); do \
	  echo "a1: applying $$patch_file"; \
	  patch -d $(A1_FLOW) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    < $$patch_file || { echo "a1: $$patch_file does not apply to A0's scripts"; exit 1; }; \
	done
