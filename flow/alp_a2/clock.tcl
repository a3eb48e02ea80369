# alp A2 clock structure

# A2 keeps A1's tree, gate copies and SRAM read clusters
source flow/alp_a1/clock.tcl
