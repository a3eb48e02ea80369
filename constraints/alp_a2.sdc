# alp A2 timing constraints

# MODE is func or shift for sign-off. Without it the file gives the layout
# flow's view: functional clocks with scan_en left free, so that the flow also
# repairs hold on the shift paths.
if {[info exists ::MODE]} {
  set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "alp.sdc: unknown MODE '$mode'"
}

# Periods
if {$mode eq "shift"} {
  set core_period 50.0
  set adc_period 50.0
} else {
  set core_period 6.666
  set adc_period 40.0
}

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Sample clock
create_clock -name adc_clk -period $adc_period [get_ports adc_clk]

# Register clock
# The gate in u_clk_rst passes every other core_clk pulse, as axi_clk_en
# selects them. In shift mode test_mode holds the gate open, so the AXI
# registers then run on core_clk itself and no divided clock exists.
if {$mode ne "shift"} {
  set axi_gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *u_axi_gate*]
  create_generated_clock -name axi_clk -source [get_ports core_clk] -edges {1 2 5} \
    [get_pins -of_objects $axi_gate -filter "direction == output"]
}

# Margins on every clock
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test pins
# Sign-off holds both test inputs in each mode. The flow leaves scan_en free
# so that the shift paths are timed beside the functional ones.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} elseif {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk adc_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports -filter "direction == output" {axi_* irq}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set resets [get_ports {rst_core_n rst_adc_n rst_axi_n}]

if {$mode eq "shift"} {
  # Shift ports
  set core_outside [at_mean_arrival core_clk]
  set adc_outside [at_mean_arrival adc_clk]
  set core_inputs [get_ports -filter "direction == input" {axi_* res_ready scan_in*}]
  set core_outputs [all_outputs]
  set adc_inputs [get_ports {adc_valid adc_sos adc_data* adc_pos*}]
  set_input_delay {*}$core_outside -max 15.0 $core_inputs
  set_input_delay {*}$core_outside -min 0.0 $core_inputs
  set_input_delay {*}$adc_outside -max 15.0 $adc_inputs
  set_input_delay {*}$adc_outside -min 0.0 $adc_inputs
  set_output_delay {*}$core_outside -max 15.0 $core_outputs
  set_output_delay {*}$core_outside -min 0.0 $core_outputs
} else {
  # Sample stream
  set adc_outside [at_mean_arrival adc_clk]
  set adc_inputs [get_ports {adc_valid adc_sos adc_data* adc_pos*}]
  set_input_delay {*}$adc_outside -max 16.0 $adc_inputs
  set_input_delay {*}$adc_outside -min 0.0 $adc_inputs

  # Result port and clock enable
  set core_outside [at_mean_arrival core_clk]
  set core_inputs [get_ports {res_ready axi_clk_en}]
  set core_outputs [get_ports {res_valid res_data*}]
  set_input_delay {*}$core_outside -max 3.5 $core_inputs
  set_input_delay {*}$core_outside -min 0.0 $core_inputs
  set_output_delay {*}$core_outside -max 3.5 $core_outputs
  set_output_delay {*}$core_outside -min 0.0 $core_outputs

  # Scan ports
  set scan_inputs [get_ports scan_in*]
  if {$mode eq "flow"} {
    lappend scan_inputs [get_ports scan_en]
  }
  set scan_outputs [get_ports scan_out*]
  set_input_delay {*}$core_outside -max 3.3 $scan_inputs
  set_input_delay {*}$core_outside -min 0.0 $scan_inputs
  set_output_delay {*}$core_outside -max 3.3 $scan_outputs
  set_output_delay {*}$core_outside -min 0.0 $scan_outputs

  # Host interface and interrupt
  set axi_outside [at_mean_arrival axi_clk]
  set axi_ports {axi_aw* axi_w* axi_b* axi_ar* axi_r* irq}
  set axi_inputs [get_ports -filter "direction == input" $axi_ports]
  set axi_outputs [get_ports -filter "direction == output" $axi_ports]
  set_input_delay {*}$axi_outside -max 7.8 $axi_inputs
  set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
  set_output_delay {*}$axi_outside -max 7.8 $axi_outputs
  set_output_delay {*}$axi_outside -min 0.0 $axi_outputs
}

