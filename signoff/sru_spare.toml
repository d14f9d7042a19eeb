include = ["signoff/sru.limits.toml", "signoff/sru.sources.toml", "signoff/sru.common.toml", "signoff/sru_spare.frozen.toml"]
design = "eco/design.json"

# release 1.3: spare cells on release 1.2's final database
[vars]
layout = "build/sru_spare"
base = "build/sru_range"

[files]
synth = "$base/synth/sru.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# reserved bits of every output beat
[[allow]]
what = "constant_output"
names = ["out_data[43]", "out_data[44]", "out_data[45]", "out_data[46]", "out_data[47]"]
reason = "bits 47:43 of both the pixel beat and the acknowledgment beat are zero up to release 1.3"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# release 1.3's hand-off abstract and models, equal to those that make spare-handoff builds
[[rebuilt]]
committed = "views/release-1.3/sru.lef"
built = "$layout/handoff/sru.lef"

[[rebuilt]]
committed = "views/release-1.3/sru_ss.lib"
built = "$layout/handoff/sru_ss.lib"

[[rebuilt]]
committed = "views/release-1.3/sru_ff.lib"
built = "$layout/handoff/sru_ff.lib"
