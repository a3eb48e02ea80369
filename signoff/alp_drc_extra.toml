# The routed block with the kit's extra DRC rules, run once outside CI
include = ["signoff/alp.limits.toml", "signoff/alp.common.toml"]
design = "design.json"
patience = 6

[vars]
layout = "build/alp"

[files]
synth = "$layout/synth/alp.v"
def = "$layout/final/alp.def"
gds = "$layout/final/alp.gds"

[[mode]]
name = "func"
sdc = ["constraints/alp.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/alp.sdc"]
vars = { MODE = "shift" }

[decks]
extra_rules = true
