include = ["signoff/cma_eq_90.limits.toml", "signoff/cma_eq.common.toml"]
name = "cma_eq_90"
design = "designs/cma_eq_90.json"

[[mode]]
name = "func"
sdc = ["constraints/cma_eq.sdc"]
vars = { SDC_MODE = "func", CORE_PERIOD = "11.111" }

[[mode]]
name = "shift"
sdc = ["constraints/cma_eq.sdc"]
vars = { SDC_MODE = "shift" }

[files]
synth = "build/flow/synth/cma_eq.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# release 1.6, the compact outline: the bounding box is the notch (1285.70 x 1275.68 um, the neighbour's buffer,
# kept since release 1.0) plus the two legs, at least 1099.86 um (west: a 2 x 2 bank block of 1019.56 um, the
# core margins of 10.12 um and a channel of at least 60 um) and 979.20 um (south: the block's 859.8 um, margins of
# 10.88 um and a strip of about 98 um); 2385.56 x 2254.88 um is 5.379 mm2 at the smallest legs, and the bound
# leaves room for wider strips (flow/outline.tcl, runs/outline-1.6.rst)
[[goal]]
figure = "die_area_um2"
max = 5500000.0
