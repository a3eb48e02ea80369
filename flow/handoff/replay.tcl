# Hand-off constraints read back

source [file join [file dirname [info script]] .. lib common.tcl]
if {[info exists ::env(HANDOFF_THREADS)]} {
  set_thread_count $::env(HANDOFF_THREADS)
}
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)

# Read the written netlist and constraints alone
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach lib $typ_libs {
  read_liberty $lib
}
read_verilog $out/$design.v
link_design $design
read_spef $out/${design}_typ.spef
read_sdc $out/${design}_$mode.sdc

# Compare the slack with the project's constraints
set handle [open $out/work/slack_$mode.txt]
lassign [read $handle] setup hold
close $handle
set replay_setup [sta::worst_slack -max]
set replay_hold [sta::worst_slack -min]
say [format "handoff: %s read back, worst setup slack %.3f ns, hold %.3f ns at typ" $mode $replay_setup $replay_hold]
if {abs($replay_setup - $setup) > 0.001 || abs($replay_hold - $hold) > 0.001} {
  say [format "handoff: %s.sdc gives %.4f and %.4f ns, the project's constraints %.4f and %.4f" \
    $mode $replay_setup $replay_hold $setup $hold]
  exit 1
}
