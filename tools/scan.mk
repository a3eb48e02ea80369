# Scan shift simulation of the routed netlist

SCAN_DIR ?= $(BUILD)/scan
SCAN_NETLIST ?= $(BUILD)/final/alp.v
SCAN_REPORT ?= $(BUILD)/place/scan_chains.txt
SCAN_SEED ?= 1
SCAN_THREADS ?= 4
SCAN_FAULTS := cross cut order
SCAN_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SCAN_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SCAN_SRAM_MODELS := $(foreach size,512x64 512x32 256x64 256x32,\
  $(SCAN_SRAM_DIR)/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) $(SCAN_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: scan-sim scan-sim-faults scan-prepare

# Write the chain include and the cell models
# The clock gate takes the model in tb/cells, as in the other benches, so the
# copy of the kit's cell models leaves the kit's own gate out.
scan-prepare: $(SCAN_NETLIST) $(SCAN_REPORT) tb/alp_scan_tb.sv scripts/scan_chains.py
	@echo "scan: netlist $(SCAN_NETLIST), chains from $(SCAN_REPORT)"
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	$(PYTHON) scripts/scan_chains.py $(SCAN_REPORT) $(SCAN_DIR)/scan_chains.svh
	@awk '/^module sg13g2_slgcp_1 /{skip=1} !skip{print} skip && /^endmodule/{skip=0}' \
	  $(SCAN_CELL_MODELS)/sg13g2_stdcell.v > $(SCAN_DIR)/sg13g2_stdcell.v
	@! grep -q 'module sg13g2_slgcp_1' $(SCAN_DIR)/sg13g2_stdcell.v
	@printf '%s\n' +define+FUNCTIONAL -nospecify --timescale 1ns/1ps +incdir+$(abspath $(SCAN_DIR)) \
	  $(abspath $(SCAN_DIR))/sg13g2_stdcell.v $(SCAN_CELL_MODELS)/sg13g2_udp.v \
	  $(SCAN_SRAM_MODELS) $(CURDIR)/tb/cells/sg13g2_slgcp_1.v $(CURDIR)/tb/alp_scan_tb.sv > $(SCAN_DIR)/files.f

# Simulate one netlist in a folder of its own: netlist, folder
define scan_run
	@mkdir -p $(2)
	@start=$$(date +%s); \
	status=0; cd $(2) && $(POPPY) sim -f $(abspath $(SCAN_DIR))/files.f $(abspath $(1)) --top alp_scan_tb \
	  --threads $(SCAN_THREADS) --seed $(SCAN_SEED) +seed=$(SCAN_SEED) > run.log 2>&1 || status=$$?; \
	grep -E '^scan:|^SCAN' run.log || tail -n 20 run.log; \
	echo "scan: simulation exit $$status in $$(( $$(date +%s) - start )) s, log in $(2)/run.log"; \
	[ $$status -eq 0 ] && [ "$$(grep -E '^SCAN (PASS|FAIL)' run.log | tail -n 1)" = "SCAN PASS" ] \
	  && ! grep -q '^SCAN FAIL' run.log
endef

# Shift a pattern of its own through every chain, with test_mode and scan_en set
scan-sim: scan-prepare
	$(call scan_run,$(SCAN_NETLIST),$(SCAN_DIR))

# Run the test on copies of the netlist with a chain crossed, cut or reordered;
# each must fail
scan-sim-faults: scan-prepare
	@failed=0; for fault in $(SCAN_FAULTS); do \
	  echo "scan: fault $$fault"; \
	  mkdir -p $(SCAN_DIR)/$$fault; \
	  $(PYTHON) scripts/scan_break.py $(SCAN_NETLIST) $(SCAN_REPORT) $(SCAN_DIR)/$$fault/alp.v --fault $$fault; \
	  if $(MAKE) --no-print-directory scan-run-one SCAN_RUN_NETLIST=$(SCAN_DIR)/$$fault/alp.v \
	      SCAN_RUN_DIR=$(SCAN_DIR)/$$fault; then \
	    echo "scan: fault $$fault passed the test"; failed=$$((failed + 1)); \
	  elif grep -q '^SCAN FAIL' $(SCAN_DIR)/$$fault/run.log; then \
	    echo "scan: fault $$fault caught"; \
	  else \
	    echo "scan: fault $$fault stopped the run without a verdict"; failed=$$((failed + 1)); \
	  fi; \
	done; [ $$failed -eq 0 ]

.PHONY: scan-run-one
scan-run-one:
	$(call scan_run,$(SCAN_RUN_NETLIST),$(SCAN_RUN_DIR))
