# Hand-off abstract and netlists

source [file join [file dirname [info script]] .. lib common.tcl]
if {[info exists ::env(HANDOFF_THREADS)]} {
  set_thread_count $::env(HANDOFF_THREADS)
}
set database $::env(HANDOFF_DB)/$design.odb
set out $::env(HANDOFF_DIR)
file mkdir $out

# Read the signed-off database
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_db $database
say "handoff: read $database"

# Write the abstract
# Every routing layer is blocked over the whole outline, so the chip reaches
# the signal pins from outside the edge and the supply pins from TopMetal2.
set started [clock milliseconds]
write_abstract_lef -bloat_occupied_layers $out/$design.lef
say [format "handoff: wrote %s in %.1f s" $out/$design.lef [expr {([clock milliseconds] - $started) / 1000.0}]]

# Write the netlists without fill
set started [clock milliseconds]
set fill_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fill_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $fill_cells $out/$design.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $out/${design}_power.v
say [format "handoff: wrote %s and %s in %.1f s" $out/$design.v $out/${design}_power.v \
  [expr {([clock milliseconds] - $started) / 1000.0}]]
