include = ["signoff/alp.limits.toml", "signoff/alp.common.toml"]
design = "$b2_design"
patience = 3

[vars]
# Description of B2's RTL copy and its bench, written with the patches
b2_design = "build/alp_b2/design.json"

[files]
synth = "build/alp_b2/synth/alp.v"
def = "build/alp_b2/final/alp.def"
gds = "build/alp_b2/final/alp.gds"

# B2 is a metal-only change on A1's final layout
[frozen]
start = "build/alp_a1/final/alp.def"
keep = ["ports", "pins", "outline", "placement", "clock_tree", "base_layers"]

# No cell may be added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# A1's own goal holds for B2 on the same workload, mode and corner
[[goal]]
figure = "power_mw"
max = 58.0

# Each change uses at most 30 spare cells, and no cell, pin, supply or clock
# net differs from A1 but for the rewired pins (make b2-gates). A moved cell
# must fail that count.
[[fault]]
name = "b2_moved_cell"
build = "python3 scripts/b1_move_cell.py build/alp_b2/final/alp.def build/alp_b2/final/alp.def"
command = "python3 scripts/b1_compare.py build/alp_a1/final/alp.def build/alp_b2/final/alp.def --changes rounding overrun"
says = "cells moved"
needs = ["build/alp_a1/final/alp.def", "build/alp_b2/final/alp.def"]

# The layers below Metal1 equal A1's (make b2-xor). A moved cell must show
# in the XOR.
[[fault]]
name = "b2_base_layers"
build = "python3 scripts/b1_move_cell.py build/alp_b2/final/alp.gds build/alp_b2/final/alp.gds"
command = "python3 scripts/b1_xor.py build/alp_a1/final/alp.gds build/alp_b2/final/alp.gds"
says = "b1 xor: FAIL"
needs = ["build/alp_a1/final/alp.gds", "build/alp_b2/final/alp.gds"]

# B2's spare gate spends the unwrap rounding reserve that A1 keeps, so B2 is
# timed at the full clock period there, as B1 is
[[mode]]
name = "func"
sdc = ["constraints/alp.sdc"]
vars = { MODE = "func", ROUNDING_RESERVE = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/alp.sdc"]
vars = { MODE = "shift", ROUNDING_RESERVE = "0" }

[decks]
# The kit's extra rules run on one core and take over an hour at this size;
# a release run leaves them out above 10,000 cells as well.
extra_rules = false
