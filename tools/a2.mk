# A2 revision targets

A2_RTL_FILES = $(addprefix $(A2_SRC)/,$(RTL_FILES))
A2_SYNTH := $(A2_DIR)/synth/alp.v

# A2 runs A1's tree builder options and its own copy of A1's layout scripts
A2_CTS_ARGS ?= $(A1_CTS_ARGS)

# Every make call on A2 names the same settings, or a stamp would differ and
# a stage be built again
A2_SYNTH_VARS = BUILD=$(A2_DIR) RTL_FILES="$(A2_RTL_FILES)" SYNTH_SDC=$(A2_SDC)
A2_PNR_VARS = PNR_DIR=$(A2_DIR) PNR_NETLIST=$(A2_SYNTH) PNR_DESIGN_DIR=flow/alp_a2 PNR_SDC=$(A2_SDC) \
  CTS_ARGS="$(A2_CTS_ARGS)" PNR_CTS_SCRIPT=$(A2_CTS_SCRIPT) PNR_ECO_SCRIPT=$(A2_ECO_SCRIPT)

.PHONY: a2 a2-synth a2-place a2-layout a2-classes a2-equivalence a2-equivalence-final

a2: a2-src a2-synth a2-layout

# Synthesize the A2 copy of the RTL at A2's clock
ifneq ($(BUILD),$(A2_DIR))
$(A2_SYNTH): $(A2_SRC)/applied FORCE
	$(MAKE) --no-print-directory $(A2_SYNTH_VARS) $(A2_SYNTH)
endif

a2-synth: $(A2_SYNTH)

# Place A2 alone, to judge a change before the clock tree
a2-place: $(A2_SYNTH) $(A2_CTS_SCRIPT)
	$(MAKE) --no-print-directory $(A2_PNR_VARS) place

# Lay out A2 with its own settings in flow/alp_a2
a2-layout: $(A2_SYNTH) $(A2_CTS_SCRIPT)
	$(MAKE) --no-print-directory $(A2_PNR_VARS) place cts route eco finish

# Failing setup endpoints by class at a stage (A2_CLASS_STAGE, default place)
A2_CLASS_STAGE ?= place
a2-classes:
	PNR_DIR=$(A2_DIR) PNR_NETLIST=$(A2_SYNTH) DESIGN_SETUP=flow/alp_a2/setup.tcl PNR_SDC=$(A2_SDC) \
	  REPORT_STAGE=$(A2_CLASS_STAGE) $(LAYPNR) -exit scripts/endpoint_classes.tcl > $(A2_DIR)/classes.log 2>&1 \
	  || (tail -n 20 $(A2_DIR)/classes.log; exit 1)
	@grep -E '^\[[0-9:]+\] ' $(A2_DIR)/classes.log
	@sed -n '1,/^Startpoint/p' $(A2_DIR)/$(A2_CLASS_STAGE)/endpoint_classes.rpt | grep -v '^Startpoint'

# Prove A2's synthesized netlist against A2's RTL
a2-equivalence: $(A2_SYNTH)
	$(MAKE) --no-print-directory $(A2_SYNTH_VARS) equivalence

# Prove A2's routed netlist against A2's RTL through its synthesized netlist,
# with the copies of the SRAM trees' gates folded as for A1
a2-equivalence-final: $(A2_SYNTH)
	$(MAKE) --no-print-directory EQ_FINAL_NETLIST=$(A2_DIR)/final/alp.v EQ_FINAL_SYNTH=$(A2_DIR)/synth \
	  EQ_FINAL_RTL="$(A2_RTL_FILES)" EQ_FINAL_DIR=$(A2_DIR)/eqcheck-final EQ_FINAL_FOLD='$(A1_EQ_FOLD)' equivalence-final

a2-clock-report a2-spare-report: a2-%: $(A2_SYNTH) $(A2_CTS_SCRIPT)
	$(MAKE) --no-print-directory $(A2_PNR_VARS) CLOCK_STAGE=$(or $(A2_CLOCK_STAGE),final) $*

