# Constraints for the timing views

# Drop every set_driving_cell command and keep the rest word for word.
# write_timing_model would count the clock port's driver into every arc, so
# the chip would see hold at the block's inputs as better than it is.
if {[llength $argv] != 2} {
  puts stderr "usage: tclsh view_sdc.tcl INPUT.sdc OUTPUT.sdc"
  exit 2
}
lassign $argv source target

set handle [open $source]
set lines [split [read $handle] \n]
close $handle

# Join continued lines into whole commands
set kept {}
set dropped 0
set command ""
foreach line $lines {
  append command $line \n
  if {![info complete $command] || [regexp {\\\n$} $command]} {
    continue
  }
  if {[regexp {^\s*set_driving_cell\M} $command]} {
    incr dropped
  } else {
    append kept $command
  }
  set command ""
}
if {$command ne ""} {
  puts stderr "view_sdc: $source ends inside a command"
  exit 1
}
if {$dropped == 0} {
  puts stderr "view_sdc: no set_driving_cell in $source"
  exit 1
}
if {[regexp {\mset_driving_cell\M} $kept]} {
  puts stderr "view_sdc: a set_driving_cell inside a block of $source is left; move it to a line of its own"
  exit 1
}

set handle [open $target w]
puts -nonewline $handle [string range $kept 0 end-1]
close $handle
puts "view_sdc: wrote $target without $dropped set_driving_cell commands"
