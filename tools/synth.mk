# Synthesis with gatesyn

SYNTH_DIR := $(BUILD)/synth
SYNTH_SDC := constraints/alp.sdc
SYNTH_INPUTS := $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl

.PHONY: synth synth-units

synth: $(SYNTH_DIR)/alp.v $(SYNTH_DIR)/cell_counts.txt

synth-units: $(SYNTH_DIR)/cell_counts.txt

# Rebuild when NUM_LANES changes
$(SYNTH_DIR)/lanes: FORCE
	mkdir -p $(@D)
	echo $(NUM_LANES) | cmp -s - $@ || echo $(NUM_LANES) > $@

# Flat netlist for the layout
$(SYNTH_DIR)/alp.gates.v: $(SYNTH_INPUTS) $(SYNTH_DIR)/lanes
	@echo "synth: NUM_LANES=$(NUM_LANES), log in $(SYNTH_DIR)/synth.log"
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(NUM_LANES) $(SYNTH_SDC) flat $(RTL_FILES) 2>&1 \
	  | tee $(SYNTH_DIR)/synth.log | grep -E '^(synth:|ERROR|Warning|Note: \[(SEQ-011|FLOW-04))'

$(SYNTH_DIR)/alp.v: $(SYNTH_DIR)/alp.gates.v scripts/gate_test_enable.py
	python3 scripts/gate_test_enable.py $< $@

# Same build with modules kept, for counts by unit
$(SYNTH_DIR)/units/alp.gates.v: $(SYNTH_INPUTS) $(SYNTH_DIR)/lanes
	mkdir -p $(@D)
	gatesyn tools/synth.tcl $(@D) $(NUM_LANES) $(SYNTH_SDC) units $(RTL_FILES) 2>&1 \
	  | tee $(@D)/synth.log | grep -E '^(synth:|ERROR|Note: \[FLOW-040)'

$(SYNTH_DIR)/cell_counts.txt: $(SYNTH_DIR)/units/alp.gates.v scripts/cell_counts.py
	python3 scripts/cell_counts.py $< -o $@
