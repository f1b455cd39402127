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
