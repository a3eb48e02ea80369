# alp A1 clock structure

source flow/alp/clock.tcl

# Clock gates
set gate_fanout 8
set gate_span 80.0
set tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# Unit gates
# Each gets a copy on the tap of every tile that holds its loads, with a tree
# of its own below.
set unit_gates {u_backend.u_unit_gate.u_cell u_demod.u_unit_gate.u_cell}
