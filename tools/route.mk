# Clock tree, routing and finishing targets

ROUTE_SETTINGS := $(PNR_SETTINGS) $(sort flow/alp/clock.tcl $(PNR_DESIGN_DIR)/clock.tcl)
# A revision can run patched copies of the clock and repair stages (A1's in eco/a1.mk)
PNR_CTS_SCRIPT ?= flow/lib/cts.tcl
PNR_CTS_INPUTS := $(ROUTE_SETTINGS) $(PNR_CTS_SCRIPT) $(PNR_SDC) $(PNR_DIR)/place/alp.odb
PNR_ROUTE_INPUTS := $(ROUTE_SETTINGS) flow/lib/route.tcl $(PNR_SDC) $(PNR_DIR)/cts/alp.odb
PNR_ECO_SCRIPT ?= flow/lib/eco.tcl
PNR_ECO_INPUTS := $(ROUTE_SETTINGS) $(PNR_ECO_SCRIPT) $(PNR_SDC) $(PNR_DIR)/route/alp.odb
PNR_FINISH_INPUTS := $(ROUTE_SETTINGS) flow/lib/finish.tcl $(PNR_SDC) $(PNR_DIR)/eco/alp.odb
CLOCK_CORNERS := slow typ fast
CLOCK_STAGE ?= route

# Options of laypnr's own for the clock tree and the router
# The tree builder spends skew on timing unless -max_skew bounds it; 60 ps
# below each tap leaves room for the taps' own spread. The time limit stops a
# detailed route that does not converge, with its markers left.
CTS_ARGS ?= -max_skew 0.06
ROUTE_ARGS ?= -droute_time_limit 10800
export CTS_ARGS ROUTE_ARGS

.PHONY: cts route eco finish clock-report spare-report ir-report power-sources

$(eval $(call pnr_stamp,cts,CTS))
$(eval $(call pnr_stamp,route,ROUTE))
$(eval $(call pnr_stamp,eco,ECO))
$(eval $(call pnr_stamp,final,FINISH))

$(PNR_DIR)/cts/alp.odb: $(PNR_DIR)/cts/inputs.sha256
	$(call pnr_run,cts,$(PNR_CTS_SCRIPT))

# Keep the global router's congestion tables, which it prints only to the log
$(PNR_DIR)/route/alp.odb: $(PNR_DIR)/route/inputs.sha256
	$(call pnr_run,route,flow/lib/route.tcl)
	@sed -n '/GRT-0096/,/GRT-0014/p;/GRT-9010/p' $(PNR_DIR)/route/route.log > $(PNR_DIR)/route/congestion_table.rpt
	@test -s $(PNR_DIR)/route/congestion_table.rpt || (echo "route: no congestion table in route.log"; exit 1)
	@grep -E '^Total|GRT-9010|GRT-9011' $(PNR_DIR)/route/congestion_table.rpt
	@grep -E 'Number of violations|Total wire length =' $(PNR_DIR)/route/route.log | tail -n 2

$(PNR_DIR)/eco/alp.odb: $(PNR_DIR)/eco/inputs.sha256
	$(call pnr_run,eco,$(PNR_ECO_SCRIPT))

$(PNR_DIR)/final/alp.odb: $(PNR_DIR)/final/inputs.sha256
	$(call pnr_run,final,flow/lib/finish.tcl)

cts: $(PNR_DIR)/cts/alp.odb
route: $(PNR_DIR)/route/alp.odb
eco: $(PNR_DIR)/eco/alp.odb
finish: $(PNR_DIR)/final/alp.odb

# Clock insertion and skew, one corner a session (CLOCK_STAGE=cts after the tree)
clock-report: $(PNR_DIR)/$(CLOCK_STAGE)/alp.odb
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  echo "clock: $(CLOCK_STAGE) at $$corner"; \
	  REPORT_STAGE=$(CLOCK_STAGE) CLOCK_CORNER=$$corner $(LAYPNR) -exit scripts/clock_report.tcl \
	    > $(PNR_DIR)/$(CLOCK_STAGE)/clock_$$corner.log 2>&1 || status=1; \
	  grep -vE '^\[|^read |^wrote |^generated-by' $(PNR_DIR)/$(CLOCK_STAGE)/clock_$$corner.log \
	    | grep -v '^sram_local_skew_ns_[a-z]*_' || true; \
	done; exit $$status

spare-report: $(PNR_DIR)/$(CLOCK_STAGE)/alp.odb
	@status=0; REPORT_STAGE=$(CLOCK_STAGE) $(LAYPNR) -exit scripts/spare_report.tcl \
	  > $(PNR_DIR)/$(CLOCK_STAGE)/spares.log 2>&1 || status=$$?; grep -vE '^\[|^read |^wrote |^generated-by' $(PNR_DIR)/$(CLOCK_STAGE)/spares.log; exit $$status

ir-report: $(PNR_DIR)/final/alp.odb
	@status=0; $(LAYPNR) -exit scripts/ir_report.tcl > $(PNR_DIR)/final/ir.log 2>&1 || status=$$?; grep -vE '^\[|^read |^wrote |^generated-by' $(PNR_DIR)/final/ir.log; exit $$status

# Supply sources of the sign-off IR check, from the final DEF. The [power]
# table of the sign-off configuration must match the written one; after a
# layout change, copy the file over that table.
power-sources: $(PNR_DIR)/final/alp.odb scripts/power_sources.py
	@python3 scripts/power_sources.py $(PNR_DIR)/final/alp.def -o $(PNR_DIR)/final/power_sources.toml
	@awk '/^\[power\]/{keep=1; print; next} /^\[/{keep=0} keep' signoff/alp.common.toml \
	  | sed -e :a -e '/^\n*$$/{$$d;N;ba' -e '}' > $(PNR_DIR)/final/power_sources.committed
	@if diff -q $(PNR_DIR)/final/power_sources.toml $(PNR_DIR)/final/power_sources.committed > /dev/null; then \
	  echo "power sources: signoff/alp.common.toml matches the layout"; \
	else \
	  echo "power sources: signoff/alp.common.toml [power] differs from $(PNR_DIR)/final/power_sources.toml"; exit 1; \
	fi
