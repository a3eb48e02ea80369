include = ["signoff/alp.limits.toml", "signoff/alp.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/alp/synth/alp.v"
def = "build/alp/final/alp.def"
gds = "build/alp/final/alp.gds"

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
