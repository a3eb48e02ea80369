# B2 respin of A1

# B2 takes B1's changes as a metal-only respin of A1's final layout. It runs
# B1's targets with A1's patches under B1's, A1's synthesis choices, A1's
# layout settings and A1's routed database as the start. The layout stages
# land in build/alp_b2/eco and build/alp_b2/final.
B2_DIR ?= build/alp_b2
B2_VARS = B1_DIR=$(B2_DIR) B1_BASE_PATCHES="$(A1_PATCHES)" B1_BASE_SYNTH=$(A1_DIR)/synth \
  B1_START=$(A1_DIR)/final/alp.odb PNR_DIR=$(patsubst %/,%,$(dir $(B2_DIR))) B1_STAGE=$(notdir $(B2_DIR)) \
  PNR_DESIGN_DIR=flow/alp_a1 B1_EQ_FOLD='$(A1_EQ_FOLD)'
B2_RTL_FILES = $(addprefix $(B2_DIR)/src/rtl/,$(notdir $(RTL_FILES)))

.PHONY: b2 b2-src b2-eco b2-gates b2-xor b2-faults b2-equivalence b2-equivalence-final b2-bench b2-checks

# Build B2 to GDS and prove it
b2:
	$(MAKE) --no-print-directory $(B2_VARS) b1

b2-src b2-eco b2-gates b2-xor b2-faults b2-equivalence b2-equivalence-final b2-bench: b2-%:
	$(MAKE) --no-print-directory $(B2_VARS) b1-$*

# The project's own checks on B2, as on A1
B2_CHECK_VARS = SIM_RTL="$(B2_RTL_FILES)" SIM_DIR=$(B2_DIR)/sim-checks
b2-checks:
	$(MAKE) --no-print-directory $(B2_VARS) CLOCK_STAGE=$(notdir $(B2_DIR))/final clock-report spare-report
	$(MAKE) --no-print-directory SCAN_NETLIST=$(B2_DIR)/final/alp.v SCAN_DIR=$(B2_DIR)/scan \
	  SCAN_REPORT=$(A1_DIR)/place/scan_chains.txt scan-sim
	$(MAKE) --no-print-directory $(B2_CHECK_VARS) xcheck
	$(MAKE) --no-print-directory $(B2_CHECK_VARS) REGS_RTL="$(filter %/alp_pkg.sv %/alp_regs.sv,$(B2_RTL_FILES))" \
	  REGS_TB=$(B2_DIR)/src/tb/alp_regs_tb.sv regs-sim
	$(MAKE) --no-print-directory $(B2_CHECK_VARS) XCHECK_NETLIST=$(B2_DIR)/final/alp.v \
	  XCHECK_DIR=$(B2_DIR)/xcheck-netlist xcheck
