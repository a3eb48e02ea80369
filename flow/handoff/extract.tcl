# Hand-off parasitics

source [file join [file dirname [info script]] .. lib common.tcl]
if {[info exists ::env(HANDOFF_THREADS)]} {
  set_thread_count $::env(HANDOFF_THREADS)
}
set layout $::env(HANDOFF_DB)/$design.def
set out $::env(HANDOFF_DIR)
file mkdir $out

# Read the signed-off layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $layout
say "handoff: read $layout"

# Extract the routed wires with the kit's nominal rules
set started [clock milliseconds]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/${design}_typ.spef
say [format "handoff: wrote %s in %.1f s" $out/${design}_typ.spef [expr {([clock milliseconds] - $started) / 1000.0}]]

# Scale the capacitance for the slow and fast corners
# The kit's rules are nominal. Sign-off builds its corners by scaling every
# capacitance by the spread of the kit's other rule sets, 1.12 and 0.88, and
# the views must agree with the timing that it passed.
proc scale_spef {source target factor} {
  set input [open $source rb]
  set output [open $target wb]
  set found 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
      puts $output "*C_UNIT $factor PF"
      set found 1
      break
    }
    if {[string match {\*D_NET*} $line]} {
      break
    }
    puts $output $line
  }
  if {!$found} {
    close $input
    close $output
    error "handoff: no '*C_UNIT 1 PF' line in the header of $source"
  }
  fcopy $input $output
  close $input
  close $output
}

foreach {corner factor} {slow 1.12 fast 0.88} {
  scale_spef $out/${design}_typ.spef $out/${design}_$corner.spef $factor
  say "handoff: wrote $out/${design}_$corner.spef (capacitance x $factor)"
}
