# A1 revision targets

A1_RTL_FILES = $(addprefix $(A1_SRC)/,$(RTL_FILES))
A1_SYNTH := $(A1_DIR)/synth/alp.v

# Options of laypnr's tree builder for A1
# Unasked, the builder aims the leaves at 84 ps of slew at the slow corner and
# builds them of size-8 and size-16 buffers. An aim of 160 ps keeps the clock
# pins near 120 ps at the typical corner, under sign-off's 150 ps, and
# needs 703 leaf buffers in place of A0's 930 (runs/r18).
A1_CTS_ARGS ?= -max_skew 0.06 -max_slew 0.16

# Every make call on A1 names the same settings, or a stamp would differ and
# a stage be built again
A1_SYNTH_VARS = BUILD=$(A1_DIR) RTL_FILES="$(A1_RTL_FILES)"
A1_PNR_VARS = PNR_DIR=$(A1_DIR) PNR_NETLIST=$(A1_SYNTH) PNR_DESIGN_DIR=flow/alp_a1 CTS_ARGS="$(A1_CTS_ARGS)" \
  PNR_CTS_SCRIPT=$(A1_CTS_SCRIPT) PNR_ECO_SCRIPT=$(A1_ECO_SCRIPT)

.PHONY: a1 a1-synth a1-layout a1-equivalence a1-equivalence-final a1-clock-report a1-spare-report

a1: a1-src a1-synth a1-layout

# Synthesize the A1 copy of the RTL with A0's script
# The call below builds the netlist under synth.mk's rule, so this rule
# stands only outside it.
ifneq ($(BUILD),$(A1_DIR))
$(A1_SYNTH): $(A1_SRC)/applied FORCE
	$(MAKE) --no-print-directory $(A1_SYNTH_VARS) $(A1_SYNTH)
endif

a1-synth: $(A1_SYNTH)

# Lay out A1 with its own settings in flow/alp_a1
a1-layout: $(A1_SYNTH) $(A1_CTS_SCRIPT)
	$(MAKE) --no-print-directory $(A1_PNR_VARS) place cts route eco finish

# Prove A1's synthesized netlist against A1's RTL
a1-equivalence: $(A1_SYNTH)
	$(MAKE) --no-print-directory $(A1_SYNTH_VARS) equivalence

# Prove A1's routed netlist against A1's RTL through its synthesized netlist
# The prover does not follow registers behind the copies of the SRAM trees'
# gates, so the copies are folded into their gates first, where a script
# shows that each copy's enable, test enable and clock are its gate's.
A1_EQ_FOLD ?= _leaf[0-9]+
a1-equivalence-final: $(A1_SYNTH)
	$(MAKE) --no-print-directory EQ_FINAL_NETLIST=$(A1_DIR)/final/alp.v EQ_FINAL_SYNTH=$(A1_DIR)/synth \
	  EQ_FINAL_RTL="$(A1_RTL_FILES)" EQ_FINAL_DIR=$(A1_DIR)/eqcheck-final EQ_FINAL_FOLD='$(A1_EQ_FOLD)' equivalence-final

a1-clock-report a1-spare-report: a1-%: $(A1_SYNTH) $(A1_CTS_SCRIPT)
	$(MAKE) --no-print-directory $(A1_PNR_VARS) CLOCK_STAGE=$(or $(A1_CLOCK_STAGE),final) $*

# A1 testbench: A0's bench on A1's RTL, every run of A1's design description
A1_SIM_DIR ?= $(A1_DIR)/sim
A1_BENCH_TB := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: a1-bench

$(A1_SIM_DIR)/Valp_tb: $(A1_SRC)/applied $(A1_DESIGN) $(SIM_MODELS)
	@echo "sim: building alp_tb of A1 ($(A1_CHANGES))"
	@mkdir -p $(A1_SIM_DIR)
	$(VERILATOR) $(VERILATOR_SIM_FLAGS) --top alp_tb -Mdir $(A1_SIM_DIR) \
	  $(A1_RTL_FILES) $(SIM_MODELS) $(addprefix $(A1_SRC)/,$(A1_BENCH_TB)) \
	  > $(A1_SIM_DIR)/build.log 2>&1 || (tail -30 $(A1_SIM_DIR)/build.log; exit 1)

