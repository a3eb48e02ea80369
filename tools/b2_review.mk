# B2 review runs

REVIEW_DIR := build/b2-review
REVIEW_LANES ?= 6 4 8
REVIEW_B1_PATCHES := eco/b1_rounding.patch eco/b1_overrun.patch
REVIEW_B2_PATCHES := eco/a1_bank_fetch.patch eco/a1_sram_gates.patch $(REVIEW_B1_PATCHES)
REVIEW_TB := tb/alp_overrun_slot_tb.sv

# Verilator on 4 threads
REVIEW_SIM = $(VERILATOR) $(subst -j $(SIM_JOBS),-j 4,$(VERILATOR_SIM_FLAGS)) --top alp_overrun_slot_tb

.PHONY: b2-review-src b2-review-build b2-review-slot b2-review-slot-fault

# Copy the RTL and apply each revision's patches without fuzz, as b1-src and b2-src do
$(REVIEW_DIR)/src-b1/applied: $(REVIEW_B1_PATCHES) $(wildcard rtl/*.sv tb/*.sv)
$(REVIEW_DIR)/src-b2/applied: $(REVIEW_B2_PATCHES) $(wildcard rtl/*.sv tb/*.sv)
$(REVIEW_DIR)/src-%/applied:
	@echo "review: copying rtl/ and tb/ to $(@D)"
	@rm -rf $(@D) && mkdir -p $(@D) && cp -r rtl tb $(@D)/
	@for patch_file in $(filter eco/%,$^); do \
	  echo "review: applying $$patch_file"; \
	  patch -d $(@D) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- -s \
	    < $$patch_file || { echo "review: $$patch_file does not apply"; exit 1; }; \
	done
	@touch $@

b2-review-src: $(REVIEW_DIR)/src-b1/applied $(REVIEW_DIR)/src-b2/applied
	@if [ -d build/alp_b2/src/rtl ]; then \
	  diff -rq $(REVIEW_DIR)/src-b2/rtl build/alp_b2/src/rtl > /dev/null \
	    && echo "review: B2 RTL copy equal to build/alp_b2/src/rtl" \
	    || echo "review: B2 RTL copy differs from build/alp_b2/src/rtl"; \
	fi

# Build the bench on one source copy and lane count: REVIEW_ROOT, REVIEW_LANE_COUNT, REVIEW_OBJ
b2-review-build:
	@mkdir -p $(REVIEW_OBJ)
	@echo "review: building the overrun bench on $(REVIEW_ROOT) at $(REVIEW_LANE_COUNT) lanes"
	@$(REVIEW_SIM) -GNUM_LANES=$(REVIEW_LANE_COUNT) -Mdir $(REVIEW_OBJ) $(addprefix $(REVIEW_ROOT)/,$(SIM_RTL)) \
	  $(SIM_MODELS) $(REVIEW_TB) > $(REVIEW_OBJ)/build.log 2>&1 || (tail -30 $(REVIEW_OBJ)/build.log; exit 1)

# Run B1 and B2 at each lane count, then compare the cycle at which the bank leaves READING
b2-review-slot: b2-review-src
	@failed=0; \
	for lanes in $(REVIEW_LANES); do \
	  for rev in b1 b2; do \
	    obj=$(REVIEW_DIR)/$$rev-$$lanes; \
	    $(MAKE) --no-print-directory REVIEW_ROOT=$(REVIEW_DIR)/src-$$rev REVIEW_LANE_COUNT=$$lanes \
	      REVIEW_OBJ=$$obj b2-review-build || exit 1; \
	    $$obj/Valp_overrun_slot_tb +verilator+rand+reset+2 +verilator+seed+$$lanes > $$obj/run.log 2>&1 \
	      && status=0 || status=$$?; \
	    grep '^overrun_slot: .*\(cycle\|W1C\|READING\)' $$obj/run.log || true; \
	    if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$obj/run.log | tail -n 1)" = "OVERRUN SLOT PASS" ]; then \
	      echo "review: $$rev at $$lanes lanes pass"; \
	    else \
	      echo "review: $$rev at $$lanes lanes FAIL (exit $$status, $$obj/run.log)"; \
	      grep -m3 'ERROR\|%Error' $$obj/run.log || true; \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	  b1=$$(grep -m1 '^RELEASE' $(REVIEW_DIR)/b1-$$lanes/run.log | cut -d' ' -f2); \
	  b2=$$(grep -m1 '^RELEASE' $(REVIEW_DIR)/b2-$$lanes/run.log | cut -d' ' -f2); \
	  if [ -n "$$b1" ] && [ "$$b1" = "$$b2" ]; then \
	    echo "review: $$lanes lanes, the bank leaves READING $$b1 cycles after its last read on B1 and on B2"; \
	  else \
	    echo "review: $$lanes lanes, the bank leaves READING at '$$b1' on B1 and '$$b2' on B2"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "review: $$failed failures"; \
	[ $$failed -eq 0 ]

# Show that the bench fails on two broken copies of B2 at 6 lanes
# release: the controller frees the bank one cycle after the last fetch, not after the last slot
# phase: the flag takes its next state only at axi_clk edges, as on a gated clock
REVIEW_FAULTS := release phase

$(REVIEW_DIR)/fault-release/applied: $(REVIEW_DIR)/src-b2/applied
	@rm -rf $(@D) && mkdir -p $(@D) && cp -r $(REVIEW_DIR)/src-b2/rtl $(@D)/
	@awk '/read_done <= 1.b0;/ { count++; if (count == 2) \
	  sub(/read_done <= 1.b0;/, "read_done <= state == READ \\&\\& rd_fetch \\&\\& rd_addr == LAST_BEAT;") } \
	  /read_done <= 1.b1;/ { sub(/1.b1/, "1'\''b0") } { print }' \
	  $(REVIEW_DIR)/src-b2/rtl/alp_demod_ctrl.sv > $(@D)/rtl/alp_demod_ctrl.sv
	@[ "$$(diff $(REVIEW_DIR)/src-b2/rtl/alp_demod_ctrl.sv $(@D)/rtl/alp_demod_ctrl.sv | grep -c '^>')" = 2 ] \
	  || { echo "review: the release fault did not change two lines"; exit 1; }
	@touch $@

$(REVIEW_DIR)/fault-phase/applied: $(REVIEW_DIR)/src-b2/applied
	@rm -rf $(@D) && mkdir -p $(@D) && cp -r $(REVIEW_DIR)/src-b2/rtl $(@D)/
	@sed -i 's/^\( *\)overrun <= ev_overrun | (overrun & ~overrun_clear);/\1if (axi_clk_en) overrun <= ev_overrun | (overrun \& ~overrun_clear);/' \
	  $(@D)/rtl/alp_regs.sv
	@[ "$$(diff $(REVIEW_DIR)/src-b2/rtl/alp_regs.sv $(@D)/rtl/alp_regs.sv | grep -c '^>')" = 1 ] \
	  || { echo "review: the phase fault did not change one line"; exit 1; }
	@touch $@

b2-review-slot-fault: $(foreach fault,$(REVIEW_FAULTS),$(REVIEW_DIR)/fault-$(fault)/applied)
	@caught=0; \
	for fault in $(REVIEW_FAULTS); do \
	  obj=$(REVIEW_DIR)/fault-$$fault/obj; \
	  $(MAKE) --no-print-directory REVIEW_ROOT=$(REVIEW_DIR)/fault-$$fault REVIEW_LANE_COUNT=6 \
	    REVIEW_OBJ=$$obj b2-review-build || exit 1; \
	  $$obj/Valp_overrun_slot_tb +verilator+rand+reset+2 +verilator+seed+6 > $$obj/run.log 2>&1 \
	    && status=0 || status=$$?; \
	  if [ "$$(grep -v '^- ' $$obj/run.log | tail -n 1)" != "OVERRUN SLOT PASS" ] \
	      && grep -q '^ERROR' $$obj/run.log; then \
	    echo "review: fault $$fault caught:"; \
	    grep -m2 '^ERROR' $$obj/run.log | sed 's/^/    /'; \
	    caught=$$((caught + 1)); \
	  else \
	    echo "review: fault $$fault MISSED (exit $$status, $$obj/run.log)"; \
	  fi; \
	done; \
	echo "review: $$caught of $(words $(REVIEW_FAULTS)) faults caught"; \
	[ $$caught -eq $(words $(REVIEW_FAULTS)) ]

# Setup slack of the unwrap rounding nets at the slow corner, on A1's routed database with
# A1's 1.0 ns reserve and at the full period that B2 takes, and on B2's routed database.
# Both read the single extraction that each finish stage writes (alp.spef).
REVIEW_TIMING_DIR := $(REVIEW_DIR)/rounding
REVIEW_B2_FINAL ?= build/alp_b2/final

define REVIEW_ROUNDING_TCL
source flow/lib/common.tcl
read_lef $$tech_lef
read_lef $$cell_lef
foreach lef $$sram_lefs {
  read_lef $$lef
}
foreach lib $$slow_libs {
  read_liberty $$lib
}
read_db $$::env(REVIEW_STAGE)/alp.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
read_spef $$::env(REVIEW_STAGE)/alp.spef
puts "stage $$::env(REVIEW_STAGE), reserve $$::env(ROUNDING_RESERVE) ns"
foreach name {u_backend.u_unwrap.round_up u_backend.u_unwrap.tie_now b1_rounding_round_even} {
  set net [get_nets -quiet $$name]
  if {$$net eq ""} {
    continue
  }
  set path [lindex [find_timing_paths -through $$net -path_delay max] 0]
  puts [format "rounding_slack %s %.3f ns to %s" $$name [get_property $$path slack] \
    [get_full_name [get_property $$path endpoint]]]
}
report_checks -to [get_pins {u_backend.u_unwrap.round_up_held*/D}] -path_delay max -fields {cap slew} -digits 3
endef

