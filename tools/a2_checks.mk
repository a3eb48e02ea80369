# A2 against A1, output ports and the two-cycle read checks

# Plain paths for the dumps, so that a copy of A2 with other changes
# (A2_DIR, A2_CHANGES, A2_PORTS_REV) is compared with the same A1 dump
A2_PORTS_DIR := build/alp_a2/ports
A2_PORTS_REV ?= a2
A2_PORTS_SIM = $(VERILATOR) $(VERILATOR_SIM_FLAGS) --trace --top alp_workload_dump

# Without the front-end change A2 must keep A1's timing exactly
A2_PORTS_FLAGS = $(if $(filter front_end,$(A2_CHANGES)),,--no-shift)

# Bench runs of A2's description, with spaces turned into commas
A2_PORTS_RUNS = $(PYTHON) -c 'import json, sys; \
  print(" ".join(run.replace(" ", ",") for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(A2_DESIGN)

.PHONY: a2-ports a2-ports-fault a2-assert-breaks

# Build A1's and A2's RTL with their own copies of A0's bench
$(A2_PORTS_DIR)/a1/Valp_workload_dump: $(A1_SRC)/applied $(SIM_MODELS) power/alp_workload_dump.sv
	@echo "ports: building A1's port dump"
	@mkdir -p $(@D)
	$(A2_PORTS_SIM) -Mdir $(@D) $(A1_RTL_FILES) $(SIM_MODELS) $(addprefix $(A1_SRC)/,$(A1_BENCH_TB)) \
	  power/alp_workload_dump.sv > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; exit 1)

$(A2_PORTS_DIR)/$(A2_PORTS_REV)/Valp_workload_dump: $(A2_SRC)/applied $(SIM_MODELS) power/alp_workload_dump.sv
	@echo "ports: building A2's port dump ($(A2_CHANGES))"
	@mkdir -p $(@D)
	$(A2_PORTS_SIM) -Mdir $(@D) $(A2_RTL_FILES) $(SIM_MODELS) $(addprefix $(A2_SRC)/,$(A1_BENCH_TB)) \
	  power/alp_workload_dump.sv > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; exit 1)

# Play every bench run of A2's description on A1's and A2's RTL at A2's
# clock, and compare their ports under the latency table
# Both revisions of a run play side by side with the bench's seeds. A run
# whose bench fails on either revision fails here too, unless signoff/pending
# lists it as alp_a2:bench:run/RUN and both revisions fail it alike, which is
# reported as a listed miss. The ports are compared in every run. A run's
# dumps are kept when it fails.
A2_PORTS_A2 := $(A2_PORTS_DIR)/$(A2_PORTS_REV)

a2-ports: $(A2_DESIGN) $(A2_PORTS_DIR)/a1/Valp_workload_dump $(A2_PORTS_A2)/Valp_workload_dump
	@cmp -s <(grep -E '^\s*(input|output)' $(A1_SRC)/rtl/alp.sv) <(grep -E '^\s*(input|output)' $(A2_SRC)/rtl/alp.sv) \
	  || (echo "ports: A1's and A2's alp.sv declare other ports"; exit 1)
	@failed=0; benches=0; listed=0; number=0; start=$$(date +%s); \
	for run in $$($(A2_PORTS_RUNS)); do \
	  number=$$((number + 1)); \
	  args=$$(echo $$run | tr ',' ' '); \
	  name=$$(echo $$run | tr ',=+' '_-_'); \
	  echo "ports: $$args: playing on A1 and A2 ($(A2_CHANGES)) at $(A2_PERIOD) ns, seed $$number"; \
	  pids=""; \
	  for rev in a1 $(A2_PORTS_REV); do \
	    $(A2_PORTS_DIR)/$$rev/Valp_workload_dump $$args +verilator+rand+reset+$(BENCH_START) +verilator+seed+$$number \
	      +period_ns=$(A2_PERIOD) +vcd=$(A2_PORTS_DIR)/$$rev/$$name.vcd > $(A2_PORTS_DIR)/$$rev/$$name.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || true; done; \
	  outcome=""; \
	  for rev in a1 $(A2_PORTS_REV); do \
	    last=$$(grep -v '^- ' $(A2_PORTS_DIR)/$$rev/$$name.log | tail -n 1 || true); \
	    if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(A2_PORTS_DIR)/$$rev/$$name.log; then \
	      outcome="$$outcome $$rev: $$(grep -m1 'BENCH FAIL\|%Error' $(A2_PORTS_DIR)/$$rev/$$name.log || echo "$$last");"; \
	    fi; \
	  done; \
	  alike=$$(for rev in a1 $(A2_PORTS_REV); do grep -m1 'BENCH FAIL' $(A2_PORTS_DIR)/$$rev/$$name.log || echo none; done | sort -u | wc -l); \
	  if [ -n "$$outcome" ] && [ $$alike -eq 1 ] && grep -q "^alp_a2:bench:run/$${run#+} " signoff/pending; then \
	    echo "ports: $$args: the bench fails alike on both, listed in signoff/pending:$$outcome"; \
	    listed=$$((listed + 1)); \
	  elif [ -n "$$outcome" ]; then \
	    echo "ports: $$args: FAIL the bench did not pass:$$outcome"; \
	    benches=$$((benches + 1)); \
	  fi; \
	  status=0; \
	  $(PYTHON) scripts/compare_latency.py $(A2_SRC)/rtl/alp.sv $(A2_PORTS_DIR)/a1/$$name.vcd \
	    $(A2_PORTS_A2)/$$name.vcd --label "$$args" $(A2_PORTS_FLAGS) || status=$$?; \
	  if [ $$status -eq 0 ] && [ -z "$$outcome" ]; then \
	    rm -f $(A2_PORTS_DIR)/a1/$$name.vcd $(A2_PORTS_A2)/$$name.vcd; \
	  elif [ $$status -ne 0 ]; then \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "ports: A2 ($(A2_CHANGES)) against A1: $$((number - failed)) of $$number runs agree under the latency table;" \
	  "bench failing in $$benches, listed misses $$listed; $$(( $$(date +%s) - start )) s"; \
	[ $$number -gt 0 ] && [ $$failed -eq 0 ] && [ $$benches -eq 0 ]

