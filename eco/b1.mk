# B1 respin sources

B1_CHANGES ?= rounding overrun
B1_DIR ?= $(BUILD)/b1
B1_SRC ?= $(B1_DIR)/src
B1_DESIGN ?= $(B1_DIR)/design.json
B1_PATCHES = $(foreach change,$(B1_CHANGES),eco/b1_$(change).patch)
# Patches of the revision under the respin, applied first (none for A0)
B1_BASE_PATCHES ?=
# Patches of the benches that B1's sign-off does not run, applied last
B1_BENCH_PATCHES ?= eco/b1_regs_bench.patch
B1_INPUTS := $(wildcard rtl/*.sv tb/*.sv tb/cells/*.v)

.PHONY: b1-src b1-cases

b1-src: $(B1_SRC)/applied $(B1_DESIGN)

# Note the chosen changes, so that another choice rebuilds the copy
$(B1_DIR)/changes.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(strip $(B1_BASE_PATCHES) $(B1_CHANGES))" | cmp -s - $@ || echo "$(strip $(B1_BASE_PATCHES) $(B1_CHANGES))" > $@

# Copy A0's RTL and testbench and apply the revision's patches, then those of
# the chosen changes. Patching
# takes no fuzz and keeps no reject file, so a hunk whose context has moved on stops
# the build instead of landing in the wrong place.
$(B1_SRC)/applied: $(B1_DIR)/changes.txt $(B1_BASE_PATCHES) $(B1_PATCHES) $(B1_BENCH_PATCHES) $(B1_INPUTS)
	@echo "b1: copying rtl/ and tb/ to $(B1_SRC)"
	rm -rf $(B1_SRC)
	mkdir -p $(B1_SRC)
	cp -r rtl tb $(B1_SRC)/
	@for patch_file in $(B1_BASE_PATCHES) $(B1_PATCHES) $(B1_BENCH_PATCHES); do \
	  echo "b1: applying $$patch_file"; \
	  patch -d $(B1_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    < $$patch_file || { echo "b1: $$patch_file does not apply to the sources"; exit 1; }; \
	done
	@echo "$(B1_CHANGES)" > $@

# Describe the patched design for its own sign-off
$(B1_DESIGN): $(B1_SRC)/applied design.json scripts/b1_design.py
	python3 scripts/b1_design.py --design design.json --src $(B1_SRC) --out $@

# Regenerate the committed rounding cases
b1-cases:
	@echo "b1: generating the rounding cases in tests/cases"
	python3 scripts/b1_rounding_cases.py --seed 1 --out tests/cases
