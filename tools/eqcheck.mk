# Equivalence of the synthesized netlist with the RTL, by eqcheck

EQ_DIR := $(BUILD)/eqcheck
comma := ,
space := $(subst ,, )
EQ_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQ_MACRO_LIBS := $(foreach size,512x64 512x32 256x64 256x32,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)

.PHONY: eqcheck

# Write the reference and the job, then prove
# eqcheck refuses paths through the build link and inputs in its own folder,
# so it runs in the real folder with its inputs in in/.
eqcheck: $(BUILD)/synth/alp.v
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
