# alp A1 clock structure

source flow/alp/clock.tcl

# Clock gates
# A copy of size 1 into eight registers over 80 um gave 152 ps of slew at the
# typical corner, over the limit of 150, so a copy takes six within 60 um.
set gate_fanout 6

# Tree below the taps
# Cells of size 16 only add internal power on leaves of at most seven loads.
set tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# SRAM read clusters behind their gates
# A gate copy drives at most three read registers over about 40 um. Copies
# of four over longer wires ended up to 0.05 ns after the rest of their SRAM.
set sram_gate_leaf_size 3
set sram_gate_leaf_span 40.0

# Routing moved the leads of these trees by up to 0.025 ns either way from
# the clock stage's estimate at the slow corner, so the trim keeps them that
# far inside the window and centres them below its middle.
set sram_gate_lead_margin 0.025
set sram_gate_lead_aim 0.045

# Clock gates against the latest sink
# A pad only delays a gate's clock pin, and the smallest buffer does that at
# the least power. A1's routed trees read 0.47 to 0.52 ns of skew at the
# slow corner with an aim of 0.5 ns and hundreds of pads, so the aim leaves
# 0.05 ns of the 0.6 ns limit to routing.
set gate_pad_cell sg13g2_buf_1
set gate_skew_aim 0.55
