# Layout targets

PNR_DIR ?= build/alp
LAYPNR ?= laypnr
KLAYOUT ?= klayout
PNR_NETLIST ?= build/alp/synth/alp.v
PNR_SDC ?= constraints/alp.sdc
export PNR_NETLIST PNR_SDC

# Settings of the revision: A0's in flow/alp, another's in its own folder
PNR_DESIGN_DIR ?= flow/alp
DESIGN_SETUP := $(PNR_DESIGN_DIR)/setup.tcl
export DESIGN_SETUP
PNR_SETTINGS := $(sort flow/alp/setup.tcl $(DESIGN_SETUP)) flow/lib/common.tcl
PNR_FLOORPLAN_INPUTS := $(PNR_SETTINGS) flow/lib/floorplan.tcl flow/lib/scan.tcl \
  $(sort flow/alp/floorplan.tcl $(PNR_DESIGN_DIR)/floorplan.tcl) \
  $(PNR_NETLIST) $(PNR_SDC)
PNR_PDN_INPUTS := $(PNR_SETTINGS) flow/lib/pdn.tcl $(PNR_DIR)/floorplan/alp.odb
PNR_PLACE_INPUTS := $(PNR_SETTINGS) flow/lib/place.tcl flow/lib/scan.tcl flow/lib/spares.tcl \
  $(PNR_SDC) $(PNR_DIR)/pdn/alp.odb
PNR_REPORT_INPUTS := $(PNR_SETTINGS) flow/lib/report.tcl $(PNR_SDC) $(PNR_DIR)/place/alp.odb

.PHONY: floorplan pdn place place-report place-image check-floorplan pnr-always

# Stage stamps
# A stamp holds the hashes of a stage's inputs and is rewritten only when they
# change, so a stage is redone when the content of its inputs changes, not
# their dates. A missing input makes sha256sum fail, which stops the build.
define pnr_stamp
$(PNR_DIR)/$(1)/inputs.sha256: pnr-always $$(PNR_$(2)_INPUTS)
	@mkdir -p $$(@D)
	@sha256sum $$(PNR_$(2)_INPUTS) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call pnr_stamp,floorplan,FLOORPLAN))
$(eval $(call pnr_stamp,pdn,PDN))
$(eval $(call pnr_stamp,place,PLACE))
$(eval $(call pnr_stamp,place-report,REPORT))

# Run one laypnr stage, with its log beside its outputs
# The status is caught with || and the grep may find nothing, because the
# shell runs with -e and would otherwise stop before the log's tail.
define pnr_run
	@echo "pnr: $(1)"
	@mkdir -p $(PNR_DIR)/$(1)
	@start=$$(date +%s); status=0; \
	$(LAYPNR) -exit $(2) > $(PNR_DIR)/$(1)/$(1).log 2>&1 || status=$$?; \
	grep -E '^\[[0-9:]+\] ' $(PNR_DIR)/$(1)/$(1).log || true; \
	if [ $$status -ne 0 ]; then tail -n 20 $(PNR_DIR)/$(1)/$(1).log; exit 1; fi; \
	echo "pnr: $(1) done in $$(( $$(date +%s) - start )) s"
endef

$(PNR_DIR)/floorplan/alp.odb: $(PNR_DIR)/floorplan/inputs.sha256
	$(call pnr_run,floorplan,flow/lib/floorplan.tcl)

$(PNR_DIR)/pdn/alp.odb: $(PNR_DIR)/pdn/inputs.sha256
	$(call pnr_run,pdn,flow/lib/pdn.tcl)

# Keep the router's congestion table, which it prints only to the log
$(PNR_DIR)/place/alp.odb: $(PNR_DIR)/place/inputs.sha256
	$(call pnr_run,place,flow/lib/place.tcl)
	@sed -n '/GRT-0096/,/GRT-0014/p' $(PNR_DIR)/place/place.log > $(PNR_DIR)/place/congestion.rpt
	@test -s $(PNR_DIR)/place/congestion.rpt || (echo "pnr: no congestion table in place.log"; exit 1)
	@grep -E '^Total|GRT-9011' $(PNR_DIR)/place/congestion.rpt

$(PNR_DIR)/place/timing.rpt: $(PNR_DIR)/place-report/inputs.sha256
	@echo "pnr: place reports"
	@REPORT_STAGE=place $(LAYPNR) -exit flow/lib/report.tcl > $(PNR_DIR)/place/report.log 2>&1 \
	  || (tail -n 20 $(PNR_DIR)/place/report.log; exit 1)
	@grep -E '^\[[0-9:]+\] ' $(PNR_DIR)/place/report.log

$(PNR_DIR)/place/alp.png: $(PNR_DIR)/place/alp.odb flow/lib/image.py
	@QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -rd def_file=$(PNR_DIR)/place/alp.def \
	  -rd png_file=$@ -r flow/lib/image.py

floorplan: $(PNR_DIR)/floorplan/alp.odb
pdn: $(PNR_DIR)/pdn/alp.odb
place: $(PNR_DIR)/place/alp.odb $(PNR_DIR)/place/timing.rpt $(PNR_DIR)/place/alp.png
place-report: $(PNR_DIR)/place/timing.rpt
place-image: $(PNR_DIR)/place/alp.png

# Hold a stage to the floorplan and scan targets (CHECK_STAGE=floorplan for an early look)
check-floorplan:
	@mkdir -p $(PNR_DIR)
	@$(LAYPNR) -exit scripts/check_floorplan.tcl > $(PNR_DIR)/check_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|SKIP|check:| +chain)' $(PNR_DIR)/check_floorplan.log; \
	  if [ $$status -ne 0 ]; then tail -n 3 $(PNR_DIR)/check_floorplan.log; fi; \
	  exit $$status
