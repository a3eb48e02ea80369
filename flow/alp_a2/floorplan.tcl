# alp A2 floorplan

# A2 keeps A1's outline, pins and macro places
source flow/alp_a1/floorplan.tcl
