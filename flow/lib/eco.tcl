# Timing repair on the routed layout

source [file join [file dirname [info script]] common.tcl]
source $design_dir/clock.tcl
set out [stage_dir eco]
set started [clock seconds]

# Read the kit at the slow and fast corners
define_corners slow fast
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}

# Read the routed stage and its extracted wires
read_db $build_dir/route/$design.odb
set ::clock_tree_built 1
read_constraints $flow_mode
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $trunk_layers
read_corner_spef $build_dir/route/$design.spef
set block [ord::get_db_block]

set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
say [format "eco: routed setup %.3f ns, hold %.3f ns" $setup_before $hold_before]

# Note every net's pins and every cell's master
# A net whose pins change, or that touches a resized cell, loses its wires
# below and is routed again.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Repair on the extracted wires, with sign-off's capacitance at each corner
# The margins cover the rest of the gap between these parasitics and
# sign-off's.
global_route -start_incremental

# Buffer long wires behind single-drive cells on the worst paths
# Repair left an o21ai_1 driving a 316 um wire (0.11 pF, 1.3 ns at the slow
# corner) on a lane multiplier path, because each step it tried was taken
# back as costing more area than it gained, also at a higher price of area.
# Each net on a path within eco_setup_margin whose pins spread over more
# than eco_wire_um (half perimeter) and whose driver has drive 1 gets
# eco_wire_cell right after its driver, which then drives the long wire.
set long_wires [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count $eco_wire_paths -endpoint_path_count 1 \
    -slack_max $eco_setup_margin] {
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || ![regexp {_1$} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $long_wires [$net getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [um [$box xMin]]
      lappend ys [um [$box yMin]]
    }
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$spread > $eco_wire_um} {
      dict set long_wires [$net getName] [list $inst $spread]
    }
  }
}
set wire_buffers 0
dict for {name item} $long_wires {
  lassign $item inst spread
  set box [$inst getBBox]
  insert_buffer -buffer_cell $eco_wire_cell -net $name -location [list [um [$box xMin]] [um [$box yMin]]] \
    -buffer_name eco_wire -net_name eco_wire
  incr wire_buffers
  say [format "eco: %s of %s (%s) spreads over %.0f um, buffered" $name [$inst getName] \
    [[$inst getMaster] getName] $spread]
}
say "eco: $wire_buffers long wires buffered"

set_max_fanout $fanout_limit [current_design]
repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin

# Place only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Take the wires off the changed nets
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $masters_before [$inst getName]]
          || [dict get $masters_before [$inst getName]] ne [[$inst getMaster] getName]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $masters_before]}]
say "eco: $added cells added, $changed nets to route again"

# Route the changed nets
global_route -end_incremental
file delete $out/drc.rpt
detailed_route -output_drc $out/drc.rpt -verbose 1
if {![file exists $out/drc.rpt]} {
  say "eco: the router wrote no $out/drc.rpt"
  exit 1
}
set handle [open $out/drc.rpt]
set markers [llength [lsearch -all [split [read $handle] \n] "violation type:*"]]
close $handle
set antennas [check_antennas -report_file $out/antenna.rpt]
save_stage eco

# Report the timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$design.spef
read_corner_spef $out/$design.spef
set report [open $out/eco.rpt w]
puts $report [format "setup_slack_before %.3f" $setup_before]
puts $report [format "hold_slack_before %.3f" $hold_before]
puts $report "long_wires_buffered $wire_buffers"
puts $report "cells_added $added"
puts $report "nets_rerouted $changed"
puts $report "router_markers $markers"
puts $report "antenna_violations $antennas"
foreach corner {slow fast} {
  puts $report [format "setup_slack_%s %.3f" $corner [sta::worst_slack -max -scene $corner]]
  puts $report [format "hold_slack_%s %.3f" $corner [sta::worst_slack -min -scene $corner]]
}
close $report
report_checks -path_delay max -group_path_count 5 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 > $out/hold.rpt
say "eco: [string map {\n {, }} [string trim [exec cat $out/eco.rpt]]]"
say "eco: done in [expr {[clock seconds] - $started}] s"
