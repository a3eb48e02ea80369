# Failing setup endpoints by class

source flow/lib/common.tcl

set stage place
if {[info exists ::env(REPORT_STAGE)]} {
  set stage $::env(REPORT_STAGE)
}
set report $build_dir/$stage/endpoint_classes.rpt
if {[info exists ::env(CLASS_REPORT)]} {
  set report $::env(CLASS_REPORT)
}

# Read the stage in the report mode
read_kit
read_db $build_dir/$stage/$design.odb
read_constraints $report_mode
if {$stage eq "place"} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}

# Name the unit of a register or port
# An SRAM start point makes an SRAM read class of its own, named by the
# macro; every other path is classed by the first two levels of its
# endpoint's name.
proc unit_of {name} {
  set name [string trimleft $name "\\"]
  set parts [split $name "./"]
  if {[llength $parts] <= 1} {
    return "ports"
  }
  set units {}
  foreach part [lrange $parts 0 end-1] {
    if {![string match u_* $part]} {
      break
    }
    lappend units $part
    if {[llength $units] == 2} {
      break
    }
  }
  if {$units eq {}} {
    return "top"
  }
  return [join $units .]
}

proc sram_of {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set inst [get_cells -of_objects $pin]
  if {[get_property $inst ref_name] in $::sram_masters} {
    return [get_full_name $inst]
  }
  return ""
}

# Take the worst path to each failing endpoint
say "classes: finding failing endpoints"
set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
set count [llength $paths]
array set class_count {}
array set class_worst {}
array set class_path {}
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set sram [sram_of $start]
  if {$sram ne ""} {
    set class "SRAM read [string map {.u_macro {}} $sram]"
  } else {
    set class "logic [unit_of [get_full_name $end]]"
  }
  set slack [get_property $path slack]
  if {![info exists class_count($class)]} {
    set class_count($class) 0
    set class_worst($class) $slack
    set class_path($class) $path
  }
  incr class_count($class)
  if {$slack < $class_worst($class)} {
    set class_worst($class) $slack
    set class_path($class) $path
  }
}

# Write the table, worst class first
set rows {}
foreach class [array names class_count] {
  lappend rows [list $class $class_count($class) $class_worst($class)]
}
set rows [lsort -real -index 2 $rows]
set handle [open $report w]
puts $handle "stage $stage, mode $report_mode, slow corner"
puts $handle "failing setup endpoints: $count"
puts $handle ""
puts $handle [format "%-44s %9s %9s  %s" class endpoints worst "worst path"]
foreach row $rows {
  lassign $row class number worst
  set path $class_path($class)
  puts $handle [format "%-44s %9d %9.3f  %s -> %s" $class $number $worst \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $handle

# Print each class's worst path in full
sta::redirect_file_append_begin $report
foreach row $rows {
  sta::report_path_ends [list $class_path([lindex $row 0])]
}
sta::redirect_file_end
say "classes: $count failing endpoints in [llength $rows] classes, written to $report"
