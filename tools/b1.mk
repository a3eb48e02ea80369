# B1 metal-only ECO targets

B1_DIR ?= $(BUILD)/b1
B1_CHANGES ?= rounding overrun
B1_SRC ?= $(B1_DIR)/src
B1_START ?= $(BUILD)/final/alp.odb
B1_START_DIR = $(dir $(B1_START))
B1_START_DEF ?= $(B1_START_DIR)alp.def
B1_START_GDS ?= $(B1_START_DIR)alp.gds
B1_START_NETLIST ?= $(B1_START_DIR)alp.v
B1_RTL_DIR ?= $(B1_SRC)/rtl
B1_RTL_FILES = $(addprefix $(B1_RTL_DIR)/,$(notdir $(RTL_FILES)))
B1_SYNTH := $(B1_DIR)/synth/alp.v
# Synthesis of the revision under the respin, whose choices B1's synthesis keeps
B1_BASE_SYNTH ?= $(BUILD)/synth
# Stage folder of the layout under laypnr's build folder
B1_STAGE ?= b1
# Suffix of clock gate copies that the routed proof folds into their gates
B1_EQ_FOLD ?=
PYTHON_EXE ?= python3
export B1_CHANGES B1_STAGE

# Time B1 at the full clock period, since its spare gate spends A0's
# rounding reserve (constraints/alp.sdc)
b1 b1-eco b1-finish b1-timing: export ROUNDING_RESERVE = 0

.PHONY: b1 b1-synth b1-equivalence b1-equivalence-final b1-cones b1-eco b1-finish b1-timing b1-gates b1-xor \
  b1-faults

b1: b1-src b1-synth b1-equivalence b1-eco b1-finish b1-gates b1-xor b1-equivalence-final

# Synthesize the patched copy of the RTL with the A0 script
# The copy is written by b1-src (eco/b1.mk). Synthesis keeps its own stamp of
# the RTL's content, so a fresh copy of unchanged files synthesizes nothing.
# Every make call on B1's synthesis names the same settings, or its stamp
# would differ and the netlist be built again otherwise
B1_SYNTH_VARS = BUILD=$(B1_DIR) RTL_FILES="$(B1_RTL_FILES)" SYNTH_LIKE=$(B1_BASE_SYNTH)/choices.txt
# The call below builds the netlist under synth.mk's rule, so this rule stands
# only outside it.
ifneq ($(BUILD),$(B1_DIR))
$(B1_SYNTH): $(B1_SRC)/applied constraints/alp.sdc tools/synth.tcl $(B1_BASE_SYNTH)/alp.v
	$(MAKE) --no-print-directory $(B1_SYNTH_VARS) $(B1_SYNTH)
endif

b1-synth: $(B1_SYNTH)

# Prove the patched synthesized netlist against the patched RTL
b1-equivalence: $(B1_SYNTH)
	$(MAKE) --no-print-directory $(B1_SYNTH_VARS) equivalence

# Prove the routed B1 netlist against the patched RTL through the B1 synthesized netlist
# The spare flop that holds the overrun flag keeps its cell name in the
# layout. Without a partner of the same name for the RTL's register, the
# search for a relation between the registers ran out of its 600 s; the
# prover's copy of the routed netlist therefore gives the flop the name of
# the register in B1's synthesized netlist (the ECO's change list names the
# flop). A name carries no logic, so the proof shows the same.
b1-equivalence-final: $(B1_DIR)/final/alp.odb $(B1_SYNTH)
	@flop=$$(awk -F'\t' '$$1 == "overrun" && $$2 ~ /^flag / { split($$2, word, " "); print word[2] }' \
	  $(B1_DIR)/eco/changes.txt); : > $(B1_DIR)/renames.txt; \
	if [ -n "$$flop" ]; then \
	  register=$$(grep -oE '\\u_regs\.overrun\$$[A-Za-z0-9_]+' $(B1_SYNTH) | sort -u); \
	  if [ $$(printf '%s\n' "$$register" | grep -c .) -ne 1 ]; then \
	    echo "b1-equivalence-final: no single overrun register in $(B1_SYNTH)"; exit 1; fi; \
	  printf '%s %s\n' "$$flop" "$${register#\\}" > $(B1_DIR)/renames.txt; \
	  echo "b1-equivalence-final: $$(cat $(B1_DIR)/renames.txt) in the prover's copy"; fi
	$(MAKE) --no-print-directory EQ_FINAL_NETLIST=$(B1_DIR)/final/alp.v EQ_FINAL_SYNTH=$(B1_DIR)/synth \
	  EQ_FINAL_RTL="$(B1_RTL_FILES)" EQ_FINAL_DIR=$(B1_DIR)/eqcheck-final \
	  EQ_FINAL_RENAMES=$$(test -s $(B1_DIR)/renames.txt && echo $(B1_DIR)/renames.txt) \
	  EQ_FINAL_FOLD='$(B1_EQ_FOLD)' equivalence-final

# Registers whose next state the patch changes, from the two synthesized netlists
$(B1_DIR)/cones.txt: $(B1_BASE_SYNTH)/alp.v $(B1_SYNTH) scripts/b1_logic.py
	python3 scripts/b1_logic.py compare $(B1_BASE_SYNTH)/alp.v $(B1_SYNTH) -o $@

