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
# EQ_SYNTH names another synthesized netlist, such as A1's against A0's RTL.
EQ_SYNTH ?= $(BUILD)/synth
equivalence: $(EQ_SYNTH)/alp.v
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	cp $(EQ_SYNTH)/alp.v $(EQ_DIR)/in/alp.v
	cp -r $(EQ_SYNTH)/hints $(EQ_DIR)/in/hints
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

EQ_FINAL_NETLIST ?= $(BUILD)/final/alp.v
EQ_FINAL_SYNTH ?= $(BUILD)/synth
EQ_FINAL_RTL ?= $(RTL_FILES)
EQ_FINAL_DIR ?= $(BUILD)/eqcheck-final
EQ_THREADS ?= 8
EQ_FINAL_WALL ?= 600
# File of cells of the routed netlist that take a register's name in the
# prover's copy, one "OLD NEW" a line (B1's spare flop); none if empty
EQ_FINAL_RENAMES ?=
# Suffix of clock gate copies to fold into their gates before the layout step
# (scripts/fold_gate_copies.py); empty folds nothing
EQ_FINAL_FOLD ?=

# Lines of both job files
EQ_FINAL_JOB := \
  "verilog_design1_top: alp" \
  "verilog_design2_top: alp" \
  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIB) $(EQ_MACRO_LIBS),'$(lib)'))]" \
  "mode: replace" \
  "golden_x: free" \
  "clock: [core_clk, adc_clk]" \
  "control_rule: off" \
  "constants: {scan_en: 0, test_mode: 0}" \
  "clock_gates: as_enables" \
  "threads: $(EQ_THREADS)" \
  "budget_wall_s: $(EQ_FINAL_WALL)" \
  "budget_rss_gb: 12" \
  "report_json: report.json" \
  "log_file: eqcheck.log"

.PHONY: equivalence-final

# Run one step of the proof in its own folder
# Only exit 0 passes. A time-out or an undecided point ends as exit 2, and
# make stops there.
define eq_final_run
	@echo "equivalence-final: step $(1), log in $(EQ_FINAL_DIR)/$(1)/eqcheck.log"
	@start=$$(date +%s); status=0; \
	(cd $$(readlink -f $(EQ_FINAL_DIR)/$(1)) && eqcheck --config job.yaml) || status=$$?; \
	echo "equivalence-final: step $(1) exit $$status in $$(( $$(date +%s) - start )) s"; \
	exit $$status
endef

# Prove the synthesized netlist against the RTL, then the routed netlist
# against the synthesized one
# The direct proof of the routed netlist against the RTL had no verdict after
# 15 minutes, so it is split at the synthesized netlist. Both steps run in
# mode replace under the same constants, so together they show that each
# power-up of the routed netlist acts as one of the RTL. The chains drive
# scan_out in the routed netlist while the RTL ties it low, so the port is
# taken off the reference and off copies of both netlists.
equivalence-final: $(EQ_FINAL_NETLIST) $(EQ_FINAL_SYNTH)/alp.v
	rm -rf $(EQ_FINAL_DIR) && mkdir -p $(EQ_FINAL_DIR)/rtl/in $(EQ_FINAL_DIR)/layout/in
	$(PYTHON) scripts/scan_ports.py $(EQ_FINAL_SYNTH)/alp.v $(EQ_FINAL_DIR)/rtl/in/alp.v --port scan_out
	$(PYTHON) scripts/scan_ports.py $(EQ_FINAL_NETLIST) $(EQ_FINAL_DIR)/layout/in/alp.v --port scan_out \
	  $(addprefix --renames ,$(EQ_FINAL_RENAMES))
	$(if $(EQ_FINAL_FOLD),$(PYTHON) scripts/fold_gate_copies.py $(EQ_FINAL_DIR)/layout/in/alp.v \
	  $(EQ_FINAL_DIR)/layout/in/alp.v --suffix '$(EQ_FINAL_FOLD)')
	cp $(EQ_FINAL_DIR)/rtl/in/alp.v $(EQ_FINAL_DIR)/layout/in/synth.v
	cp -r $(EQ_FINAL_SYNTH)/hints $(EQ_FINAL_DIR)/rtl/in/hints
	gatesyn ref --top alp $(addprefix --lib ,$(EQ_LIB) $(EQ_MACRO_LIBS)) --remove-port scan_out \
	  --threads 4 -G NUM_LANES=$(NUM_LANES) -o $(EQ_FINAL_DIR)/rtl/in/ref.v \
	  --findings $(EQ_FINAL_DIR)/rtl/in/ref.findings $(EQ_FINAL_RTL)
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/alp.v', 'in/ref.v.boxes']" \
	  "coarse_cells: true" "hints: ['in/hints']" $(EQ_FINAL_JOB) > $(EQ_FINAL_DIR)/rtl/job.yaml
	printf '%s\n' "input_paths:" "  - ['in/synth.v']" "  - ['in/alp.v']" \
	  $(EQ_FINAL_JOB) > $(EQ_FINAL_DIR)/layout/job.yaml
	$(call eq_final_run,rtl)
	$(call eq_final_run,layout)
	@echo "equivalence-final: PASS, $(EQ_FINAL_NETLIST) equals the RTL through $(EQ_FINAL_SYNTH)/alp.v"
