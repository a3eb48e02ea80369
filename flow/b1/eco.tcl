# B1 metal-only ECO

source [file join [file dirname [info script]] .. lib common.tcl]
source $design_dir/clock.tcl
source [file join [file dirname [info script]] .. lib spares.tcl]
source [file join [file dirname [info script]] patch.tcl]
set b1_dir [file dirname [info script]]

# Write under b1/ of the build folder, or under the stage that a respin of
# another revision names
set b1_stage b1
if {[info exists ::env(B1_STAGE)]} {
  set b1_stage $::env(B1_STAGE)
}
set out [stage_dir $b1_stage/eco]
set started [clock seconds]
set_thread_count 4

set start_db $::env(B1_START)
set changes $::env(B1_CHANGES)
source $::env(B1_ANCHORS)
source $::env(B1_SHADOWED)

# Read the kit and A0's final database
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_db $start_db
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $trunk_layers
say "b1: read $start_db, changes: $changes"

# Note every cell
set cells_before [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}

# Apply the changes inside one incremental routing session
global_route -start_incremental
foreach change $changes {
  if {![file exists $b1_dir/$change.tcl]} {
    error "b1: no change script $b1_dir/$change.tcl"
  }
  say "b1: change $change"
  source $b1_dir/$change.tcl
}

# Check that no cell was added, moved or resized
set faults 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![dict exists $cells_before $name]} {
    say "b1: cell $name was added"
    incr faults
  } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]} {
    say "b1: cell $name was moved or resized"
    incr faults
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before] || $faults > 0} {
  say "b1: the cells changed, stopping"
  exit 1
}

# Take the wires off every net whose pins changed
set rerouted {}
foreach net $b1_touched {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    say "b1: [$net getName] is a [$net getSigType] net, stopping"
    exit 1
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
say "b1: [llength $rerouted] nets to route: [join $rerouted {, }]"

# Keep the clock tree's wires where they are
# The router moves sound wires to make way for new ones. On the final A0
# layout it moved the leaf clknet_leaf_39_clk_tap_1_3_out off the input of
# a spare inverter under it, which the frozen clock tree forbids. dont_touch
# on the clock nets did not stop that (nor did routing them first), so the
# spares under clock wires are left out (scripts/b1_shadowed.py), and
# b1-gates fails on any clock net whose wires change.
set kept_clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    lappend kept_clock_nets [$net getName]
  }
}
say "b1: [llength $kept_clock_nets] clock nets kept as routed"

# Route the touched nets
global_route -end_incremental
file delete $out/drc.rpt
detailed_route -output_drc $out/drc.rpt -verbose 1
if {![file exists $out/drc.rpt]} {
  say "b1: the router wrote no $out/drc.rpt"
  exit 1
}
set handle [open $out/drc.rpt]
set markers [llength [lsearch -all [split [read $handle] \n] "violation type:*"]]
close $handle
set antennas [check_antennas -report_file $out/antenna.rpt]
say "b1: $markers router markers, $antennas antenna violations"

# Check that every touched net is routed
set open_nets 0
foreach name $rerouted {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    say "b1: $name has no wire"
    incr open_nets
  }
}

# Record the changes
set handle [open $out/changes.txt w]
foreach record $b1_records {
  puts $handle [join $record "\t"]
}
foreach name $rerouted {
  puts $handle "route\t$name"
}
close $handle
set report [open $out/eco.rpt w]
puts $report "changes $changes"
puts $report "spares_used [llength $b1_used]"
puts $report "nets_rerouted [llength $rerouted]"
puts $report "router_markers $markers"
puts $report "antenna_violations $antennas"
puts $report "unrouted_nets $open_nets"
close $report
save_stage $b1_stage/eco
say "b1: [string map {\n {, }} [string trim [exec cat $out/eco.rpt]]]"
say "b1: done in [expr {[clock seconds] - $started}] s"
if {$markers > 0 || $open_nets > 0} {
  exit 1
}