.PHONY: b2-review-rounding

b2-review-rounding:
	@: $(shell mkdir -p $(REVIEW_TIMING_DIR))
	$(file >$(REVIEW_TIMING_DIR)/rounding.tcl,$(REVIEW_ROUNDING_TCL))
	@test -s $(REVIEW_B2_FINAL)/alp.odb || { echo "review: no routed B2 database in $(REVIEW_B2_FINAL)"; exit 1; }
	@for run in a1:$(A1_DIR)/final:1.0 a1:$(A1_DIR)/final:0 b2:$(REVIEW_B2_FINAL):0; do \
	  name=$${run%%:*}; reserve=$${run##*:}; stage=$$(echo $$run | cut -d: -f2); \
	  log=$(REVIEW_TIMING_DIR)/$${name}_reserve_$$reserve.log; \
	  echo "review: rounding nets of $$name at the slow corner, reserve $$reserve ns"; \
	  DESIGN_SETUP=flow/alp_a1/setup.tcl ROUNDING_RESERVE=$$reserve REVIEW_STAGE=$$stage \
	    $(LAYPNR) -exit $(REVIEW_TIMING_DIR)/rounding.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep '^rounding_slack' $$log || { echo "review: no slack reported in $$log"; exit 1; }; \
	done

# The same bench on B2's routed netlist in poppy, at the design's 6 lanes
# The netlist has no net for the start of scan, so the intake latency comes from the RTL
# run at 6 lanes, and the run's results must equal that run's line for line.
REVIEW_NETLIST ?= build/alp_b2/final/alp.v
REVIEW_CHANGES ?= build/alp_b2/eco/changes.txt
REVIEW_NET_DIR := $(REVIEW_DIR)/netlist
REVIEW_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
REVIEW_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
REVIEW_NET_SOURCES = $(abspath $(REVIEW_NET_DIR))/sg13g2_stdcell.v $(REVIEW_CELLS)/sg13g2_udp.v \
  $(foreach size,512x64 512x32 256x64 256x32,$(REVIEW_SRAMS)/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
  $(REVIEW_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(CURDIR)/tb/cells/sg13g2_slgcp_1.v $(CURDIR)/rtl/alp_pkg.sv
REVIEW_POPPY = $(POPPY) sim +define+FUNCTIONAL +define+ALP_NETLIST -nospecify --timescale 1ns/1ps --threads 4 \
  --top alp_overrun_slot_tb

.PHONY: b2-review-netlist b2-review-netlist-fault

# Run one netlist in a folder: netlist, folder
define review_netlist_run
	@mkdir -p $(2)
	@echo "review: overrun bench on $(1) in the simulator"
	@latency=$$(sed -n 's/^overrun_slot: the intake takes \([0-9]*\) core cycles.*/\1/p' $(REVIEW_DIR)/b2-6/run.log); \
	[ -n "$$latency" ] || { echo "review: no intake latency in $(REVIEW_DIR)/b2-6/run.log"; exit 1; }; \
	start=$$(date +%s); status=0; \
	cd $(2) && $(REVIEW_POPPY) $(REVIEW_NET_SOURCES) $(abspath $(1)) $(CURDIR)/$(REVIEW_TB) +latency=$$latency \
	  > run.log 2>&1 || status=$$?; \
	echo "review: simulation exit $$status in $$(( $$(date +%s) - start )) s, log in $(2)/run.log"
endef

$(REVIEW_NET_DIR)/sg13g2_stdcell.v: $(REVIEW_CELLS)/sg13g2_stdcell.v
	@mkdir -p $(@D)
	@awk '/^module sg13g2_slgcp_1 /{skip=1} !skip{print} skip && /^endmodule/{skip=0}' $< > $@
	@! grep -q 'module sg13g2_slgcp_1' $@

b2-review-netlist: $(REVIEW_NET_DIR)/sg13g2_stdcell.v $(REVIEW_NETLIST)
	@test -s $(REVIEW_DIR)/b2-6/run.log || { echo "review: run make b2-review-slot first"; exit 1; }
	$(call review_netlist_run,$(REVIEW_NETLIST),$(REVIEW_NET_DIR)/b2)
	@grep -c '^ERROR' $(REVIEW_NET_DIR)/b2/run.log > /dev/null && grep -m5 '^ERROR' $(REVIEW_NET_DIR)/b2/run.log || true
	@grep '^overrun_slot:.*\(cycle\|W1C\)' $(REVIEW_NET_DIR)/b2/run.log || true
	@[ "$$(grep -v '^- ' $(REVIEW_NET_DIR)/b2/run.log | tail -n 1)" = "OVERRUN SLOT PASS" ] \
	  || { echo "review: B2 netlist FAIL"; exit 1; }
	@diff <(grep '^overrun_slot:.*\(cycle\|W1C\|READING\)' $(REVIEW_DIR)/b2-6/run.log) \
	  <(grep '^overrun_slot:.*\(cycle\|W1C\|READING\)' $(REVIEW_NET_DIR)/b2/run.log) \
	  && echo "review: B2 netlist pass, every case as on B2's RTL" \
	  || { echo "review: B2 netlist differs from B2's RTL"; exit 1; }

# A copy of the netlist whose flag flop hangs on a copy of the axi_clk gate must fail
$(REVIEW_NET_DIR)/gated/alp.v: $(REVIEW_NETLIST) $(REVIEW_CHANGES)
	@mkdir -p $(@D)
	@flop=$$(awk -F'\t' '$$1 == "overrun" && $$2 ~ /^flag / { split($$2, word, " "); print word[2] }' $(REVIEW_CHANGES)); \
	gclk=$$(grep -A4 'u_axi_gate.u_cell_part1 ' $(REVIEW_NETLIST) | sed -n 's/.*\.GCLK(\([^)]*\)).*/\1/p' | head -n 1); \
	[ -n "$$flop" ] && [ -n "$$gclk" ] || { echo "review: no flag flop or axi_clk gate copy found"; exit 1; }; \
	echo "review: $$flop clocked from $$gclk in $@"; \
	awk -v flop="$$flop" -v gclk="$$gclk" '$$2 == flop { inside = 1 } \
	  inside && /\.CLK\(/ { sub(/\.CLK\([^)]*\)/, ".CLK(" gclk ")"); inside = 0 } { print }' $< > $@
	@[ "$$(diff $(REVIEW_NETLIST) $@ | grep -c '^>')" = 1 ] || { echo "review: the gated copy changed other lines"; exit 1; }

b2-review-netlist-fault: $(REVIEW_NET_DIR)/sg13g2_stdcell.v $(REVIEW_NET_DIR)/gated/alp.v
	$(call review_netlist_run,$(REVIEW_NET_DIR)/gated/alp.v,$(REVIEW_NET_DIR)/gated)
	@if [ "$$(grep -v '^- ' $(REVIEW_NET_DIR)/gated/run.log | tail -n 1)" != "OVERRUN SLOT PASS" ] \
	    && grep -q '^ERROR' $(REVIEW_NET_DIR)/gated/run.log; then \
	  echo "review: the gated flag flop is caught:"; grep -m3 '^ERROR' $(REVIEW_NET_DIR)/gated/run.log | sed 's/^/    /'; \
	else \
	  echo "review: the gated flag flop MISSED"; exit 1; \
	fi

# Clock report of A1's and B2's routed databases at three corners, each extracted into a
# folder of the review, so that B2's skew and SRAM local skew can be set against A1's, and
# the spare report of both
REVIEW_CLOCK_DIR := $(REVIEW_DIR)/clock

.PHONY: b2-review-clock

b2-review-clock:
	@test -s $(REVIEW_B2_FINAL)/alp.odb || { echo "review: no routed B2 database in $(REVIEW_B2_FINAL)"; exit 1; }
	@status=0; \
	for run in a1:$(A1_DIR)/final b2:$(REVIEW_B2_FINAL); do \
	  name=$${run%%:*}; stage=$${run#*:}; \
	  mkdir -p $(REVIEW_CLOCK_DIR)/$$name; \
	  ln -sf $(abspath $$stage)/alp.odb $(REVIEW_CLOCK_DIR)/$$name/alp.odb; \
	  for corner in slow typ fast; do \
	    log=$(REVIEW_CLOCK_DIR)/$$name/clock_$$corner.log; \
	    echo "review: clock report of $$name at $$corner"; \
	    REPORT_STAGE=$$name CLOCK_CORNER=$$corner DESIGN_SETUP=flow/alp_a1/setup.tcl PNR_DIR=$(REVIEW_CLOCK_DIR) \
	      $(LAYPNR) -exit scripts/clock_report.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(insertion_ns|skew_ns|register_skew_ns|sram_local_skew_ns)_[a-z]* |^MISS' $$log || status=1; \
	  done; \
	done; \
	for name in a1 b2; do \
	  REPORT_STAGE=$$name DESIGN_SETUP=flow/alp_a1/setup.tcl PNR_DIR=$(REVIEW_CLOCK_DIR) \
	    $(LAYPNR) -exit scripts/spare_report.tcl > $(REVIEW_CLOCK_DIR)/$$name/spares.log 2>&1 || status=1; \
	  echo "review: spare report of $$name:" $$(grep -E '^(spare_reach_um|spare_flops_on_leaves|spare_flops_in_chains|misses) ' \
	    $(REVIEW_CLOCK_DIR)/$$name/spares.log); \
	done; \
	for corner in slow typ fast; do \
	  for figure in insertion_ns skew_ns sram_local_skew_ns; do \
	    a1=$$(awk -v key=$${figure}_$$corner '$$1 == key { print $$2 }' $(REVIEW_CLOCK_DIR)/a1/clock_$$corner.log); \
	    b2=$$(awk -v key=$${figure}_$$corner '$$1 == key { print $$2 }' $(REVIEW_CLOCK_DIR)/b2/clock_$$corner.log); \
	    echo "review: $$figure at $$corner: A1 $$a1, B2 $$b2"; \
	  done; \
	done; \
	exit $$status

# Every net that B2's ECO drives or reroutes, on A1's and B2's routed databases: setup and the
# worst slew at the slow corner, hold at the fast corner, and the worst slacks of the design
define REVIEW_ECO_NETS_TCL
source flow/lib/common.tcl
set corner $$::env(REVIEW_CORNER)
read_lef $$tech_lef
read_lef $$cell_lef
foreach lef $$sram_lefs {
  read_lef $$lef
}
foreach lib [set $${corner}_libs] {
  read_liberty $$lib
}
read_db $$::env(REVIEW_STAGE)/alp.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
read_spef $$::env(REVIEW_STAGE)/alp.spef
set delay [expr {$$corner eq "slow" ? "max" : "min"}]
puts [format "design %s worst_%s_slack %.3f" $$corner $$delay [sta::worst_slack -$$delay]]
foreach name [split [string trim $$::env(REVIEW_NETS)]] {
  set net [get_nets -quiet $$name]
  if {$$net eq ""} {
    puts "eco_net $$corner $$name absent"
    continue
  }
  set path [lindex [find_timing_paths -through $$net -path_delay $$delay] 0]
  set slack [expr {$$path eq "" ? "none" : [format %.3f [get_property $$path slack]]}]
  set slew 0.0
  foreach pin [get_pins -quiet -of_objects $$net] {
    set value [get_property $$pin slew_max]
    if {[string is double -strict $$value] && $$value > $$slew} {
      set slew $$value
    }
  }
  puts [format "eco_net %s %s %s_slack %s slew %.3f" $$corner $$name $$delay $$slack $$slew]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
endef

.PHONY: b2-review-eco-nets

# Nets of the change list that are neither ties nor spare outputs
REVIEW_ROUTED = awk -F'\t' '$$1 == "route" && $$2 !~ /^spare_.*_(low|high)$$/ { print $$2 }' $(REVIEW_CHANGES)

b2-review-eco-nets:
	@: $(shell mkdir -p $(REVIEW_TIMING_DIR))
	$(file >$(REVIEW_TIMING_DIR)/eco_nets.tcl,$(REVIEW_ECO_NETS_TCL))
	@test -s $(REVIEW_B2_FINAL)/alp.odb || { echo "review: no routed B2 database in $(REVIEW_B2_FINAL)"; exit 1; }
	@nets=$$($(REVIEW_ROUTED) | tr '\n' ' '); [ -n "$$nets" ] || { echo "review: no routed nets in $(REVIEW_CHANGES)"; exit 1; }; \
	for run in a1:$(A1_DIR)/final b2:$(REVIEW_B2_FINAL); do for corner in slow fast; do \
	  name=$${run%%:*}; stage=$${run#*:}; log=$(REVIEW_TIMING_DIR)/eco_nets_$${name}_$$corner.log; \
	  DESIGN_SETUP=flow/alp_a1/setup.tcl ROUNDING_RESERVE=0 REVIEW_CORNER=$$corner REVIEW_STAGE=$$stage REVIEW_NETS="$$nets" \
	    $(LAYPNR) -exit $(REVIEW_TIMING_DIR)/eco_nets.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  [ $$(grep -c '^eco_net' $$log) -gt 0 ] && grep -q '^design' $$log || { echo "review: nothing reported in $$log"; exit 1; }; \
	  echo "review: $$name at $$corner, $$(grep '^design' $$log | cut -d' ' -f3-), $$(grep -c '_slack [-0-9]' $$log) nets timed," \
	    "$$(grep 'VIOLATED' $$log | grep -c 'spare_\|b1_') violators of slew, capacitance or fanout on the ECO's cells" \
	    "($$(grep -c 'VIOLATED' $$log) in the design, $$(grep 'VIOLATED' $$log | grep -c 'u_macro/A_DOUT') of them SRAM outputs)"; \
	done; done
	@for corner in slow fast; do \
	  join <(grep '^eco_net' $(REVIEW_TIMING_DIR)/eco_nets_a1_$$corner.log | awk '{ print $$3, $$5, $$7 }' | sort) \
	    <(grep '^eco_net' $(REVIEW_TIMING_DIR)/eco_nets_b2_$$corner.log | awk '{ print $$3, $$5, $$7 }' | sort) -a 2 -e absent -o auto \
	    | awk -v corner=$$corner '{ printf "review: %s %-36s slack A1 %-7s B2 %-7s slew A1 %-7s B2 %s\n", corner, $$1, $$2, $$4, $$3, $$5 }'; \
	done

# Clock path of every spare flop of A1's routed database, traced from its clock pin to the
# port through buffers alone
define REVIEW_SPARE_CLOCK_TCL
source flow/lib/common.tcl
read_lef $$tech_lef
read_lef $$cell_lef
foreach lef $$sram_lefs {
  read_lef $$lef
}
read_db $(A1_DIR)/final/alp.odb
set free 0
set other 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^spare_\d+_flop} [$$inst getName]]} {
    continue
  }
  set net [[$$inst findITerm CLK] getNet]
  set root ""
  for {set depth 0} {$$depth < 64 && $$root eq ""} {incr depth} {
    foreach bterm [$$net getBTerms] {
      set root [$$bterm getName]
    }
    if {$$root ne ""} {
      break
    }
    set driver ""
    foreach iterm [$$net getITerms] {
      if {[$$iterm isOutputSignal]} {
        set driver [$$iterm getInst]
      }
    }
    if {$$driver eq "" || ![string match sg13g2_buf* [[$$driver getMaster] getName]]} {
      set root "gated"
      break
    }
    set net [[$$driver findITerm A] getNet]
  }
  if {$$root eq "core_clk"} {
    incr free
  } else {
    incr other
    puts "spare_clock [$$inst getName] $$root"
  }
}
puts "spare_flops_free_running $$free"
puts "spare_flops_other $$other"
endef

.PHONY: b2-review-spare-clocks

b2-review-spare-clocks:
	@: $(shell mkdir -p $(REVIEW_CLOCK_DIR))
	$(file >$(REVIEW_CLOCK_DIR)/spare_clocks.tcl,$(REVIEW_SPARE_CLOCK_TCL))
	@DESIGN_SETUP=flow/alp_a1/setup.tcl $(LAYPNR) -exit $(REVIEW_CLOCK_DIR)/spare_clocks.tcl \
	  > $(REVIEW_CLOCK_DIR)/spare_clocks.log 2>&1 || { tail -20 $(REVIEW_CLOCK_DIR)/spare_clocks.log; exit 1; }
	@grep '^spare_' $(REVIEW_CLOCK_DIR)/spare_clocks.log
	@free=$$(awk '$$1 == "spare_flops_free_running" { print $$2 }' $(REVIEW_CLOCK_DIR)/spare_clocks.log); \
	[ -n "$$free" ] && [ "$$free" -gt 0 ] || { echo "review: no spare flop traced"; exit 1; }

# Scan shift simulation of B2's routed netlist, whose flag flop stays in A1's chains
.PHONY: b2-review-scan

b2-review-scan:
	$(MAKE) --no-print-directory SCAN_NETLIST=$(REVIEW_NETLIST) SCAN_DIR=$(REVIEW_DIR)/scan \
	  SCAN_REPORT=$(A1_DIR)/place/scan_chains.txt scan-sim
