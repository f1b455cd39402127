include = ["signoff/cma_eq.limits.toml", "signoff/cma_eq.common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/cma_eq.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
