# Finishing stage

source [file join [file dirname [info script]] common.tcl]
source $design_dir/clock.tcl
set out [stage_dir final]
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

# Read the repaired routed stage
read_db $build_dir/eco/$design.odb
set ::clock_tree_built 1
read_constraints $flow_mode
set_propagated_clock [all_clocks]

# Fill the rows
# Only plain fill cells: the kit's decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement
set fill_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    incr fill_count
  }
}
say "finish: $fill_count fill cells"

# Check the routes again around the fill
# The router keeps the sound wires it finds and only mends what the fill
# touched, so this also counts the markers left.
file delete $out/drc.rpt
detailed_route -output_drc $out/drc.rpt
if {![file exists $out/drc.rpt]} {
  say "finish: the router wrote no $out/drc.rpt"
  exit 1
}
set handle [open $out/drc.rpt]
set markers [llength [lsearch -all [split [read $handle] \n] "violation type:*"]]
close $handle
say "finish: $markers router markers with fill"

# Save the final database, DEF and netlists
save_stage final
write_verilog -remove_cells $fill_cells $out/$design.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $out/${design}_power.v

# Extract the routed wires for hand-off and timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$design.spef
read_corner_spef $out/$design.spef

# Stream the GDS with the cells' and SRAMs' own layouts
# The technology file gets absolute LEF paths, so that the DEF's vias are
# found wherever it lies.
set kit_gds [list $kit_dir/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach master $sram_masters {
  lappend kit_gds $kit_dir/sg13g2_sram/gds/$master.gds
}
set lyt $out/klayout.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/sg13g2.lyt \
  --output $lyt \
  --lef-files $tech_lef $cell_lef {*}$sram_lefs \
  --reference-dir $out \
  --map-files $platform_dir/sg13g2.map
set stream_log $out/stream.log
# The SRAM layouts hold empty placeholders for their bit-cell kit, which the
# merge would otherwise count as missing layouts.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
if {[catch {
  exec klayout -zz \
    -rd design_name=$design \
    -rd in_def=[file normalize $out/$design.def] \
    -rd in_files=[join $kit_gds " "] \
    -rd seal_file= \
    -rd out_file=[file normalize $out/$design.gds] \
    -rd tech_file=[file normalize $lyt] \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >& $stream_log
} message]} {
  say "finish: GDS stream failed, see $stream_log: $message"
  exit 1
}
set handle [open $stream_log]
set stream_text [read $handle]
close $handle
if {[regexp {\[ERROR\]} $stream_text]} {
  say "finish: GDS stream reported errors, see $stream_log"
  exit 1
}
say "finish: wrote $out/$design.gds ([file size $out/$design.gds] bytes)"

# Report the final timing
set report [open $out/final.rpt w]
puts $report "fill_cells $fill_count"
puts $report "router_markers $markers"
puts $report "gds_bytes [file size $out/$design.gds]"
foreach corner {slow fast} {
  puts $report [format "setup_slack_%s %.3f" $corner [sta::worst_slack -max -scene $corner]]
  puts $report [format "hold_slack_%s %.3f" $corner [sta::worst_slack -min -scene $corner]]
}
close $report
report_checks -path_delay max -group_path_count 5 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 > $out/hold.rpt
say "finish: [string map {\n {, }} [string trim [exec cat $out/final.rpt]]]"
say "finish: done in [expr {[clock seconds] - $started}] s"
