# Hand-off constraints of one mode

source [file join [file dirname [info script]] .. lib common.tcl]
if {[info exists ::env(HANDOFF_THREADS)]} {
  set_thread_count $::env(HANDOFF_THREADS)
}
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)

# Read the database at the typical corner
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach lib $typ_libs {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)/$design.odb
read_spef $out/${design}_typ.spef

# Constrain the built tree
# Port delays then name the register clock pin nearest the mean arrival, as
# in sign-off, so the written file needs no helper to give the same timing.
set ::clock_tree_built 1
set ::env(MODE) $mode
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Write the resolved constraints and the slack they give
write_sdc -digits 4 $out/${design}_$mode.sdc
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set handle [open $out/work/slack_$mode.txt w]
puts $handle [format "%.4f %.4f" $setup $hold]
close $handle
say [format "handoff: wrote %s, worst setup slack %.3f ns, hold %.3f ns at typ" $out/${design}_$mode.sdc $setup $hold]
