include = ["signoff/sru.limits.toml", "signoff/sru.sources.toml", "signoff/sru.common.toml"]
design = "eco/frame_end.json"

# release 1.4: the frame-end flag on out_data[43], a metal-only change on release 1.3's final database
[vars]
layout = "build/sru_frame_end"
base = "build/sru_spare"

[files]
synth = "$layout/synth/sru.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# reserved bits of every output beat
[[allow]]
what = "constant_output"
names = ["out_data[44]", "out_data[45]", "out_data[46]", "out_data[47]"]
reason = "bits 47:44 of both the pixel beat and the acknowledgment beat are zero; bit 43 carries the frame-end flag from release 1.4"

[frozen]
start = "$base/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M8", "M9"]
reason = "a metal-only change on the taped-out base layers: the same cells in the same places, fillers and ties included; signals on M2 to M7, and M8 and M9 untouched; M1 is not listed, because the check counts every new V1 cut onto a cell pin as an M1 change, and the project's metal-only check holds M1 outside those cuts' landings; logic is not kept, since the change connects spare cells into working logic and changes the function, which equivalence with the release 1.4 RTL holds"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# release 1.4's hand-off abstract and models, equal to those that make frame-end-handoff builds
[[rebuilt]]
committed = "views/sru.lef"
built = "$layout/handoff/sru.lef"

[[rebuilt]]
committed = "views/sru_ss.lib"
built = "$layout/handoff/sru_ss.lib"

[[rebuilt]]
committed = "views/sru_ff.lib"
built = "$layout/handoff/sru_ff.lib"
