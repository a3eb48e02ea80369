# A2's coverage and mutants without the bench run that cannot pass at 6.666 ns
# (signoff/pending), run with --only coverage,mutants outside CI
include = ["signoff/alp_a2.limits.toml", "signoff/alp.common.toml"]
design = "build/alp_a2/design_cover.json"
patience = 3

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
extra_rules = false