# Asynchronous resets
# Each reset asserts asynchronously and is released through a synchroniser
# (or held by the tester in shift mode), so the pin keeps only a bound of one
# core period and no hold check.
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Response valids in reset
# axi_bvalid and axi_rvalid are also gated by the rst_axi_n pin itself, so that
# they fall as soon as the host asserts that reset. The path has no clock, and
# the host, which drives the reset, ignores both signals while it is low.
set_false_path -from [get_ports rst_axi_n] -to [get_ports {axi_bvalid axi_rvalid}]

# SRAM reads
# A read takes 6.42 to 6.73 ns from the SRAM clock at the slow corner, which
# with derate, uncertainty and setup does not fit in one 6.666 ns cycle. Every
# SRAM is read at most every other cycle, with no access in the cycle after a
# read, and its read registers load at the second edge after the read edge
# only, so each read is timed over two cycles and held at the read edge. The
# RTL asserts both rules in every simulation. Each exception runs from one
# SRAM to the read registers of its own unit.
if {$mode ne "shift"} {
  set sram_reads {
    u_banks.u_s0.u_macro u_banks.pin_data*
    u_banks.u_s1.u_macro u_banks.pin_data*
    u_banks.u_s2.u_macro u_banks.pin_data*
    u_banks.u_s3.u_macro u_banks.pin_data*
    u_banks.u_s4.u_macro u_banks.pin_data*
    u_banks.u_s5.u_macro u_banks.pin_data*
    u_banks.u_s6.u_macro u_banks.pin_data*
    u_banks.u_s7.u_macro u_banks.pin_data*
    u_banks.u_p0.u_macro u_banks.pin_pos*
    u_banks.u_p1.u_macro u_banks.pin_pos*
    u_recipe.u_r.u_macro u_recipe.pin_data*
    u_queue.u_q.u_macro  u_queue.res_data*
  }
  foreach {sram registers} $sram_reads {
    set_multicycle_path -setup 2 -from [get_cells $sram] -to [get_cells $registers]
    set_multicycle_path -hold 1 -from [get_cells $sram] -to [get_cells $registers]
  }
}

# Sample FIFO crossing
# The Gray pointers pass two-flop synchronisers, and the FIFO words are read
# only behind the synchronised write pointer. Bound both directions to one
# core period to keep pointer bits within a cycle of each other.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]

# Scan inputs into the sample registers
# scan_in reaches the two adc_clk chains only through the scan input of
# their first flop, which takes it only while scan_en is high. That is shift
# mode, where every clock runs at 50 ns and the shift budgets time the path.
# Outside it the crossing keeps a bound of two core periods in place of one,
# because the 3.3 ns port budget and the mean clock arrival leave under
# 0.8 ns for the wire from the west edge to the intake.
if {$mode ne "shift"} {
  set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks adc_clk]
}

# Shift enable into the sample registers
# In the flow's view scan_en is free, so its paths to the adc_clk registers
# would meet the one-period crossing bound above. Those paths exist only while
# shifting, where every clock runs at 50 ns and sign-off's shift mode times
# them, so the flow keeps only their hold check.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en] -to [get_clocks adc_clk]
}

# Unwrap rounding reserve
# The rounding bits of the first unwrap cycle keep 1.0 ns of setup slack for
# the B1 metal-only change, which puts a few spare gates between the tie net
# and the round-up register. The bound is set through the nets rather than
# to the registers, so that the enable path of the unwrap registers stays free
# of exceptions and keeps its clock gate.
# B1 spends the reserve on its spare gate, so its sign-off sets
# ROUNDING_RESERVE to 0 and times the path at the full clock period.
set rounding_reserve 1.0
if {[info exists ::env(ROUNDING_RESERVE)]} {
  set rounding_reserve $::env(ROUNDING_RESERVE)
}
if {$rounding_reserve > 0} {
  set rounding_nets [get_nets {u_backend.u_unwrap.tie_now u_backend.u_unwrap.round_up}]
  set_max_delay [expr {$core_period - $rounding_reserve}] -through $rounding_nets
}