# Each run's status is caught, so every run is reported before the target fails
a1-bench: $(A1_SIM_DIR)/Valp_tb
	@failed=0; number=0; \
	runs=$$($(PYTHON) -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("$(A1_DESIGN)"))["bench"]["plusargs"]))'); \
	for run in $$runs; do \
	  number=$$((number + 1)); \
	  args=$$(echo $$run | tr ',' ' '); \
	  log=$(A1_SIM_DIR)/run_$$(echo $$run | tr ',=+' '_-_').log; \
	  status=0; \
	  $(A1_SIM_DIR)/Valp_tb $$args +verilator+rand+reset+$(BENCH_START) +verilator+seed+$$number \
	    +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || status=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -n 1 || true); \
	  grep -h '^FIGURE' $$log || true; \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "sim: $$args pass"; \
	  else \
	    echo "sim: $$args FAIL $$(grep -m1 'BENCH FAIL\|%Error\|Assertion' $$log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "sim: A1 ($(A1_CHANGES)): $$((number - failed)) passed, $$failed failed"; \
	[ $$number -gt 0 ] && [ $$failed -eq 0 ]

# The project's own checks on A1, as make signoff runs them on A0
A1_CHECK_VARS = SIM_RTL="$(A1_RTL_FILES)" SIM_DIR=$(A1_DIR)/sim-checks
a1-checks:
	$(MAKE) --no-print-directory $(A1_PNR_VARS) CLOCK_STAGE=final clock-report spare-report power-sources check-floorplan
	$(MAKE) --no-print-directory BUILD=$(A1_DIR) check-route
	$(MAKE) --no-print-directory SCAN_NETLIST=$(A1_DIR)/final/alp.v SCAN_DIR=$(A1_DIR)/scan \
	  SCAN_REPORT=$(A1_DIR)/place/scan_chains.txt scan-sim
	$(MAKE) --no-print-directory $(A1_CHECK_VARS) bench-latency xcheck crossing-sim regs-sim
	$(MAKE) --no-print-directory $(A1_CHECK_VARS) XCHECK_NETLIST=$(A1_DIR)/final/alp.v \
	  XCHECK_DIR=$(A1_DIR)/xcheck-netlist xcheck

.PHONY: a1-checks

# Prove A1's synthesized netlist against A0's RTL
# The bank fetch changes the next state of the SRAM enables and of the bank
# registers, so those points are expected to stay unproved; the log lists them.
a1-equivalence-a0: $(A1_SYNTH)
	$(MAKE) --no-print-directory EQ_SYNTH=$(A1_DIR)/synth EQ_DIR=$(A1_DIR)/eqcheck-a0 equivalence

.PHONY: a1-equivalence-a0

# A1's output ports against A0's, change by change, in every bench run
# Each run of the design description plays through power/alp_workload_dump.sv
# once on A0's RTL and once on A1's, with the bench's seeds, and
# scripts/compare_ports.py compares every output port's changes and their
# times. It stands for the points that the prover did not decide between A1's
# and A0's RTL. A run's dumps are kept when it differs or cannot be compared.
A1_PORTS_DIR ?= $(A1_DIR)/ports
A1_PORTS_SIM = $(VERILATOR) $(VERILATOR_SIM_FLAGS) --trace --top alp_workload_dump

$(A1_PORTS_DIR)/a0/Valp_workload_dump: $(SIM_RTL) $(SIM_MODELS) $(A1_BENCH_TB) power/alp_workload_dump.sv
	@mkdir -p $(@D)
	$(A1_PORTS_SIM) -Mdir $(@D) $(SIM_RTL) $(SIM_MODELS) $(A1_BENCH_TB) power/alp_workload_dump.sv \
	  > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; exit 1)

$(A1_PORTS_DIR)/a1/Valp_workload_dump: $(A1_SRC)/applied $(A1_DESIGN) $(SIM_MODELS) power/alp_workload_dump.sv
	@mkdir -p $(@D)
	$(A1_PORTS_SIM) -Mdir $(@D) $(A1_RTL_FILES) $(SIM_MODELS) $(addprefix $(A1_SRC)/,$(A1_BENCH_TB)) \
	  power/alp_workload_dump.sv > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; exit 1)

.PHONY: a1-ports

