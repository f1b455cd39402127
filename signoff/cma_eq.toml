include = ["signoff/cma_eq.limits.toml", "signoff/cma_eq.common.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/cma_eq.sdc"]
vars = { SDC_MODE = "func", CORE_PERIOD = "13.333" }

[[mode]]
name = "shift"
sdc = ["constraints/cma_eq.sdc"]
vars = { SDC_MODE = "shift" }

[files]
synth = "build/flow/synth/cma_eq.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
