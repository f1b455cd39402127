# cma_eq

cma_eq is the blind constant-modulus equalizer of a regenerative payload
demodulator: one hard block in sky130hd, timed at 75 MHz, with nine
256x32 SRAMs in an L-shaped outline. It filters up to 128 carriers' sample
blocks with 16 complex taps at half-symbol spacing, adapts every carrier's
taps with the constant-modulus algorithm, and keeps each carrier's taps and
context between blocks. A 32-bit AHB-Lite slave on its own clock handles
configuration, freeze and readback.

![placed layout](runs/layout.png)

The block is not signed off yet. The table gives each target against the
latest measured result and the run that made it.

| target | specification | measured | run |
|---|---|---|---|
| carriers per lane at 128 ksym/s | 32 (`carrier_ksps` >= 128) | | |
| latency, last sample to output | <= 3 symbol periods | | |
| clk_core at ss 1.60 V 100 C | 13.333 ns | | |
| hclk | 20 ns | | |
| utilization over the L | 45% at the start | | |
| static IR drop per rail | <= 3% | | |

## Documents

- [Specification](doc/specification.rst): function, numerics, pipeline, memories, floorplan, clocking
- [Interface](doc/interface.rst): ports, registers and the outcome of every access that meets the datapath
- [Design review](doc/design_review.rst)
- [Tap store on eight banks](doc/rebanking.rst)
- [Runs](runs/README.rst)
- [Tools](tools/README.rst): which tool runs each step

## Building and checking

The project needs the installed `signoff` command (the sign-off), the
synthesis, place-and-route, simulation and equivalence tools named in
tools/README.rst, OpenROAD-flow-scripts in `$FLOW_HOME`, and the sky130A
PDK in `$PDK_ROOT`. The test command, which CI runs on a clean checkout,
is:

    make ci

It runs `signoff run signoff/cma_eq.toml --only lock,design,bench`, the
flow through global placement with its own failure checks, the
equivalence proof of that netlist against the RTL, `signoff run --early`
on the placed design and the floorplan and scan target check.
`make signoff` rebuilds every level from a clean checkout to GDS and runs
the whole sign-off. Only SIGNOFF PASS counts as signed off; open items
stand in signoff/pending.
