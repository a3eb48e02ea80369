# Hand-off views of a signed-off revision
# make handoff takes A0 from the flow's final stage, and A1 and A2 from their
# own (make handoff REV=a1, REV=a2). A respin takes its final stage and the change list
# beside it (make handoff REV=b1 from build/alp/b1, REV=b2 from build/alp_b2),
# or the folders that HANDOFF_DB and SPARE_CHANGES name.

REV ?= a0
HANDOFF_REV_DIR = $(if $(filter a1,$(REV)),$(A1_DIR),$(if $(filter a2,$(REV)),$(A2_DIR),$(if $(filter b2,$(REV)),$(B2_DIR),$(BUILD)/$(REV))))
HANDOFF_DB ?= $(if $(filter a0,$(REV)),$(BUILD)/final,$(HANDOFF_REV_DIR)/final)
HANDOFF_DIR ?= $(BUILD)/handoff/$(REV)
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 4
SPARE_CHANGES ?= $(if $(filter a0 a1 a2,$(REV)),,$(wildcard $(HANDOFF_REV_DIR)/eco/changes.txt))
OPENROAD ?= openroad
TCLSH ?= tclsh
export HANDOFF_DB HANDOFF_DIR HANDOFF_THREADS

# A2's views take A2's constraints, settings and clock
HANDOFF_CORE_PERIOD := 7.843
ifeq ($(REV),a2)
PNR_SDC ?= $(A2_SDC)
PNR_DESIGN_DIR ?= flow/alp_a2
HANDOFF_CORE_PERIOD := $(A2_PERIOD)
endif

# The respins' views are timed without the rounding reserve, as their
# sign-offs are
ifneq ($(filter b1 b2,$(REV)),)
export ROUNDING_RESERVE = 0
endif

.PHONY: handoff spare-map handoff-clean

# Run one step with its log in work/ and its time in work/times.txt: name, command
# The status is caught with || because the shell runs with -e and would
# otherwise stop before the log's tail is shown.
define handoff_run
start=$$(date +%s); status=0; \
$(2) > $(HANDOFF_DIR)/work/$(1).log 2>&1 || status=$$?; \
grep -E '^(\[[0-9:]+\] )?(handoff|view_sdc|spares):' $(HANDOFF_DIR)/work/$(1).log || true; \
if [ $$status -ne 0 ]; then tail -n 20 $(HANDOFF_DIR)/work/$(1).log; exit 1; fi; \
echo "$(1) $$(( $$(date +%s) - start ))" >> $(HANDOFF_DIR)/work/times.txt
endef

handoff-clean:
	@for file in odb def gds; do \
	  test -s $(HANDOFF_DB)/alp.$$file || { echo "handoff: no alp.$$file in $(HANDOFF_DB)"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/work
	@echo "handoff: revision $(REV) from $(HANDOFF_DB) into $(HANDOFF_DIR)"

# GDS, abstract, netlists, parasitics, constraints and timing views
# The parasitics come from OpenROAD's extraction, which sign-off also runs:
# laypnr's own read 4% more capacitance and 0.25 ns less setup slack at the
# slow corner on the A0 layout.
handoff: handoff-clean
	@cp $(HANDOFF_DB)/alp.gds $(HANDOFF_DIR)/alp.gds
	@$(call handoff_run,view_sdc,$(TCLSH) flow/handoff/view_sdc.tcl $(PNR_SDC) $(HANDOFF_DIR)/work/alp_views.sdc)
	@$(call handoff_run,abstract,$(LAYPNR) -exit flow/handoff/abstract.tcl)
	@$(call handoff_run,extract,$(OPENROAD) -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/extract.tcl)
	@for mode in $(HANDOFF_MODES); do \
	  $(call handoff_run,constraints_$${mode},HANDOFF_MODE=$$mode $(LAYPNR) -exit flow/handoff/constraints.tcl); \
	  $(call handoff_run,replay_$${mode},HANDOFF_MODE=$$mode $(LAYPNR) -exit flow/handoff/replay.tcl); \
	done
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_run,timing_$${mode}_$${corner},HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	    HANDOFF_SDC=$(HANDOFF_DIR)/work/alp_views.sdc $(LAYPNR) -exit flow/handoff/timing.tcl); \
	done; done
	@$(MAKE) --no-print-directory spare-map
	@python3 scripts/check_handoff.py $(HANDOFF_DIR) $(HANDOFF_DB) --core-period $(HANDOFF_CORE_PERIOD) | tee $(HANDOFF_DIR)/work/check.log
	@awk '{printf "handoff: %s %d s\n", $$1, $$2}' $(HANDOFF_DIR)/work/times.txt

# Spare cells of the revision, with the changes that used them when the ECO lists them
spare-map:
	@mkdir -p $(HANDOFF_DIR)/work
	@$(call handoff_run,spare_map,HANDOFF_REV=$(REV) SPARE_CHANGES=$(SPARE_CHANGES) $(LAYPNR) -exit scripts/spare_map.tcl)
