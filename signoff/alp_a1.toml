include = ["signoff/alp.limits.toml", "signoff/alp.common.toml"]
design = "$a1_design"
patience = 3

[vars]
# Description of the A1 copy of the RTL with A0's bench, written with the patches
a1_design = "build/alp_a1/design.json"

[files]
synth = "build/alp_a1/synth/alp.v"
def = "build/alp_a1/final/alp.def"
gds = "build/alp_a1/final/alp.gds"

[[mode]]
name = "func"
sdc = ["constraints/alp.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/alp.sdc"]
vars = { MODE = "shift" }

[decks]
# The kit's extra rules run on one core and take over an hour at this size;
# a release run leaves them out above 10,000 cells as well.
extra_rules = false

# A1's own goal: 20% below A0's 72.6 mW on the same workload, mode and corner
[[goal]]
figure = "power_mw"
max = 58.0
