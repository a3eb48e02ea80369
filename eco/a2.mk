# A2 revision sources

A2_CHANGES ?= front_end back_end
A2_DIR ?= build/alp_a2
A2_SRC ?= $(A2_DIR)/src
A2_DESIGN ?= $(A2_DIR)/design.json
A2_PATCHES = $(foreach change,$(A2_CHANGES),eco/a2_$(change).patch)
A2_PERIOD := 6.666
A2_SDC := constraints/alp_a2.sdc

.PHONY: a2-src

a2-src: $(A2_SRC)/applied $(A2_DESIGN)

# Note the chosen changes, so that another choice rebuilds the copy
$(A2_DIR)/changes.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(A2_CHANGES)" | cmp -s - $@ || echo "$(A2_CHANGES)" > $@

# Copy A1's patched RTL and testbench and apply the A2 patches to the RTL
# The testbench stays A0's, so the same workload drives every revision.
$(A2_SRC)/applied: $(A2_DIR)/changes.txt $(A2_PATCHES) $(A1_SRC)/applied
	@echo "a2: copying $(A1_SRC) to $(A2_SRC)"
	rm -rf $(A2_SRC)
	mkdir -p $(A2_SRC)
	cp -r $(A1_SRC)/rtl $(A1_SRC)/tb $(A2_SRC)/
	@for patch_file in $(A2_PATCHES); do \
	  echo "a2: applying $$patch_file"; \
	  patch -d $(A2_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    < $$patch_file || { echo "a2: $$patch_file does not apply to A1's sources"; exit 1; }; \
	done
	@echo "$(A2_CHANGES)" > $@

# Describe the A2 design for its own sign-off, at its own clock
$(A2_DESIGN): $(A2_SRC)/applied design.json scripts/b1_design.py $(A2_SDC)
	python3 scripts/b1_design.py --design design.json --src $(A2_SRC) --out $@ \
	  --period core_clk=$(A2_PERIOD) --sdc $(A2_SDC) --flow-config flow/alp_a2/setup.tcl

# Copy A1's layout scripts and apply the A2 patches to the copy
# A0's and A1's scripts stay as they are.
A2_FLOW_CHANGES ?= clock_fanout
A2_FLOW_PATCHES = $(foreach change,$(A2_FLOW_CHANGES),eco/a2_$(change).patch)
A2_FLOW ?= $(A2_DIR)/flow
A2_CTS_SCRIPT := $(A2_FLOW)/flow/lib/cts.tcl
A2_ECO_SCRIPT := $(A2_FLOW)/flow/lib/eco.tcl

$(A2_CTS_SCRIPT): $(A2_FLOW_PATCHES) $(A1_CTS_SCRIPT)
	@echo "a2: copying $(A1_FLOW)/flow to $(A2_FLOW)"
	rm -rf $(A2_FLOW)
	mkdir -p $(A2_FLOW)
	cp -r $(A1_FLOW)/flow $(A2_FLOW)/
	@for patch_file in $(A2_FLOW_PATCHES); do \
	  echo "a2: applying $$patch_file"; \
	  patch -d $(A2_FLOW) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    < $$patch_file || { echo "a2: $$patch_file does not apply to A1's scripts"; exit 1; }; \
	done
