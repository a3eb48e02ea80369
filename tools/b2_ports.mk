# B2 against B1, output ports

# Plain paths, because the B1 and B2 targets take B1_DIR and its kin from
# their callers
B2_PORTS_B1_DIR := build/alp/b1
B2_PORTS_B1_SRC := build/alp/b1/src
B2_PORTS_B1_DESIGN := build/alp/b1/design.json
B2_PORTS_B2_DIR := build/alp_b2
B2_PORTS_B2_SRC := build/alp_b2/src
B2_PORTS_B2_DESIGN := build/alp_b2/design.json
B2_PORTS_DIR := build/alp_b2/ports

# Verilator with its VCD trace, built on 4 threads, or on 2 for each of two
# builds side by side
B2_PORTS_SIM = $(VERILATOR) $(subst -j $(SIM_JOBS),-j $(1),$(VERILATOR_SIM_FLAGS)) --trace --top alp_workload_dump

# RTL and bench files of a design description
B2_PORTS_FILES = $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  print(" ".join(design["files"] + design["bench"]["files"]))'

# Bench runs of a design description, with spaces turned into commas
B2_PORTS_RUNS = $(PYTHON) -c 'import json, sys; \
  print(" ".join(run.replace(" ", ",") for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))'

# Build B1's and B2's sources with the B1 targets' own defaults
B2_PORTS_SOURCES = \
  $(MAKE) --no-print-directory B1_DIR=$(B2_PORTS_B1_DIR) B1_SRC=$(B2_PORTS_B1_SRC) B1_DESIGN=$(B2_PORTS_B1_DESIGN) \
    B1_BASE_PATCHES= b1-src && \
  $(MAKE) --no-print-directory B2_DIR=$(B2_PORTS_B2_DIR) b2-src

.PHONY: b2-ports b2-ports-fault

$(B2_PORTS_DIR)/b1/Valp_workload_dump: $(B2_PORTS_B1_SRC)/applied $(B2_PORTS_B1_DESIGN) $(SIM_MODELS) power/alp_workload_dump.sv
	@echo "ports: building B1's port dump"
	@mkdir -p $(@D)
	files=$$($(B2_PORTS_FILES) $(B2_PORTS_B1_DESIGN)); \
	$(call B2_PORTS_SIM,4) -Mdir $(@D) $$files $(SIM_MODELS) power/alp_workload_dump.sv \
	  > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; exit 1)
	@touch $@

$(B2_PORTS_DIR)/b2/Valp_workload_dump: $(B2_PORTS_B2_SRC)/applied $(B2_PORTS_B2_DESIGN) $(SIM_MODELS) power/alp_workload_dump.sv
	@echo "ports: building B2's port dump"
	@mkdir -p $(@D)
	files=$$($(B2_PORTS_FILES) $(B2_PORTS_B2_DESIGN)); \
	$(call B2_PORTS_SIM,4) -Mdir $(@D) $$files $(SIM_MODELS) power/alp_workload_dump.sv \
	  > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; exit 1)
	@touch $@

