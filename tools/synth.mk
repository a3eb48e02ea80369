# Synthesis with gatesyn

SYNTH_DIR := $(BUILD)/synth
SYNTH_SDC := constraints/alp.sdc
# Operator choices of an earlier synthesis to build like (the B1 respin
# gives A0's); empty for A0
SYNTH_LIKE ?=
export SYNTH_LIKE
SYNTH_INPUTS := $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl $(SYNTH_LIKE)

.PHONY: synth synth-units synth-always

synth: $(SYNTH_DIR)/alp.v $(SYNTH_DIR)/cell_counts.txt

synth-units: $(SYNTH_DIR)/cell_counts.txt

# Step stamps
# As in the layout stages, a stamp holds the hashes of a step's inputs and is
# rewritten only when they change, so a touched file redoes nothing. The
# gatesyn stamp also holds the lane count and the gatesyn version.
define synth_stamp
$(1): synth-always $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); $(3) } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call synth_stamp,$(SYNTH_DIR)/inputs.sha256,$(SYNTH_INPUTS),echo NUM_LANES=$$(NUM_LANES) SYNTH_LIKE=$$(SYNTH_LIKE); gatesyn --version;))
$(eval $(call synth_stamp,$(SYNTH_DIR)/netlist.sha256,$(SYNTH_DIR)/alp.gates.v scripts/gate_test_enable.py))
$(eval $(call synth_stamp,$(SYNTH_DIR)/units/counts.sha256,$(SYNTH_DIR)/units/alp.gates.v scripts/cell_counts.py))

# Flat netlist for the layout
$(SYNTH_DIR)/alp.gates.v: $(SYNTH_DIR)/inputs.sha256
	@echo "synth: NUM_LANES=$(NUM_LANES), log in $(SYNTH_DIR)/synth.log"
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(NUM_LANES) $(SYNTH_SDC) flat $(RTL_FILES) 2>&1 \
	  | tee $(SYNTH_DIR)/synth.log | grep -E '^(synth:|ERROR|Warning|Note: \[(SEQ-011|FLOW-04))'

$(SYNTH_DIR)/alp.v: $(SYNTH_DIR)/netlist.sha256
	python3 scripts/gate_test_enable.py $(SYNTH_DIR)/alp.gates.v $@

# Same build with modules kept, for counts by unit
$(SYNTH_DIR)/units/alp.gates.v: $(SYNTH_DIR)/inputs.sha256
	mkdir -p $(@D)
	gatesyn tools/synth.tcl $(@D) $(NUM_LANES) $(SYNTH_SDC) units $(RTL_FILES) 2>&1 \
	  | tee $(@D)/synth.log | grep -E '^(synth:|ERROR|Note: \[FLOW-040)'

$(SYNTH_DIR)/cell_counts.txt: $(SYNTH_DIR)/units/counts.sha256
	python3 scripts/cell_counts.py $(SYNTH_DIR)/units/alp.gates.v -o $@
