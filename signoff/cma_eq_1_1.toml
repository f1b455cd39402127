include = ["signoff/cma_eq.limits.toml", "signoff/cma_eq.common.toml"]
name = "cma_eq-1.1"
design = "build/eco/design.json"

# the logical eco netlist (make eco-reference): 1.0's synthesized netlist with the telemetry cones and
# read path put in by the procedure that edits the layout, proved equal to the patched RTL by make
# equivalence-reference; a resynthesis of the patched RTL rebuilds every lane-filter multiplier, which
# the register-by-register comparison with the routed 1.0 multipliers cannot decide
[files]
synth = "build/eco/reference/cma_eq.v"
def = "build/flow/telemetry/final.def"
gds = "build/flow/telemetry/final.gds"

# the 1.0 layout as the start; fill and decap cells that the eco takes out are not placement changes
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# bounds from the eco stage's own report (runs/eco.rst): cells added are the resynthesized netlist's 381
# new cells, the read path's 69 gates and buffers and the 2 clock buffers (452), plus the 172 repair,
# hold and antenna cells that the stage reports, fill and decap aside (624); nets rerouted are the
# 136 1.0 nets whose pins changed, the new nets, and the neighbours that the router moves with them
# (1,346 in the first sign-off run), with 10% for the router
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 624

[[goal]]
figure = "nets_rerouted"
max = 1500
