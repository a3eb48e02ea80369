# Simulation targets

SIM_DIR ?= build/sim
SIM_JOBS ?= 2
VERILATOR ?= verilator
POPPY ?= poppy
PYTHON ?= python3

SRAM_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS := \
  $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tb/cells/sg13g2_slgcp_1.v

SIM_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Runs of the bench, as listed in design.json, with spaces turned into commas
BENCH_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_PERIOD ?= 7.843

# Start state of every flop and memory: 2 random (seeded by the run's number), 0 zeros
BENCH_START ?= 2

VERILATOR_SIM_FLAGS := --binary --timing -j $(SIM_JOBS) -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps +define+FUNCTIONAL --x-assign unique --x-initial unique

.PHONY: bench bench-latency bench-random assert-breaks xcheck crossing-sim regs-sim cases

$(SIM_DIR)/bench/Valp_tb: $(SIM_RTL) $(SIM_MODELS) tb/alp_model_pkg.sv tb/alp_tb.sv design.json
	@echo "sim: building alp_tb"
	@mkdir -p $(SIM_DIR)/bench
	$(VERILATOR) $(VERILATOR_SIM_FLAGS) --top alp_tb -Mdir $(SIM_DIR)/bench \
	  $(SIM_RTL) $(SIM_MODELS) tb/alp_model_pkg.sv tb/alp_tb.sv > $(SIM_DIR)/bench/build.log 2>&1 \
	  || (tail -30 $(SIM_DIR)/bench/build.log; exit 1)

# Run every bench run from the project root, each from its own random start state.
# The simulator's own closing lines start with "- " and are not the bench's last line.
bench: $(SIM_DIR)/bench/Valp_tb
	@failed=0; start=$$(date +%s.%N); number=0; \
	for run in $(BENCH_RUNS); do \
	  number=$$((number + 1)); \
	  args=$$(echo $$run | tr ',' ' '); \
	  log=$(SIM_DIR)/bench/run_$$(echo $$run | tr ',=+' '_-_').log; \
	  begin=$$(date +%s.%N); \
	  $(SIM_DIR)/bench/Valp_tb $$args +verilator+rand+reset+$(BENCH_START) +verilator+seed+$$number \
	    +period_ns=$(BENCH_PERIOD) > $$log 2>&1 && status=0 || status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  grep -h '^FIGURE' $$log || true; \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf 'sim: %-28s pass %6.2f s\n' "$$args" $$seconds; \
	  else \
	    printf 'sim: %-28s FAIL %6.2f s  %s\n' "$$args" $$seconds "$$(grep -m1 'BENCH FAIL\|%Error' $$log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	total=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	echo "sim: $$((number - failed)) passed, $$failed failed in $$total s"; \
	[ $$failed -eq 0 ]

$(SIM_DIR)/latency/Valp_latency_tb: $(SIM_RTL) $(SIM_MODELS) tb/alp_latency_tb.sv
	@echo "sim: building alp_latency_tb"
	@mkdir -p $(SIM_DIR)/latency
	$(VERILATOR) $(VERILATOR_SIM_FLAGS) --top alp_latency_tb -Mdir $(SIM_DIR)/latency \
	  $(SIM_RTL) $(SIM_MODELS) tb/alp_latency_tb.sv > $(SIM_DIR)/latency/build.log 2>&1 \
	  || (tail -30 $(SIM_DIR)/latency/build.log; exit 1)

bench-latency: $(SIM_DIR)/latency/Valp_latency_tb
	@$(SIM_DIR)/latency/Valp_latency_tb +period_ns=$(BENCH_PERIOD) | tee $(SIM_DIR)/latency/run.log
	@test "$$(grep -v '^- ' $(SIM_DIR)/latency/run.log | tail -n 1)" = "LATENCY PASS"

