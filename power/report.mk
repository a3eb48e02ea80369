# Power report

POWER_TABLE ?= build/signoff/a0-power/power/instances.tsv
POWER_NETLIST ?= $(BUILD)/final/alp.v
POWER_ACTIVITY ?= build/signoff/a0-power/activity/activity.tcl
POWER_NAME ?= A0, run a0-power
POWER_OUT ?= $(BUILD)/power/power_report.rst

.PHONY: power-report

# Split a sign-off power table by class and unit
# The table, netlist and activity are read as they stand and never rebuilt
# from here. Set POWER_ACTIVITY empty to leave out the clock duties.
power-report:
	mkdir -p $(dir $(POWER_OUT))
	python3 scripts/power_report.py --table $(POWER_TABLE) --netlist $(POWER_NETLIST) \
	  $(if $(POWER_ACTIVITY),--activity $(POWER_ACTIVITY)) --name "$(POWER_NAME)" --out $(POWER_OUT)
