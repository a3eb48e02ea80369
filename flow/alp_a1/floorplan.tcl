# alp A1 floorplan

# A1 keeps A0's outline, pins and macro places
source flow/alp/floorplan.tcl