# Four-state run from an unknown start, on the RTL or on XCHECK_NETLIST
# A netlist takes the kit's cell models without their timing, the clock gate
# from tb/cells as in the other benches, and the RTL package for the bench.
XCHECK_DIR ?= $(SIM_DIR)/xcheck
XCHECK_NETLIST ?=
XCHECK_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
XCHECK_SOURCES = $(if $(XCHECK_NETLIST),+define+XCHECK_NETLIST -nospecify --threads 4 $(abspath $(XCHECK_DIR))/sg13g2_stdcell.v \
  $(XCHECK_CELL_MODELS)/sg13g2_udp.v $(CURDIR)/rtl/alp_pkg.sv $(abspath $(XCHECK_NETLIST)),\
  $(addprefix $(CURDIR)/,$(SIM_RTL)))

xcheck: $(XCHECK_NETLIST)
	@echo "sim: four-state check with the simulator on $(or $(XCHECK_NETLIST),the RTL)"
	@mkdir -p $(XCHECK_DIR)
	@if [ -n "$(XCHECK_NETLIST)" ]; then \
	  awk '/^module sg13g2_slgcp_1 /{skip=1} !skip{print} skip && /^endmodule/{skip=0}' \
	    $(XCHECK_CELL_MODELS)/sg13g2_stdcell.v > $(XCHECK_DIR)/sg13g2_stdcell.v; \
	fi
	@status=0; cd $(XCHECK_DIR) && $(POPPY) sim +define+FUNCTIONAL --timescale 1ns/1ps --top alp_xcheck_tb \
	  $(XCHECK_SOURCES) $(abspath $(SIM_MODELS)) $(CURDIR)/tb/alp_xcheck_tb.sv \
	  > run.log 2>&1 || status=$$?; tail -n 5 run.log; \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 run.log)" = "XCHECK PASS" ]

# Crossing monitors under partial resets at random moments, then a stalled link
CROSSING_SEED ?= 1

crossing-sim:
	@echo "sim: crossing check with the simulator, seed $(CROSSING_SEED)"
	@mkdir -p $(SIM_DIR)/crossing
	cd $(SIM_DIR)/crossing && $(POPPY) sim +define+FUNCTIONAL --timescale 1ns/1ps --top alp_crossing_tb \
	  $(abspath $(SIM_RTL)) $(abspath $(SIM_MODELS)) $(CURDIR)/tb/alp_crossing_tb.sv \
	  +seed=$(CROSSING_SEED) +case=$(CURDIR)/tests/cases/case_00.hex +period_ns=$(BENCH_PERIOD) 2>&1 | tee run.log
	@test "$$(tail -n 1 $(SIM_DIR)/crossing/run.log)" = "CROSSING PASS"

# Register block bench, four-state and from a random start state of alp_regs in the simulator,
# and from a random start in Verilator. REGS_RTL may name a broken copy of alp_regs.sv,
# and REGS_TB the bench of a respin.
REGS_SEED ?= 1
REGS_RTL ?= rtl/alp_pkg.sv rtl/alp_regs.sv
REGS_TB ?= tb/alp_regs_tb.sv
REGS_DIR := $(SIM_DIR)/regs
REGS_POPPY := $(POPPY) sim --threads 1 +define+FUNCTIONAL --timescale 1ns/1ps --top alp_regs_tb \
  $(abspath $(REGS_RTL)) $(abspath $(REGS_TB))

# Rebuild when REGS_RTL or REGS_TB names other files
$(REGS_DIR)/sources: FORCE
	@mkdir -p $(@D)
	@echo $(abspath $(REGS_RTL) $(REGS_TB)) | cmp -s - $@ || echo $(abspath $(REGS_RTL) $(REGS_TB)) > $@

$(REGS_DIR)/verilator/Valp_regs_tb: $(REGS_RTL) $(REGS_TB) $(REGS_DIR)/sources
	@echo "sim: building alp_regs_tb"
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_SIM_FLAGS) --top alp_regs_tb -Mdir $(@D) $(REGS_RTL) $(REGS_TB) \
	  > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; exit 1)

