# Placement stage

source [file join [file dirname [info script]] common.tcl]
source $flow_lib_dir/scan.tcl
source $flow_lib_dir/spares.tcl
set out [stage_dir place]
set started [clock seconds]

# Read the power grid stage
read_kit
read_db $build_dir/pdn/$design.odb
read_constraints $flow_mode
set_routing_layers -signal $signal_layers

# Place globally at the real clock
say "place: global placement"
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Legalise, then add spare clusters within reach of every cell
# The clusters stay fixed through this stage's legalisation, so that each
# keeps the place that its reach was worked out for.
detailed_placement
insert_spares $spare_pitch $spare_place_reach core_clk scan_en

# Stitch the scan chains by location
say "place: stitching $scan_chain_count chains"
scan_stitch $scan_chain_count
global_connect

# Put a buffer on every data port, scan ports included
# Sign-off wants a buffer between each switching port and the logic.
buffer_ports -inputs -outputs

# Buffer scan_en and the long chain wires
# -case_ports builds the scan_en tree in whichever mode the SDC holds it constant.
estimate_parasitics -placement
repair_design -case_ports

# Legalise, then improve for timing
say "place: detailed placement"
detailed_placement
improve_placement -random_seed $place_seed
estimate_parasitics -placement
repair_design -case_ports

# Cover cells that the repairs placed beyond every cluster's reach
set before [llength [spare_centres]]
insert_spares 0 $spare_place_reach core_clk scan_en
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^spare_([0-9]+)_flop} [$inst getName] - number] && [scan $number %d] >= $before} {
    splice_flop $inst
  }
}
global_connect
detailed_placement
check_placement
release_spares

save_stage place
write_chain_report $scan_chain_count $out/scan_chains.txt

# Route globally to judge congestion
say "place: global route for congestion"
global_route -allow_congestion -congestion_report_file $out/congestion_markers.rpt -verbose
say "place: done in [expr {[clock seconds] - $started}] s"
