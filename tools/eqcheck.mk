# Equivalence of the synthesized netlist with the RTL, by eqcheck

EQ_DIR := $(BUILD)/eqcheck
comma := ,
space := $(subst ,, )
EQ_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQ_MACRO_LIBS := $(foreach size,512x64 512x32 256x64 256x32,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)

.PHONY: equivalence

# Write the reference and the job, then prove
# eqcheck refuses paths through the build link and inputs in its own folder,
# so it runs in the real folder with its inputs in in/.
equivalence: $(BUILD)/synth/alp.v
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	cp $(BUILD)/synth/alp.v $(EQ_DIR)/in/alp.v
	cp -r $(BUILD)/synth/hints $(EQ_DIR)/in/hints
	gatesyn ref --top alp $(addprefix --lib ,$(EQ_LIB) $(EQ_MACRO_LIBS)) \
	  -G NUM_LANES=$(NUM_LANES) -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings $(RTL_FILES)
	@echo "eqcheck: reference written, findings in $(EQ_DIR)/in/ref.findings"
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/alp.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: alp" \
	  "verilog_design2_top: alp" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIB) $(EQ_MACRO_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [core_clk, adc_clk]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "clock_gates: as_enables" \
	  "hints: ['in/hints']" \
	  "budget_wall_s: 1800" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(EQ_DIR)/job.yaml
	cd $$(readlink -f $(EQ_DIR)) && eqcheck --config job.yaml

# Equivalence of the routed netlist with the RTL, by eqcheck

EQ_FINAL_DIR ?= $(BUILD)/eqcheck-final
EQ_FINAL_NETLIST ?= $(BUILD)/final/alp.v
EQ_THREADS ?= 4

.PHONY: equivalence-final

# Take scan_out off the reference and off a copy of the netlist, then prove
# The chains drive scan_out in the netlist and the RTL ties it low, so the
# port cannot be compared. With scan_en held at 0 the chains carry no data.
# At six lanes the lane reads its three slots with a two-bit index, and the
# reference has x past the end (SV-276), which only golden_x: dont_care lets
# the netlist fill. Under free the proof ends with no answer (exit 2).
equivalence-final: $(EQ_FINAL_NETLIST)
	rm -rf $(EQ_FINAL_DIR) && mkdir -p $(EQ_FINAL_DIR)/in
	$(PYTHON) scripts/scan_ports.py $(EQ_FINAL_NETLIST) $(EQ_FINAL_DIR)/in/alp.v --port scan_out
	cp -r $(BUILD)/synth/hints $(EQ_FINAL_DIR)/in/hints
	gatesyn ref --top alp $(addprefix --lib ,$(EQ_LIB) $(EQ_MACRO_LIBS)) --remove-port scan_out \
	  --threads $(EQ_THREADS) -G NUM_LANES=$(NUM_LANES) -o $(EQ_FINAL_DIR)/in/ref.v \
	  --findings $(EQ_FINAL_DIR)/in/ref.findings $(RTL_FILES)
	@echo "eqcheck: reference written, findings in $(EQ_FINAL_DIR)/in/ref.findings"
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/alp.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: alp" \
	  "verilog_design2_top: alp" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIB) $(EQ_MACRO_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: [core_clk, adc_clk]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "clock_gates: as_enables" \
	  "hints: ['in/hints']" \
	  "threads: $(EQ_THREADS)" \
	  "budget_wall_s: 3600" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(EQ_FINAL_DIR)/job.yaml
	@start=$$(date +%s); \
	status=0; cd $$(readlink -f $(EQ_FINAL_DIR)) && eqcheck --config job.yaml || status=$$?; \
	echo "eqcheck: exit $$status in $$(( $$(date +%s) - start )) s"; exit $$status