# Each run passes only with exit 0 and REGS PASS as its last line of its own
regs-sim: $(REGS_DIR)/verilator/Valp_regs_tb
	@echo "sim: register bench on $(REGS_RTL), seed $(REGS_SEED)"
	@cd $(REGS_DIR); failed=0; \
	for run in four_state random_start verilator; do \
	  case $$run in \
	    four_state) $(REGS_POPPY) +seed=$(REGS_SEED) > $$run.log 2>&1 && status=0 || status=$$?;; \
	    random_start) $(REGS_POPPY) --two-state=random:$(REGS_SEED) --two-state-module alp_regs \
	      +seed=$$(($(REGS_SEED) + 1000)) > $$run.log 2>&1 && status=0 || status=$$?;; \
	    verilator) verilator/Valp_regs_tb +verilator+rand+reset+2 +verilator+seed+$(REGS_SEED) \
	      +verilator+error+limit+1000 +seed=$$(($(REGS_SEED) + 2000)) > $$run.log 2>&1 && status=0 || status=$$?;; \
	  esac; \
	  summary=$$(grep -m1 '^regs: [0-9]* checks' $$run.log || echo "no summary"); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$run.log | tail -n 1)" = "REGS PASS" ]; then \
	    echo "sim: regs $$run pass, $$summary"; \
	  else \
	    echo "sim: regs $$run FAIL (exit $$status), $$summary, log $(REGS_DIR)/$$run.log"; \
	    grep -m5 'ERROR\|%Error\|error:' $$run.log || true; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# Every bench run with the simulator from a random two-state start of the design,
# seeded by the run's number
POPPY_BENCH := $(POPPY) sim +define+FUNCTIONAL --timescale 1ns/1ps --top alp_tb
POPPY_BENCH_FILES := $(SIM_MODELS) tb/alp_model_pkg.sv tb/alp_tb.sv

bench-random:
	@echo "sim: bench runs with the simulator from a random start"
	@mkdir -p $(SIM_DIR)/random
	@failed=0; number=0; \
	for run in $(BENCH_RUNS); do \
	  number=$$((number + 1)); \
	  args=$$(echo $$run | tr ',' ' '); \
	  log=$(SIM_DIR)/random/run_$$(echo $$run | tr ',=+' '_-_').log; \
	  $(POPPY_BENCH) $(SIM_RTL) $(POPPY_BENCH_FILES) $$args +period_ns=$(BENCH_PERIOD) \
	    --two-state=random:$$number --two-state-module alp > $$log 2>&1 && status=0 || status=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    printf 'sim: %-28s pass, start %d\n' "$$args" $$number; \
	  else \
	    printf 'sim: %-28s FAIL, start %d  %s\n' "$$args" $$number "$$(grep -m1 'BENCH FAIL\|ERROR' $$log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "sim: $$((number - failed)) passed, $$failed failed from a random start"; \
	[ $$failed -eq 0 ]

# Each internal RTL check must fail on its own broken copy of the RTL
BREAK_DIR := $(SIM_DIR)/breaks

assert-breaks:
	@echo "sim: internal checks against broken copies of the RTL"
	$(PYTHON) scripts/assert_breaks.py rtl $(BREAK_DIR)
	@missed=0; total=0; \
	while read check run; do \
	  total=$$((total + 1)); \
	  args=$$(echo $$run | tr ',' ' '); \
	  log=$(BREAK_DIR)/$$check/run.log; \
	  $(POPPY_BENCH) $(addprefix $(BREAK_DIR)/$$check/,$(SIM_RTL)) $(POPPY_BENCH_FILES) $$args \
	    +period_ns=$(BENCH_PERIOD) > $$log 2>&1 && status=0 || status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "Scope: .*\.$$check$$" $$log; then \
	    echo "sim: $$check failed as expected:"; \
	    grep -m1 -B1 "Scope: .*\.$$check$$" $$log | sed 's/^ */    /'; \
	  else \
	    echo "sim: $$check MISSED its break (exit $$status)"; \
	    missed=$$((missed + 1)); \
	  fi; \
	done < $(BREAK_DIR)/breaks.txt; \
	echo "sim: $$((total - missed)) of $$total checks caught their break"; \
	[ $$total -gt 0 ] && [ $$missed -eq 0 ]