# A2 testbench: A0's bench on A2's RTL at A2's clock
A2_SIM_DIR ?= $(A2_DIR)/sim
# The period of A2's bench runs; make bench-periods runs it at others
A2_BENCH_PERIOD ?= $(A2_PERIOD)

.PHONY: a2-bench

$(A2_SIM_DIR)/Valp_tb: $(A2_SRC)/applied $(A2_DESIGN) $(SIM_MODELS)
	@echo "sim: building alp_tb of A2 ($(A2_CHANGES))"
	@mkdir -p $(A2_SIM_DIR)
	$(VERILATOR) $(VERILATOR_SIM_FLAGS) --top alp_tb -Mdir $(A2_SIM_DIR) \
	  $(A2_RTL_FILES) $(SIM_MODELS) $(addprefix $(A2_SRC)/,$(A1_BENCH_TB)) \
	  > $(A2_SIM_DIR)/build.log 2>&1 || (tail -30 $(A2_SIM_DIR)/build.log; exit 1)

# Each run's status is caught, so every run is reported before the target fails
# A run that fails while signoff/pending lists it as alp_a2:bench:run/RUN is
# reported as a listed miss and does not fail the target.
a2-bench: $(A2_SIM_DIR)/Valp_tb
	@failed=0; listed=0; number=0; \
	runs=$$($(PYTHON) -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("$(A2_DESIGN)"))["bench"]["plusargs"]))'); \
	for run in $$runs; do \
	  number=$$((number + 1)); \
	  args=$$(echo $$run | tr ',' ' '); \
	  log=$(A2_SIM_DIR)/run_$$(echo $$run | tr ',=+' '_-_').log; \
	  status=0; \
	  $(A2_SIM_DIR)/Valp_tb $$args +verilator+rand+reset+$(BENCH_START) +verilator+seed+$$number \
	    +period_ns=$(A2_BENCH_PERIOD) > $$log 2>&1 || status=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -n 1 || true); \
	  grep -h '^FIGURE' $$log || true; \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "sim: $$args pass"; \
	  elif grep -q "^alp_a2:bench:run/$${run#+} " signoff/pending; then \
	    echo "sim: $$args FAIL, listed in signoff/pending: $$(grep -m1 'BENCH FAIL\|ERROR' $$log)"; \
	    listed=$$((listed + 1)); \
	  else \
	    echo "sim: $$args FAIL $$(grep -m1 'BENCH FAIL\|%Error\|Assertion' $$log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "sim: A2 ($(A2_CHANGES)): $$((number - failed - listed)) passed, $$listed listed misses, $$failed failed"; \
	[ $$number -gt 0 ] && [ $$failed -eq 0 ]

# The project's own checks on A2, at A2's clock
A2_CHECK_VARS = SIM_RTL="$(A2_RTL_FILES)" SIM_DIR=$(A2_DIR)/sim-checks BENCH_PERIOD=$(A2_PERIOD) \
  REGS_RTL="$(A2_SRC)/rtl/alp_pkg.sv $(A2_SRC)/rtl/alp_regs.sv"
a2-checks:
	$(MAKE) --no-print-directory $(A2_PNR_VARS) CLOCK_STAGE=final clock-report spare-report power-sources check-floorplan
	$(MAKE) --no-print-directory BUILD=$(A2_DIR) check-route
	$(MAKE) --no-print-directory SCAN_NETLIST=$(A2_DIR)/final/alp.v SCAN_DIR=$(A2_DIR)/scan \
	  SCAN_REPORT=$(A2_DIR)/place/scan_chains.txt scan-sim
	$(MAKE) --no-print-directory $(A2_CHECK_VARS) bench-latency xcheck crossing-sim regs-sim
	$(MAKE) --no-print-directory $(A2_CHECK_VARS) XCHECK_NETLIST=$(A2_DIR)/final/alp.v \
	  XCHECK_DIR=$(A2_DIR)/xcheck-netlist xcheck

.PHONY: a2-checks
