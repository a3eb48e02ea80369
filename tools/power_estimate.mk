# Workload power estimate of a layout stage, by laypnr's power profile
# The bench's run test=workload, on A0's RTL, writes the block's ports to a
# VCD (power/alp_workload_dump.sv), and tools/power_profile.tcl plays that
# port activity through the netlist of a stage. The estimate ranks layouts;
# sign-off's power check stays the figure that counts (runs/r18).

POWER_VCD_DIR ?= build/power-vcd
POWER_VCD := $(POWER_VCD_DIR)/workload.vcd
POWER_STAGE ?= final
POWER_LAYOUT ?= $(PNR_DIR)
POWER_ESTIMATE_DIR ?= $(POWER_LAYOUT)/$(POWER_STAGE)/power-estimate

.PHONY: power-estimate

$(POWER_VCD): $(SIM_RTL) $(SIM_MODELS) tb/alp_model_pkg.sv tb/alp_tb.sv power/alp_workload_dump.sv
	@echo "power: building the workload port dump"
	@mkdir -p $(POWER_VCD_DIR)
	$(VERILATOR) $(VERILATOR_SIM_FLAGS) --trace --top alp_workload_dump -Mdir $(POWER_VCD_DIR)/obj \
	  $(SIM_RTL) $(SIM_MODELS) tb/alp_model_pkg.sv tb/alp_tb.sv power/alp_workload_dump.sv \
	  > $(POWER_VCD_DIR)/build.log 2>&1 || (tail -30 $(POWER_VCD_DIR)/build.log; exit 1)
	$(POWER_VCD_DIR)/obj/Valp_workload_dump +verilator+seed+1 +test=workload +period_ns=$(BENCH_PERIOD) \
	  +vcd=$@.part > $(POWER_VCD_DIR)/run.log 2>&1 || (tail -20 $(POWER_VCD_DIR)/run.log; exit 1)
	mv $@.part $@

# Estimate a stage's workload power (POWER_LAYOUT=build/alp_a1 POWER_STAGE=cts, say)
# Routed stages are read with their extracted parasitics at the typical
# corner when the stage has them, else with placement estimates.
power-estimate: $(POWER_VCD)
	@mkdir -p $(POWER_ESTIMATE_DIR)
	POWER_ODB=$(POWER_LAYOUT)/$(POWER_STAGE)/alp.odb POWER_VCD=$(POWER_VCD) POWER_OUT=$(POWER_ESTIMATE_DIR) \
	  POWER_SPEF=$(wildcard $(POWER_LAYOUT)/$(POWER_STAGE)/alp.spef) \
	  $(LAYPNR) -exit tools/power_profile.tcl > $(POWER_ESTIMATE_DIR)/estimate.log 2>&1 \
	  || (tail -20 $(POWER_ESTIMATE_DIR)/estimate.log; exit 1)
	@grep -E "^(Sequential|Combinational|Clock|Macro|Pad|Total)" $(POWER_ESTIMATE_DIR)/power.rpt