cases:
	@echo "sim: generating tests/cases"
	$(PYTHON) scripts/gen_cases.py --seed 1 --out tests/cases

# Every bench run at the periods the events sweep is shown at: A0's RTL at 7.843 ns, A1's at
# 6.666 and 7.843 ns and A2's at 6.60 to 7.0 ns. Each period's run logs are kept, and the
# sweep's three counts are printed; any failing run fails the target once all have run.
BENCH_PERIODS_A0 ?= 7.843
BENCH_PERIODS_A1 ?= 6.666 7.843
BENCH_PERIODS_A2 ?= 6.60 6.65 6.666 6.70 7.0
PERIODS_DIR ?= $(SIM_DIR)/periods

.PHONY: bench-periods

bench-periods:
	@mkdir -p $(PERIODS_DIR); failed=0; \
	for item in $(addprefix a0:,$(BENCH_PERIODS_A0)) $(addprefix a1:,$(BENCH_PERIODS_A1)) \
	    $(addprefix a2:,$(BENCH_PERIODS_A2)); do \
	  rev=$${item%%:*}; period=$${item#*:}; \
	  case $$rev in \
	    a0) target="bench BENCH_PERIOD=$$period"; logs=$(SIM_DIR)/bench;; \
	    a1) target="a1-bench BENCH_PERIOD=$$period"; logs=$(A1_SIM_DIR);; \
	    a2) target="a2-bench A2_BENCH_PERIOD=$$period"; logs=$(A2_SIM_DIR);; \
	  esac; \
	  out=$(PERIODS_DIR)/$$rev-$$period; rm -rf $$out; mkdir -p $$out; \
	  $(MAKE) --no-print-directory $$target > $$out/make.log 2>&1 && status=0 || status=$$?; \
	  cp $$logs/run__test*.log $$out/ 2>/dev/null || true; \
	  sweep=$$(grep -h '^events: W1C' $$out/run__test_events.log 2>/dev/null); \
	  summary=$$(grep -h '^sim: .*passed' $$out/make.log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ -n "$$sweep" ]; then \
	    echo "periods: $$rev at $$period ns: $$summary; $$sweep"; \
	  else \
	    echo "periods: $$rev at $$period ns FAIL: $${summary:-no summary}; $${sweep:-no sweep line}"; \
	    grep -h 'FAIL' $$out/make.log | head -n 5; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "periods: $$failed of the revision and period pairs failed"; \
	[ $$failed -eq 0 ]

# The bench against one-line faults of the AXI slave's payload capture, each in a copy of
# the RTL of its own: the address or data register loads at every axi_clk edge but its
# handshake's. Every fault must fail at least one bench run with BENCH FAIL or a nonzero
# exit; a build that fails, or a run that times out, fails the check. BENCH_FAULTS_TB may
# name another bench, with a BENCH_FAULTS_DIR of its own.
BENCH_FAULTS := aw w ar
BENCH_FAULTS_TB ?= tb/alp_tb.sv
BENCH_FAULTS_DIR ?= $(SIM_DIR)/faults
BENCH_FAULT_FILE := rtl/alp_axi_slave.sv
bench_fault_empty :=
bench_fault_indent := $(bench_fault_empty)    $(bench_fault_empty)
BENCH_FAULT_LINE_aw := 149
BENCH_FAULT_OLD_aw := $(bench_fault_indent)if (axi_awvalid && axi_awready) begin
BENCH_FAULT_NEW_aw := $(bench_fault_indent)if (!(axi_awvalid && axi_awready)) begin
BENCH_FAULT_LINE_w := 152
BENCH_FAULT_OLD_w := $(bench_fault_indent)if (axi_wvalid && axi_wready) begin
BENCH_FAULT_NEW_w := $(bench_fault_indent)if (!(axi_wvalid && axi_wready)) begin
BENCH_FAULT_LINE_ar := 156
BENCH_FAULT_OLD_ar := $(bench_fault_indent)if (axi_arvalid && axi_arready) begin
BENCH_FAULT_NEW_ar := $(bench_fault_indent)if (!(axi_arvalid && axi_arready)) begin