a1-ports: $(A1_PORTS_DIR)/a0/Valp_workload_dump $(A1_PORTS_DIR)/a1/Valp_workload_dump
	@failed=0; number=0; \
	runs=$$($(PYTHON) -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("design.json"))["bench"]["plusargs"]))'); \
	for run in $$runs; do \
	  number=$$((number + 1)); \
	  args=$$(echo $$run | tr ',' ' '); \
	  name=$$(echo $$run | tr ',=+' '_-_'); \
	  for rev in a0 a1; do \
	    $(A1_PORTS_DIR)/$$rev/Valp_workload_dump $$args +verilator+rand+reset+$(BENCH_START) +verilator+seed+$$number \
	      +period_ns=$(BENCH_PERIOD) +vcd=$(A1_PORTS_DIR)/$$rev/$$name.vcd > $(A1_PORTS_DIR)/$$rev/$$name.log 2>&1 || true; \
	  done; \
	  passes=$$(for rev in a0 a1; do grep -v '^- ' $(A1_PORTS_DIR)/$$rev/$$name.log | tail -n 1; done | grep -cx 'BENCH PASS'); \
	  if [ $$passes -ne 2 ]; then \
	    echo "ports: $$args: FAIL the bench did not pass on both revisions ($(A1_PORTS_DIR)/*/$$name.log)"; \
	    failed=$$((failed + 1)); \
	  elif python3 scripts/compare_ports.py rtl/alp.sv $(A1_PORTS_DIR)/a0/$$name.vcd $(A1_PORTS_DIR)/a1/$$name.vcd \
	      --label "$$args"; then \
	    rm -f $(A1_PORTS_DIR)/a0/$$name.vcd $(A1_PORTS_DIR)/a1/$$name.vcd; \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "ports: A1 against A0: $$((number - failed)) of $$number runs equal at every output port"; \
	[ $$number -gt 0 ] && [ $$failed -eq 0 ]

# Show that the port comparison fails: on A1 with its beat fetched in the
# second slot of a beat in place of the first, and on three broken copies of
# A0's dump (one value of res_data flipped, res_valid renamed, the changes cut
# off). Each must be refused, or the target fails.
A1_PORTS_FAULT := $(A1_PORTS_DIR)/fault
A1_PORTS_FAULT_LINE := assign rd_fetch = rd_en \&\& slot == '0;

.PHONY: a1-ports-fault

a1-ports-fault: $(A1_PORTS_DIR)/a0/Valp_workload_dump $(A1_SRC)/applied
	@rm -rf $(A1_PORTS_FAULT) && mkdir -p $(A1_PORTS_FAULT)/rtl
	@cp $(A1_RTL_FILES) $(A1_PORTS_FAULT)/rtl/
	@sed -i "s/$(A1_PORTS_FAULT_LINE)/assign rd_fetch = rd_en \&\& slot == 1;/" $(A1_PORTS_FAULT)/rtl/alp_demod_ctrl.sv
	@[ "$$(grep -c "assign rd_fetch = rd_en && slot == 1;" $(A1_PORTS_FAULT)/rtl/alp_demod_ctrl.sv)" = 1 ] \
	  || (echo "ports fault: the fetch line was not found in A1's alp_demod_ctrl.sv"; exit 1)
	$(A1_PORTS_SIM) -Mdir $(A1_PORTS_FAULT)/obj $(addprefix $(A1_PORTS_FAULT)/rtl/,$(notdir $(A1_RTL_FILES))) $(SIM_MODELS) \
	  $(addprefix $(A1_SRC)/,$(A1_BENCH_TB)) power/alp_workload_dump.sv > $(A1_PORTS_FAULT)/build.log 2>&1 \
	  || (tail -30 $(A1_PORTS_FAULT)/build.log; exit 1)
	@for rev in a0 fault; do \
	  if [ $$rev = a0 ]; then sim=$(A1_PORTS_DIR)/a0/Valp_workload_dump; else sim=$(A1_PORTS_FAULT)/obj/Valp_workload_dump; fi; \
	  $$sim +test=workload +verilator+rand+reset+$(BENCH_START) +verilator+seed+1 +period_ns=$(BENCH_PERIOD) \
	    +vcd=$(A1_PORTS_FAULT)/$$rev.vcd > $(A1_PORTS_FAULT)/$$rev.log 2>&1 || true; \
	done
	@python3 scripts/vcd_fault.py flip $(A1_PORTS_FAULT)/a0.vcd $(A1_PORTS_FAULT)/flip.vcd --port res_data
	@python3 scripts/vcd_fault.py rename $(A1_PORTS_FAULT)/a0.vcd $(A1_PORTS_FAULT)/rename.vcd --port res_valid
	@python3 scripts/vcd_fault.py cut $(A1_PORTS_FAULT)/a0.vcd $(A1_PORTS_FAULT)/cut.vcd
	@status=0; \
	for case in fault:1 flip:1 rename:2 cut:2; do \
	  name=$${case%%:*}; want=$${case##*:}; \
	  got=0; python3 scripts/compare_ports.py rtl/alp.sv $(A1_PORTS_FAULT)/a0.vcd $(A1_PORTS_FAULT)/$$name.vcd \
	    --label $$name || got=$$?; \
	  if [ $$got = $$want ]; then echo "ports fault: $$name refused (exit $$got)"; \
	  else echo "ports fault: $$name gave exit $$got, not $$want"; status=1; fi; \
	done; \
	[ $$status = 0 ] && echo "ports fault: PASS, all four broken inputs refused"
