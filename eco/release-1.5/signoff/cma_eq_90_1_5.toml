include = ["signoff/cma_eq_90.limits.toml", "signoff/cma_eq.common.toml"]
name = "cma_eq_90-1.5"
design = "build/eco/design_90.json"

[[mode]]
name = "func"
sdc = ["constraints/cma_eq.sdc"]
vars = { SDC_MODE = "func", CORE_PERIOD = "11.111" }

[[mode]]
name = "shift"
sdc = ["constraints/cma_eq.sdc"]
vars = { SDC_MODE = "shift" }

# the logical eco netlist (make eco-reference): the 1.4 synthesized netlist with the nine spares of the
# decode put in by the procedure that edits the layout, proved equal to the patched RTL
[files]
synth = "build/eco/reference/cma_eq.v"
def = "build/flow/metal/final.def"
gds = "build/flow/metal/final.gds"

# a metal-only change on the routed 1.4 layout
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "release 1.5 rewires spare cells of the 1.4 layout in metal alone"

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

# the eco stage's own list: 13 nets whose pins changed and 9 new nets
[[goal]]
figure = "nets_rerouted"
max = 22