.PHONY: bench-faults

$(BENCH_FAULTS_DIR)/%/obj/Valp_tb: $(SIM_RTL) $(SIM_MODELS) tb/alp_model_pkg.sv $(BENCH_FAULTS_TB) scripts/line_fault.py
	@echo "sim: building alp_tb on the $* fault"
	@rm -rf $(BENCH_FAULTS_DIR)/$* && mkdir -p $(BENCH_FAULTS_DIR)/$*/rtl
	@cp $(SIM_RTL) $(BENCH_FAULTS_DIR)/$*/rtl/
	@$(PYTHON) scripts/line_fault.py $(BENCH_FAULT_FILE) $(BENCH_FAULT_LINE_$*) '$(BENCH_FAULT_OLD_$*)' \
	  '$(BENCH_FAULT_NEW_$*)' $(BENCH_FAULTS_DIR)/$*/rtl/$(notdir $(BENCH_FAULT_FILE))
	@$(VERILATOR) $(VERILATOR_SIM_FLAGS) --top alp_tb -Mdir $(@D) \
	  $(addprefix $(BENCH_FAULTS_DIR)/$*/rtl/,$(notdir $(SIM_RTL))) $(SIM_MODELS) tb/alp_model_pkg.sv \
	  $(BENCH_FAULTS_TB) > $(BENCH_FAULTS_DIR)/$*/build.log 2>&1 || (tail -30 $(BENCH_FAULTS_DIR)/$*/build.log; exit 1)

bench-faults: $(foreach fault,$(BENCH_FAULTS),$(BENCH_FAULTS_DIR)/$(fault)/obj/Valp_tb)
	@status=0; \
	for item in $(foreach fault,$(BENCH_FAULTS),$(fault):$(BENCH_FAULT_LINE_$(fault))); do \
	  fault=$${item%%:*}; dir=$(BENCH_FAULTS_DIR)/$$fault; caught=""; passed=0; undecided=""; number=0; \
	  for run in $(BENCH_RUNS); do \
	    number=$$((number + 1)); args=$$(echo $$run | tr ',' ' '); \
	    log=$$dir/run_$$(echo $$run | tr ',=+' '_-_').log; \
	    timeout 600 $$dir/obj/Valp_tb $$args +verilator+rand+reset+$(BENCH_START) +verilator+seed+$$number \
	      +period_ns=$(BENCH_PERIOD) > $$log 2>&1 && code=0 || code=$$?; \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    if [ $$code -eq 124 ]; then undecided="$$undecided $$args"; \
	    elif [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then passed=$$((passed + 1)); \
	    else caught="$$caught $$(echo $$args | sed 's/+test=//; s/ .*//')"; fi; \
	  done; \
	  where="$(BENCH_FAULT_FILE):$${item#*:}"; \
	  if [ -n "$$undecided" ]; then \
	    echo "faults: $$fault fault ($$where) undecided, time-out in:$$undecided"; status=1; \
	  elif [ -n "$$caught" ]; then \
	    echo "faults: $$fault fault ($$where) caught by $$(echo $$caught | wc -w) of $$number runs:$$caught"; \
	  else \
	    echo "faults: $$fault fault ($$where) NOT caught, all $$number runs passed"; status=1; \
	  fi; \
	done; \
	[ $$status -eq 0 ] && echo "faults: PASS, the bench fails on each of the $(words $(BENCH_FAULTS)) faults"