# Play every bench run of B1's description on B1 and on B2, and compare
# The two revisions of a run play side by side. A run's dumps are kept when
# it differs or cannot be compared.
b2-ports:
	@$(B2_PORTS_SOURCES)
	@$(MAKE) --no-print-directory $(B2_PORTS_DIR)/b1/Valp_workload_dump $(B2_PORTS_DIR)/b2/Valp_workload_dump
	@cmp -s <(grep -E '^\s*(input|output)' $(B2_PORTS_B1_SRC)/rtl/alp.sv) <(grep -E '^\s*(input|output)' $(B2_PORTS_B2_SRC)/rtl/alp.sv) \
	  || (echo "ports: B1's and B2's alp.sv declare other ports"; exit 1)
	@runs=$$($(B2_PORTS_RUNS) $(B2_PORTS_B1_DESIGN)); \
	[ "$$runs" = "$$($(B2_PORTS_RUNS) $(B2_PORTS_B2_DESIGN))" ] \
	  || { echo "ports: B2's description lists other bench runs than B1's"; exit 1; }; \
	failed=0; number=0; start=$$(date +%s.%N); \
	for run in $$runs; do \
	  number=$$((number + 1)); \
	  args=$$(echo $$run | tr ',' ' '); \
	  name=$$(echo $$run | tr ',=+' '_-_'); \
	  begin=$$(date +%s.%N); \
	  echo "ports: $$args: playing on B1 and B2 (seed $$number)"; \
	  pids=""; \
	  for rev in b1 b2; do \
	    $(B2_PORTS_DIR)/$$rev/Valp_workload_dump $$args +verilator+rand+reset+$(BENCH_START) +verilator+seed+$$number \
	      +period_ns=$(BENCH_PERIOD) +vcd=$(B2_PORTS_DIR)/$$rev/$$name.vcd > $(B2_PORTS_DIR)/$$rev/$$name.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  status=0; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  passes=$$(for rev in b1 b2; do grep -v '^- ' $(B2_PORTS_DIR)/$$rev/$$name.log | tail -n 1; done | grep -cx 'BENCH PASS' || true); \
	  if [ $$status -ne 0 ] || [ $$passes -ne 2 ]; then \
	    echo "ports: $$args: FAIL the bench did not pass on both revisions ($(B2_PORTS_DIR)/*/$$name.log)"; \
	    failed=$$((failed + 1)); \
	  elif $(PYTHON) scripts/compare_ports.py $(B2_PORTS_B1_SRC)/rtl/alp.sv $(B2_PORTS_DIR)/b1/$$name.vcd \
	      $(B2_PORTS_DIR)/b2/$$name.vcd --label "$$args"; then \
	    rm -f $(B2_PORTS_DIR)/b1/$$name.vcd $(B2_PORTS_DIR)/b2/$$name.vcd; \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	  printf 'ports: %s: %.1f s\n' "$$args" $$(echo "$$(date +%s.%N) - $$begin" | bc); \
	done; \
	printf 'ports: B2 against B1: %d of %d runs equal at every output port in %.0f s\n' \
	  $$((number - failed)) $$number $$(echo "$$(date +%s.%N) - $$start" | bc); \
	[ $$number -gt 0 ] && [ $$failed -eq 0 ]

# Show that the port comparison fails
# Two broken copies of B2 (the beat fetched in slot 1, the overrun flag never
# set) and three broken copies of B1's workload dump (one bit of res_data
# flipped, res_valid renamed, the changes cut off) must each be refused with
# their exit code. Unbroken B2 against the same workload dump must pass, so
# that each refusal is the fault's.
B2_PORTS_FAULT := $(B2_PORTS_DIR)/fault
B2_PORTS_FETCH_LINE := assign rd_fetch = rd_en \&\& slot == '0;
B2_PORTS_FETCH_FAULT := assign rd_fetch = rd_en \&\& slot == 1;
B2_PORTS_SET_LINE := overrun <= ev_overrun | (overrun \& ~overrun_clear);
B2_PORTS_SET_FAULT := overrun <= overrun \& ~overrun_clear;

# Seed number of a run, its place in B1's description
B2_PORTS_NUMBER = $(PYTHON) -c 'import json, sys; \
  print(json.load(open(sys.argv[1]))["bench"]["plusargs"].index(sys.argv[2]) + 1)' $(B2_PORTS_B1_DESIGN)

b2-ports-fault:
	@$(B2_PORTS_SOURCES)
	@$(MAKE) --no-print-directory $(B2_PORTS_DIR)/b1/Valp_workload_dump $(B2_PORTS_DIR)/b2/Valp_workload_dump
	@rm -rf $(B2_PORTS_FAULT) && mkdir -p $(B2_PORTS_FAULT)

# Break two copies of B2's sources
	@for fault in fetch set; do mkdir -p $(B2_PORTS_FAULT)/$$fault && cp -r $(B2_PORTS_B2_SRC)/rtl $(B2_PORTS_B2_SRC)/tb $(B2_PORTS_FAULT)/$$fault/; done
	@sed -i "s/$(B2_PORTS_FETCH_LINE)/$(B2_PORTS_FETCH_FAULT)/" $(B2_PORTS_FAULT)/fetch/rtl/alp_demod_ctrl.sv
	@sed -i "s/$(B2_PORTS_SET_LINE)/$(B2_PORTS_SET_FAULT)/" $(B2_PORTS_FAULT)/set/rtl/alp_regs.sv
	@[ "$$(diff $(B2_PORTS_B2_SRC)/rtl/alp_demod_ctrl.sv $(B2_PORTS_FAULT)/fetch/rtl/alp_demod_ctrl.sv | grep -c '^>')" = 1 ] \
	  || (echo "ports fault: the fetch line was not found in B2's alp_demod_ctrl.sv"; exit 1)
	@[ "$$(diff $(B2_PORTS_B2_SRC)/rtl/alp_regs.sv $(B2_PORTS_FAULT)/set/rtl/alp_regs.sv | grep -c '^>')" = 1 ] \
	  || (echo "ports fault: the overrun set was not found in B2's alp_regs.sv"; exit 1)

