# Hand-off timing view of one corner and mode

source [file join [file dirname [info script]] .. lib common.tcl]
if {[info exists ::env(HANDOFF_THREADS)]} {
  set_thread_count $::env(HANDOFF_THREADS)
}
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)
switch $corner {
  slow { set libs $slow_libs }
  typ { set libs $typ_libs }
  fast { set libs $fast_libs }
  default { error "handoff: unknown corner $corner" }
}

# Read the database at this corner alone
# With several corners loaded, the fast view would get the slow corner's
# clock-to-output delays and hide hold misses at the chip.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)/$design.odb
read_spef $out/${design}_$corner.spef

# Constrain the built tree in this mode
set ::clock_tree_built 1
set ::env(MODE) $mode
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
say [format "handoff: %s at %s, worst setup slack %.3f ns, hold %.3f ns" $mode $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Report the mean clock arrival that the port budgets count from
foreach clock [all_clocks] {
  say [format "handoff: %s mean arrival %.3f ns at %s" [get_name $clock] [mean_clock_arrival [get_name $clock]] $corner]
}

# List the ports with a timed path, which the view must carry
set timed {}
foreach port [get_ports *] {
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay min_max]
  } else {
    set paths [find_timing_paths -to $port -path_delay min_max]
  }
  if {[llength $paths] > 0} {
    lappend timed [get_full_name $port]
  }
}
set handle [open $out/work/timed_${mode}_$corner.txt w]
puts $handle [join [lsort $timed] \n]
close $handle
say "handoff: [llength $timed] ports with a timed path"

# Write the view
set started [clock milliseconds]
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $out/${design}_${mode}_$corner.lib
say [format "handoff: wrote %s in %.1f s" $out/${design}_${mode}_$corner.lib [expr {([clock milliseconds] - $started) / 1000.0}]]

# Read the view back to prove that the timer takes it
read_liberty $out/${design}_${mode}_$corner.lib
set model [get_lib_cells ${design}_${mode}_$corner/$design]
if {[llength $model] != 1} {
  say "handoff: the timer finds no cell $design in $out/${design}_${mode}_$corner.lib"
  exit 1
}
say "handoff: read back ${design}_${mode}_$corner/$design with [llength [get_lib_pins ${design}_${mode}_$corner/$design/*]] pins"
