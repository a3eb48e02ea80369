# Routing stage

source [file join [file dirname [info script]] common.tcl]
source $design_dir/clock.tcl
set out [stage_dir route]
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

# Read the clock tree stage
read_db $build_dir/cts/$design.odb
set ::clock_tree_built 1
read_constraints $flow_mode
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $trunk_layers

# Leave room on the lower layers
# Metal2 carries the cell pins and most local wiring. Cutting its global
# capacity and that of Metal3 keeps the detailed router's work short.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_routing_layer 0.15

# Route globally and stop on overflow
say "route: global route"
set stage_time [clock seconds]
if {[catch {global_route -congestion_report_file $out/congestion.rpt -verbose} message]} {
  say "route: global route failed: $message"
  exit 1
}
say "route: global route in [expr {[clock seconds] - $stage_time}] s"

# Repair timing on the global routes
estimate_parasitics -global_routing
set setup_global [sta::worst_slack -max]
set hold_global [sta::worst_slack -min]
say [format "route: at global route setup %.3f ns, hold %.3f ns" $setup_global $hold_global]
set_max_fanout $fanout_limit [current_design]
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin

# Buffer the nets that the timing repair left over the fanout limit
repair_design
detailed_placement
check_placement

# Route again around the repairs, then cure antennas
say "route: global route after repair"
if {[catch {global_route -congestion_report_file $out/congestion_repaired.rpt} message]} {
  say "route: global route failed: $message"
  exit 1
}
estimate_parasitics -global_routing
set setup_repaired [sta::worst_slack -max]
set hold_repaired [sta::worst_slack -min]
say [format "route: after repair setup %.3f ns, hold %.3f ns" $setup_repaired $hold_repaired]
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_placement
global_connect
save_stage global_route

# Route in detail
set route_args {}
if {[info exists ::env(ROUTE_ARGS)]} {
  set route_args $::env(ROUTE_ARGS)
}
say "route: detailed route"
set stage_time [clock seconds]
file delete $out/drc.rpt
detailed_route \
  -output_drc $out/drc.rpt \
  -droute_end_iter 64 \
  -verbose 1 \
  {*}$route_args
say "route: detailed route in [expr {[clock seconds] - $stage_time}] s"
set antennas [check_antennas -report_file $out/antenna.rpt]
save_stage route

# Report the routes and the timing on extracted wires
if {![file exists $out/drc.rpt]} {
  say "route: the router wrote no $out/drc.rpt"
  exit 1
}
set handle [open $out/drc.rpt]
set markers [llength [lsearch -all [split [read $handle] \n] "violation type:*"]]
close $handle
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$design.spef
read_spef $out/$design.spef

# Find the worst hold into the SRAMs
set sram_hold 1e9
foreach inst [sram_insts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_min]
      if {[string is double -strict $slack] && $slack < $sram_hold} {
        set sram_hold $slack
      }
    }
  }
}
set report [open $out/route.rpt w]
puts $report [format "setup_slack_global_route %.3f" $setup_global]
puts $report [format "hold_slack_global_route %.3f" $hold_global]
puts $report [format "setup_slack_repaired %.3f" $setup_repaired]
puts $report [format "hold_slack_repaired %.3f" $hold_repaired]
puts $report "router_markers $markers"
puts $report [format "hold_slack_sram %.3f" $sram_hold]
puts $report "antenna_violations $antennas"
foreach corner {slow fast} {
  puts $report [format "setup_slack_%s %.3f" $corner [sta::worst_slack -max -scene $corner]]
  puts $report [format "hold_slack_%s %.3f" $corner [sta::worst_slack -min -scene $corner]]
}
close $report
report_checks -path_delay max -group_path_count 5 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 > $out/hold.rpt
say "route: [string map {\n {, }} [string trim [exec cat $out/route.rpt]]]"
say "route: done in [expr {[clock seconds] - $started}] s"
