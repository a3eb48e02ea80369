# alp A1 layout settings

# A1 keeps A0's kit, floorplan, grid and placement settings
source flow/alp/setup.tcl
set build_dir build/alp_a1
set netlist $build_dir/synth/alp.v
if {[info exists ::env(PNR_DIR)]} { set build_dir $::env(PNR_DIR) }
if {[info exists ::env(PNR_NETLIST)]} { set netlist $::env(PNR_NETLIST) }
