# B1 hand-off views

source [file join [file dirname [info script]] .. lib common.tcl]
set b1_stage b1
if {[info exists ::env(B1_STAGE)]} {
  set b1_stage $::env(B1_STAGE)
}
set out [stage_dir $b1_stage/final]
set started [clock seconds]
set_thread_count 4

# Read the kit and the routed ECO
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_db $build_dir/$b1_stage/eco/$design.odb

# Save the database, DEF and netlists
# The fill cells are A0's and stay in place; only the netlists leave them out.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
save_stage $b1_stage/final
write_verilog -remove_cells $fill_cells $out/$design.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $out/${design}_power.v

# Extract the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$design.spef

# Stream the GDS with the cells' and SRAMs' own layouts, as A0's finish does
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
  say "b1 finish: GDS stream failed, see $stream_log: $message"
  exit 1
}
set handle [open $stream_log]
set stream_text [read $handle]
close $handle
if {[regexp {\[ERROR\]} $stream_text]} {
  say "b1 finish: GDS stream reported errors, see $stream_log"
  exit 1
}
say "b1 finish: wrote $out/$design.gds ([file size $out/$design.gds] bytes)"
say "b1 finish: done in [expr {[clock seconds] - $started}] s"
