include = ["signoff/sru.limits.toml", "signoff/sru.sources.toml", "signoff/sru.common.toml"]
design = "design.json"

# the layout's folder, which make takes from BUILD
[vars]
layout = "build/sru"

[files]
synth = "$layout/synth/sru.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# committed abstract and models, equal to those that make handoff builds from the routed layout
[[rebuilt]]
committed = "views/release-1.1/sru.lef"
built = "$layout/handoff/sru.lef"

[[rebuilt]]
committed = "views/release-1.1/sru_ss.lib"
built = "$layout/handoff/sru_ss.lib"

[[rebuilt]]
committed = "views/release-1.1/sru_ff.lib"
built = "$layout/handoff/sru_ff.lib"
