patience = 4
include = ["signoff/cma_eq.limits.toml", "signoff/cma_eq.common.toml", "signoff/cma_eq_1_1.frozen.toml"]
name = "cma_eq-1.1"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/cma_eq.v"
def = "build/flow/telemetry/final.def"
gds = "build/flow/telemetry/final.gds"

# bounds from the eco stage's own report (runs/eco.rst): the patch's cells, the read path's 37 gates, and the
# repair, hold and antenna cells; fill and decap put back in the gaps come on top
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "nets_rerouted"
max = 2000
