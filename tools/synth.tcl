# alp synthesis with gatesyn

lassign $argv out_dir num_lanes sdc_file layout
set sources [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {512x64 512x32 256x64 256x32}
puts "synth: NUM_LANES=$num_lanes, $layout netlist from [llength $sources] sources into $out_dir"

set_thread_count 4

# Read the slow corner, cells first because they set the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach size $macros {
  read_liberty $sram_dir/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}

# Bar cells
# The library itself bars the scan clock gate, so free it for inference. Scan
# flops are barred as well because the layout swaps them in.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_sdf*}
unset_dont_use sg13g2_slgcp_1

# Read wire models
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach size $macros {
  read_lef -library $sram_dir/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}

# Keep registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_core_n rst_adc_n rst_axi_n}

# Read the design
read_rtl -top alp -parameter NUM_LANES=$num_lanes {*}$sources

# Keep modules only to name cells by unit
# Logic is still optimised across their borders. The generated clock inside
# u_clk_rst is not found in this form, so the AXI registers are timed on
# core_clk here, and this netlist serves for counting alone.
if {$layout eq "units"} {
  set_keep_hierarchy -all -across
}

# Gate enabled registers of four bits or more
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4

# Keep the SRAM read registers on plain clocks
# Their clock must hang on the same buffer as the SRAM clock pin, which a gate
# in between would delay, and the read leaves at most 0.45 ns at the slow corner.
set_clock_gating -except {u_banks.pin_data* u_banks.pin_pos* u_recipe.pin_data* u_queue.res_data*}

# Aim 0.2 ns short of the period, which the scan multiplexers take later
set_layout_estimate -figures {aim 0.975}

read_sdc -read_dir /opt/signoff $sdc_file

# Time the reset and test pins for clock gating
# Each reset synchroniser passes its pin straight to the register clears when
# test_mode is set. gatesyn keeps that multiplexer despite the case value on
# test_mode, and it infers no clock gate for a register whose clear reads an
# untimed pin or a path under an exception. Here alone the pins are therefore
# timed on core_clk, which is no looser than the bound of one core period that
# the constraints give them.
set reset_pins [get_ports {rst_core_n rst_adc_n rst_axi_n}]
unset_path_exceptions -from $reset_pins
set_input_delay 0.0 -clock core_clk $reset_pins
set_input_delay 0.0 -clock core_clk [get_ports test_mode]

# Keep the constraints' exception on the response valids, which the reset pin
# gates without a clock
set_false_path -from [get_ports rst_axi_n] -to [get_ports {axi_bvalid axi_rvalid}]

# Keep the stages and hints for the equivalence proof
# A respin's synthesis builds the operators as A0's did where they are the
# same (synthesize -like with A0's report_choices), so that the proof of the
# respin's routed netlist, which is A0's logic with spares wired in, against
# its own synthesized netlist does not have to relate two differently built
# multipliers. SYNTH_LIKE names A0's file; A0 is built without it.
set like {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
  set like [list -like $::env(SYNTH_LIKE)]
  puts "synth: operators built like $::env(SYNTH_LIKE)"
}
if {$layout eq "flat"} {
  synthesize -stages $out_dir/stages {*}$like
  write_hints $out_dir/hints
  report_choices > $out_dir/choices.txt
} else {
  synthesize
}

# Report
report_results
report_estimate -path_count 4
report_checks -group_count 10
report_cell_usage -flat
write_register_record -flat $out_dir/registers.tsv

# Write the netlist
write_netlist -flat -paths $out_dir/alp.gates.v
puts "synth: wrote $out_dir/alp.gates.v"