# Show that the comparison refuses broken inputs
# On the workload run, unbroken A2 must agree with A1. A1 compared with
# itself under A2's table, A2 with one bit of res_data flipped and A2 with
# its last result one cycle later must each differ (exit 1); A2 with
# res_valid renamed and A2 cut off inside its definitions cannot be compared
# (exit 2).
A2_PORTS_FAULT := $(A2_PORTS_DIR)/fault

a2-ports-fault: $(A2_PORTS_DIR)/a1/Valp_workload_dump $(A2_PORTS_A2)/Valp_workload_dump
	@rm -rf $(A2_PORTS_FAULT) && mkdir -p $(A2_PORTS_FAULT)
	@for rev in a1 $(A2_PORTS_REV); do \
	  $(A2_PORTS_DIR)/$$rev/Valp_workload_dump +test=workload +verilator+rand+reset+$(BENCH_START) +verilator+seed+1 \
	    +period_ns=$(A2_PERIOD) +vcd=$(A2_PORTS_FAULT)/$$rev.vcd > $(A2_PORTS_FAULT)/$$rev.log 2>&1 & \
	done; wait
	@cp $(A2_PORTS_FAULT)/a1.vcd $(A2_PORTS_FAULT)/self.vcd
	$(PYTHON) scripts/vcd_fault.py flip $(A2_PORTS_FAULT)/$(A2_PORTS_REV).vcd $(A2_PORTS_FAULT)/flip.vcd --port res_data
	$(PYTHON) scripts/vcd_fault.py shift $(A2_PORTS_FAULT)/$(A2_PORTS_REV).vcd $(A2_PORTS_FAULT)/shift.vcd \
	  --port res_valid --with res_data --cycles 1
	$(PYTHON) scripts/vcd_fault.py rename $(A2_PORTS_FAULT)/$(A2_PORTS_REV).vcd $(A2_PORTS_FAULT)/rename.vcd --port res_valid
	$(PYTHON) scripts/vcd_fault.py cut $(A2_PORTS_FAULT)/$(A2_PORTS_REV).vcd $(A2_PORTS_FAULT)/cut.vcd
	@status=0; \
	for case in $(A2_PORTS_REV):0 self:$(if $(A2_PORTS_FLAGS),0,1) flip:1 shift:1 rename:2 cut:2; do \
	  name=$${case%%:*}; want=$${case##*:}; \
	  got=0; $(PYTHON) scripts/compare_latency.py $(A2_SRC)/rtl/alp.sv $(A2_PORTS_FAULT)/a1.vcd \
	    $(A2_PORTS_FAULT)/$$name.vcd --label $$name $(A2_PORTS_FLAGS) || got=$$?; \
	  if [ $$got = $$want ]; then echo "ports fault: $$name gave exit $$got as expected"; \
	  else echo "ports fault: $$name gave exit $$got, not $$want"; status=1; fi; \
	done; \
	[ $$status = 0 ] && echo "ports fault: PASS, unbroken A2 agrees and all five broken inputs are refused"

# Each check of the two-cycle SRAM reads must fail on its own broken copy of
# A2's RTL, in the bench run that shows it, and the unbroken copy must pass
# the same runs
A2_BREAKS_DIR := $(A2_DIR)/breaks
A2_BREAKS_SIM = $(POPPY) sim +define+FUNCTIONAL --timescale 1ns/1ps --top alp_tb

a2-assert-breaks: $(A2_SRC)/applied $(A1_SRC)/applied
	@echo "sim: checks of the two-cycle SRAM reads against broken copies of A2's RTL"
	$(PYTHON) scripts/a2_breaks.py $(A2_SRC)/rtl $(A2_BREAKS_DIR)/copies --reference $(A1_SRC)/rtl
	@failed=0; \
	for run in $$(cut -d' ' -f2 $(A2_BREAKS_DIR)/copies/breaks.txt | sort -u); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  log=$(A2_BREAKS_DIR)/unbroken_$$(echo $$run | tr ',=+' '_-_').log; \
	  $(A2_BREAKS_SIM) $(A2_RTL_FILES) $(SIM_MODELS) $(addprefix $(A2_SRC)/,$(A1_BENCH_TB)) $$args \
	    +period_ns=$(A2_PERIOD) > $$log 2>&1 && status=0 || status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'ProcAssertFail' $$log; then \
	    echo "sim: unbroken A2 passes $$args"; \
	  else \
	    echo "sim: unbroken A2 FAILS $$args (exit $$status, $$log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$failed -eq 0 ]
	@missed=0; total=0; \
	while read check run; do \
	  total=$$((total + 1)); \
	  args=$$(echo $$run | tr ',' ' '); \
	  log=$(A2_BREAKS_DIR)/copies/$$check/run.log; \
	  $(A2_BREAKS_SIM) $(addprefix $(A2_BREAKS_DIR)/copies/$$check/,$(RTL_FILES)) $(SIM_MODELS) \
	    $(addprefix $(A2_SRC)/,$(A1_BENCH_TB)) $$args +period_ns=$(A2_PERIOD) > $$log 2>&1 && status=0 || status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "Scope: .*\.$$check$$" $$log; then \
	    echo "sim: $$check failed as expected:"; \
	    grep -m1 -B1 "Scope: .*\.$$check$$" $$log | sed 's/^ */    /'; \
	    others=$$(grep -o 'Scope: .*\.dut\..*' $$log | sed 's/.*\.//' | sort -u | grep -vx $$check | tr '\n' ' ' || true); \
	    if [ -n "$$others" ]; then echo "    also fired: $$others"; fi; \
	  else \
	    echo "sim: $$check MISSED its break (exit $$status, $$log)"; \
	    missed=$$((missed + 1)); \
	  fi; \
	done < $(A2_BREAKS_DIR)/copies/breaks.txt; \
	echo "sim: $$((total - missed)) of $$total checks of A2 caught their break"; \
	[ $$total -gt 0 ] && [ $$missed -eq 0 ]

# The events sweep's own check on a copy of the bench without its phase step: at 6.666 ns
# adc_clk is 6.0006 core_clk periods, so without the step the attempts keep one axi_clk phase
# and the run must end with "the sweep missed a timing case". The copy is made by deleting
# the line that asks for the phase; the target fails if that line is not found, or if the copy
# passes the run.
A2_SWEEP_DIR := $(A2_DIR)/sweep-fault

.PHONY: a2-sweep-fault

$(A2_SWEEP_DIR)/Valp_tb: $(A2_SRC)/applied $(SIM_MODELS)
	@mkdir -p $(@D)
	grep -q '^ *adc_phase_target = 2.0 \* ' $(A2_SRC)/tb/alp_tb.sv
	sed '/^ *adc_phase_target = 2.0 \* /d' $(A2_SRC)/tb/alp_tb.sv > $(@D)/alp_tb.sv
	! grep -q 'adc_phase_target = 2.0' $(@D)/alp_tb.sv
	$(VERILATOR) $(VERILATOR_SIM_FLAGS) --top alp_tb -Mdir $(@D) $(A2_RTL_FILES) $(SIM_MODELS) \
	  $(A2_SRC)/tb/alp_model_pkg.sv $(@D)/alp_tb.sv > $(@D)/build.log 2>&1 \
	  || (tail -30 $(@D)/build.log; exit 1)

a2-sweep-fault: $(A2_SWEEP_DIR)/Valp_tb
	@$(A2_SWEEP_DIR)/Valp_tb +test=events +verilator+rand+reset+$(BENCH_START) +verilator+seed+4 \
	  +period_ns=$(A2_PERIOD) > $(A2_SWEEP_DIR)/run.log 2>&1 || true
	@grep -h '^events: W1C' $(A2_SWEEP_DIR)/run.log || { echo "sweep-fault: no sweep line"; exit 1; }
	@if grep -q 'the sweep missed a timing case' $(A2_SWEEP_DIR)/run.log && \
	    ! grep -q '^BENCH PASS' $(A2_SWEEP_DIR)/run.log; then \
	  echo "sweep-fault: the copy without the phase step fails the sweep's check, as it must"; \
	else \
	  echo "sweep-fault: the copy without the phase step was not caught"; exit 1; \
	fi
