# alp A2 layout settings

# A2 keeps A1's kit, floorplan, grid and placement settings
source flow/alp_a1/setup.tcl
set build_dir build/alp_a2
set netlist $build_dir/synth/alp.v
set sdc_files {constraints/alp_a2.sdc}
if {[info exists ::env(PNR_DIR)]} { set build_dir $::env(PNR_DIR) }
if {[info exists ::env(PNR_NETLIST)]} { set netlist $::env(PNR_NETLIST) }
if {[info exists ::env(PNR_SDC)]} { set sdc_files $::env(PNR_SDC) }
