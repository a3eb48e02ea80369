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

[decks]
extra_rules = true