b1-cones: $(B1_DIR)/cones.txt

# A0 nets that the changes reuse, found by function in the routed netlist
$(B1_DIR)/anchors.tcl: $(B1_START) scripts/b1_logic.py
	@mkdir -p $(@D)
	python3 scripts/b1_logic.py anchors $(B1_START_NETLIST) -o $@

# Spare logic cells under a clock wire, which the ECO leaves alone
$(B1_DIR)/shadowed.tcl: $(B1_START) scripts/b1_shadowed.py
	@mkdir -p $(@D)
	python3 scripts/b1_shadowed.py $(B1_START_DEF) --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef -o $@

# Rewire the spares and route the touched nets with laypnr
$(B1_DIR)/eco/alp.odb: $(B1_START) $(B1_DIR)/anchors.tcl $(B1_DIR)/shadowed.tcl $(B1_DIR)/changes.txt $(wildcard flow/b1/*.tcl) \
  flow/alp/setup.tcl flow/lib/common.tcl flow/alp/clock.tcl flow/lib/spares.tcl
	@echo "b1: $(B1_CHANGES) on $(B1_START)"
	@mkdir -p $(@D)
	@status=0; B1_START=$(B1_START) B1_ANCHORS=$(B1_DIR)/anchors.tcl B1_SHADOWED=$(B1_DIR)/shadowed.tcl \
	  $(LAYPNR) -exit flow/b1/eco.tcl > $(@D)/eco.log 2>&1 || status=$$?; \
	grep -E '^\[[0-9:]+\] ' $(@D)/eco.log || true; \
	if [ $$status -ne 0 ]; then tail -n 20 $(@D)/eco.log; exit 1; fi

# Write the hand-off views of B1
$(B1_DIR)/final/alp.odb: $(B1_DIR)/eco/alp.odb flow/b1/finish.tcl
	@mkdir -p $(@D)
	@status=0; $(LAYPNR) -exit flow/b1/finish.tcl > $(@D)/finish.log 2>&1 || status=$$?; \
	grep -E '^\[[0-9:]+\] ' $(@D)/finish.log || true; \
	if [ $$status -ne 0 ]; then tail -n 20 $(@D)/finish.log; exit 1; fi

b1-eco: $(B1_DIR)/eco/alp.odb
b1-finish: $(B1_DIR)/final/alp.odb

# Setup and hold of A0 and B1 on their extracted wires, one corner a session
b1-timing: $(B1_DIR)/final/alp.odb
	@status=0; for stage in final b1/final; do for corner in slow fast; do \
	  TIMING_STAGE=$$stage TIMING_CORNER=$$corner $(LAYPNR) -exit flow/b1/timing.tcl \
	    > $(BUILD)/$$stage/timing_$$corner.log 2>&1 || status=1; \
	  grep 'timing:' $(BUILD)/$$stage/timing_$$corner.log || status=1; \
	done; done; exit $$status

# Spare cells per change against the limit, and the frozen cells, pins and clock nets
b1-gates: $(B1_DIR)/final/alp.odb
	python3 scripts/b1_compare.py $(B1_START_DEF) $(B1_DIR)/final/alp.def --changes $(B1_CHANGES) \
	  -o $(B1_DIR)/final/gates.rpt

# Layers below Metal1 of B1 against A0
b1-xor: $(B1_DIR)/final/alp.odb
	$(PYTHON_EXE) scripts/b1_xor.py $(B1_START_GDS) $(B1_DIR)/final/alp.gds -o $(B1_DIR)/final/xor.rpt

# Show that each check fails on a broken copy
b1-faults: $(B1_DIR)/final/alp.odb
	@mkdir -p $(B1_DIR)/fault
	@caught=0; \
	$(PYTHON_EXE) scripts/b1_move_cell.py $(B1_DIR)/final/alp.gds $(B1_DIR)/fault/moved_cell.gds; \
	if $(PYTHON_EXE) scripts/b1_xor.py $(B1_START_GDS) $(B1_DIR)/fault/moved_cell.gds \
	  > $(B1_DIR)/fault/xor.log 2>&1; then echo "b1 faults: the XOR passed a moved cell"; \
	else caught=$$((caught + 1)); grep -E 'differ|FAIL' $(B1_DIR)/fault/xor.log; fi; \
	python3 scripts/b1_move_cell.py $(B1_DIR)/final/alp.def $(B1_DIR)/fault/moved_cell.def; \
	if python3 scripts/b1_compare.py $(B1_START_DEF) $(B1_DIR)/fault/moved_cell.def --changes $(B1_CHANGES) \
	  > $(B1_DIR)/fault/moved.log 2>&1; then echo "b1 faults: the gate count passed a moved cell"; \
	else caught=$$((caught + 1)); grep FAIL $(B1_DIR)/fault/moved.log; fi; \
	if python3 scripts/b1_compare.py $(B1_START_DEF) $(B1_DIR)/final/alp.def --changes $(B1_CHANGES) --limit 5 \
	  > $(B1_DIR)/fault/limit.log 2>&1; then echo "b1 faults: the gate count passed a change over its limit"; \
	else caught=$$((caught + 1)); grep FAIL $(B1_DIR)/fault/limit.log; fi; \
	echo "b1 faults: $$caught of 3 caught"; test $$caught -eq 3
