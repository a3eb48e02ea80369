include = ["signoff/alp_a2.limits.toml", "signoff/alp.common.toml"]
design = "$a2_design"
patience = 3

[vars]
# Description of the A2 copy of the RTL with A0's bench, at A2's clock
a2_design = "build/alp_a2/design.json"

[files]
synth = "build/alp_a2/synth/alp.v"
def = "build/alp_a2/final/alp.def"
gds = "build/alp_a2/final/alp.gds"

[[mode]]
name = "func"
sdc = ["constraints/alp_a2.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/alp_a2.sdc"]
vars = { MODE = "shift" }

[decks]
# The kit's extra rules run on one core and take over an hour at this size;
# a release run leaves them out above 10,000 cells as well.
extra_rules = false

# A2's own goal: A0's 72.6 mW on the same workload, so that the chip's
# supply, package and IR budget stay as they are at 150 MHz
[[goal]]
figure = "power_mw"
max = 72.6
