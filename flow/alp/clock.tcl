# alp clock structure

# Root and trunk
# The root buffer sits above the south-west core_clk pin. The trunk runs to
# the core centre with repeaters about every trunk_step microns.
set clock_port core_clk
set root_cell sg13g2_buf_16
set trunk_cell sg13g2_buf_16
set trunk_step 600.0
set trunk_rule clock_trunk
set trunk_layers Metal5-TopMetal1

# Double width and spacing apply on Metal5 alone. TopMetal1 is already 1.64 um
# wide, and any rule on it drove the router off TopMetal1, onto Metal4.
set trunk_rule_layers Metal5

# H-tree of 16 taps, one per tile
set tap_columns 4
set tap_rows 4
set branch_cell sg13g2_buf_16
set tap_cell sg13g2_buf_16

# Tree below the taps
# The kit's fanout limit of 8 holds on clock nets too. Building with 7 leaves
# room on every tree buffer for one more load.
set tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set fanout_limit 8
set tree_fanout 7
set clock_gate_cells {sg13g2_lgcp_1 sg13g2_slgcp_1}
set enable_cell sg13g2_buf_4
set sram_clock_pin A_CLK
set sample_clock_port adc_clk

# Clock gates
# A gate drives its registers with no tree below it. The kit has its gates
# in size 1 only, with about 0.3 ns at the slow corner into eight registers,
# and that delay adds to the skew between the gate and its registers.
set gate_reach 60.0
set gate_fanout 5
set gate_span 60.0

# SRAM read clusters
# Each SRAM clock pin and its read registers share parent buffers, with
# leaves of at most sram_leaf_size registers.
set sram_leaf_cell sg13g2_buf_4
set sram_pin_cell sg13g2_buf_16
set sram_parent_cell sg13g2_buf_16
set sram_leaf_size 8
set sram_leaf_even 0.02

# The SRAM leaf drives a long wire, whose delay shrinks less than the cells'
# at the fast corner: a lead of 12 ps at slow turned into 6 ps behind at
# fast. The trim aims for this lead at the slow corner and half of it at the
# fast one.
set sram_lead_least 0.03

# Balancing of the taps
set pad_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
set pad_least 0.05

# Clock gates against the latest sink
# A gate whose clock pin leads the latest sink by more than gate_skew_aim at
# placement gets gate_pad_cell in front of it. The aim leaves 0.1 ns of the
# skew limit to routing.
set gate_pad_cell sg13g2_buf_2
set gate_skew_aim 0.5
set balance_rounds 8

# Setup margin of timing repair
# Sign-off's extracted parasitics read up to 0.07 ns worse than the flow's own
# view on the lane multipliers, so repair aims above zero.
set setup_margin 0.1

# Margins of the repair on the routed layout
# On the layout of run full4, sign-off read 0.080 ns less setup (0.085 against
# 0.165) and 0.037 ns less hold at the fast corner (0.059 against 0.096, on
# the SRAM data inputs) than this stage's own view, so it aims above both.
set eco_setup_margin 0.2
set eco_hold_margin 0.1

# Long wires on the worst paths of the routed layout
# A net of a single-drive cell on one of the eco_wire_paths worst paths whose
# pins spread over more than eco_wire_um gets eco_wire_cell after its driver.
set eco_wire_paths 300
set eco_wire_um 100.0
set eco_wire_cell sg13g2_buf_4

# Hold margin of timing repair
# The SRAM inputs need it: their hold times at the fast corner leave little
# to the estimates of placement and global routing.
set hold_margin 0.1

# Clock limits
set insertion_limit 3.0
set skew_limit 0.6
set sram_skew_limit 0.1
