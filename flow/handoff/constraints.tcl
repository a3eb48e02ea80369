# Hand-off constraints of one mode

source [file join [file dirname [info script]] .. lib common.tcl]
if {[info exists ::env(HANDOFF_THREADS)]} {
  set_thread_count $::env(HANDOFF_THREADS)
}
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)

# Read the database with ideal clocks
# Before the tree, every port delay counts from the clock edge itself rather
# than from a register inside the block, which the chip cannot name.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach lib $typ_libs {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)/$design.odb
set ::env(MODE) $mode
foreach sdc $sdc_files {
  read_sdc $sdc
}

# Write the resolved constraints
write_sdc -digits 4 $out/${design}_$mode.sdc
say "handoff: wrote $out/${design}_$mode.sdc"
