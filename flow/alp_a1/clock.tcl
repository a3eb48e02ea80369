# alp A1 clock structure

source flow/alp/clock.tcl

# Clock gates
# A copy of size 1 into eight registers over 80 um gave 152 ps of slew at the
# typical corner, over the limit of 150, so a copy takes six within 60 um.
set gate_fanout 6

# Tree below the taps
# Cells of size 16 only add internal power on leaves of at most seven loads.
set tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
