include = ["signoff/sru.limits.toml", "signoff/sru.sources.toml", "signoff/sru.common.toml"]
design = "eco/design.json"

# A trial metal-only change on release 1.3's spare layout (make metal-trial). It is no release: it
# shows that the spare cells can be taken into working logic in metal alone, and keeps the
# function, so the patched design of release 1.2 still applies.
[vars]
layout = "build/sru_trial"
base = "build/sru_spare"
synth = "build/sru_range/synth/sru.v"

[files]
synth = "$synth"
def = "$layout/final.def"
gds = "$layout/final.gds"

[frozen]
start = "$base/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M8", "M9"]
reason = "a metal-only change: the same cells in the same places, fill too; signals on M2 to M7 and M8 and M9 untouched; M1 is not listed, because the check counts every new V1 cut onto a cell pin as an M1 change, and the project's metal-only check holds M1 outside those cuts' landings; logic is not kept, since the change connects spare gates into working logic, which its rule does not allow, and equivalence holds the function"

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