# Build the broken copies with B2's bench, side by side
	@pids=""; \
	for fault in fetch set; do \
	  echo "ports fault: building B2 with the broken $$fault"; \
	  files=$$($(B2_PORTS_FILES) $(B2_PORTS_B2_DESIGN) | sed "s#$(B2_PORTS_B2_SRC)/#$(B2_PORTS_FAULT)/$$fault/#g"); \
	  [ "$$(echo "$$files" | grep -o "$(B2_PORTS_B2_SRC)/" | wc -l)" = 0 ] \
	    || { echo "ports fault: the $$fault build still names $(B2_PORTS_B2_SRC)"; exit 1; }; \
	  $(call B2_PORTS_SIM,2) -Mdir $(B2_PORTS_FAULT)/$$fault/obj $$files $(SIM_MODELS) power/alp_workload_dump.sv \
	    > $(B2_PORTS_FAULT)/$$fault/build.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then tail -30 $(B2_PORTS_FAULT)/*/build.log; exit 1; fi

# Play the workload and the events run, the latter for the overrun
	@workload=$$($(B2_PORTS_NUMBER) +test=workload); events=$$($(B2_PORTS_NUMBER) +test=events); \
	pids=""; \
	for play in b1:workload:$$workload b2:workload:$$workload fetch:workload:$$workload \
	    b1:events:$$events set:events:$$events; do \
	  rev=$${play%%:*}; test=$$(echo $$play | cut -d: -f2); number=$${play##*:}; \
	  case $$rev in b1|b2) sim=$(B2_PORTS_DIR)/$$rev/Valp_workload_dump;; \
	    *) sim=$(B2_PORTS_FAULT)/$$rev/obj/Valp_workload_dump;; esac; \
	  echo "ports fault: playing +test=$$test on $$rev (seed $$number)"; \
	  $$sim +test=$$test +verilator+rand+reset+$(BENCH_START) +verilator+seed+$$number +period_ns=$(BENCH_PERIOD) \
	    +vcd=$(B2_PORTS_FAULT)/$${rev}_$$test.vcd > $(B2_PORTS_FAULT)/$${rev}_$$test.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || true; done

# Break three copies of B1's workload dump
	@$(PYTHON) scripts/vcd_fault.py flip $(B2_PORTS_FAULT)/b1_workload.vcd $(B2_PORTS_FAULT)/flip.vcd --port res_data
	@$(PYTHON) scripts/vcd_fault.py rename $(B2_PORTS_FAULT)/b1_workload.vcd $(B2_PORTS_FAULT)/rename.vcd --port res_valid
	@$(PYTHON) scripts/vcd_fault.py cut $(B2_PORTS_FAULT)/b1_workload.vcd $(B2_PORTS_FAULT)/cut.vcd

# Compare each with B1's dump of the same run
	@status=0; refused=0; \
	for case in b2_workload:workload:0 fetch_workload:workload:1 set_events:events:1 \
	    flip:workload:1 rename:workload:2 cut:workload:2; do \
	  name=$${case%%:*}; test=$$(echo $$case | cut -d: -f2); want=$${case##*:}; \
	  got=0; $(PYTHON) scripts/compare_ports.py $(B2_PORTS_B1_SRC)/rtl/alp.sv $(B2_PORTS_FAULT)/b1_$$test.vcd \
	    $(B2_PORTS_FAULT)/$$name.vcd --label $$name || got=$$?; \
	  if [ $$got != $$want ]; then echo "ports fault: $$name gave exit $$got, not $$want"; status=1; \
	  elif [ $$want = 0 ]; then echo "ports fault: $$name equal (exit 0)"; \
	  else echo "ports fault: $$name refused (exit $$got)"; refused=$$((refused + 1)); fi; \
	done; \
	if [ $$status = 0 ]; then echo "ports fault: PASS, all $$refused broken inputs refused and unbroken B2 equal"; \
	else echo "ports fault: FAIL, a case above did not give its exit code"; exit 1; fi
