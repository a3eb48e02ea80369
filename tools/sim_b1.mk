# B1 testbench in the simulator

# RTL under the B1 bench: patched, or a0 to see the new checks fail on A0's RTL
B1_RTL ?= patched
B1_SIM_DIR ?= $(B1_DIR)/sim-$(B1_RTL)
B1_RTL_ROOT = $(if $(filter a0,$(B1_RTL)),.,$(B1_SRC))
B1_BENCH_TB := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: b1-bench

$(B1_SIM_DIR)/Valp_tb: $(B1_SRC)/applied $(B1_DESIGN) $(SIM_MODELS)
	@echo "sim: building alp_tb of B1 ($(B1_CHANGES)) on $(B1_RTL) RTL"
	@mkdir -p $(B1_SIM_DIR)
	$(VERILATOR) $(VERILATOR_SIM_FLAGS) --top alp_tb -Mdir $(B1_SIM_DIR) \
	  $(addprefix $(B1_RTL_ROOT)/,$(RTL_FILES)) $(SIM_MODELS) $(addprefix $(B1_SRC)/,$(B1_BENCH_TB)) \
	  > $(B1_SIM_DIR)/build.log 2>&1 || (tail -30 $(B1_SIM_DIR)/build.log; exit 1)

# Run the runs of the B1 design description from the project root, as the bench target does.
# The shell stops at the first failing command, so each run's status is caught, and every
# run is reported before the target fails.
b1-bench: $(B1_SIM_DIR)/Valp_tb
	@failed=0; start=$$(date +%s.%N); number=0; \
	runs=$$($(PYTHON) -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("$(B1_DESIGN)"))["bench"]["plusargs"]))'); \
	for run in $$runs; do \
	  number=$$((number + 1)); \
	  args=$$(echo $$run | tr ',' ' '); \
	  log=$(B1_SIM_DIR)/run_$$(echo $$run | tr ',=+' '_-_').log; \
	  begin=$$(date +%s.%N); \
	  status=0; \
	  $(B1_SIM_DIR)/Valp_tb $$args +verilator+rand+reset+$(BENCH_START) +verilator+seed+$$number \
	    +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1 || true); \
	  grep -h '^FIGURE' $$log || true; \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf 'sim: %-28s pass %6.2f s\n' "$$args" $$seconds; \
	  else \
	    printf 'sim: %-28s FAIL %6.2f s  %s\n' "$$args" $$seconds "$$(grep -m1 'BENCH FAIL\|%Error' $$log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	total=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	echo "sim: B1 ($(B1_CHANGES)) on $(B1_RTL) RTL: $$((number - failed)) passed, $$failed failed in $$total s"; \
	[ $$number -gt 0 ] && [ $$failed -eq 0 ]
