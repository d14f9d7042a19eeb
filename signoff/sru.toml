include = ["signoff/sru.limits.toml", "signoff/sru.sources.toml", "signoff/sru.common.toml"]
design = "design.json"

# the layout's folder, which make takes from BUILD
[vars]
layout = "build/sru"

[files]
synth = "$layout/synth/sru.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# reserved bits of every output beat
[[allow]]
what = "constant_output"
names = ["out_data[43]", "out_data[44]", "out_data[45]", "out_data[46]", "out_data[47]"]
reason = "bits 47:43 of both the pixel beat and the acknowledgment beat are zero up to release 1.3"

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
