# cma_eq

cma_eq is the blind constant-modulus equalizer of a regenerative payload
demodulator: one hard block in sky130hd, timed at 75 MHz, with nine
256x32 SRAMs in an L-shaped outline. It filters up to 128 carriers' sample
blocks with 16 complex taps at half-symbol spacing, adapts every carrier's
taps with the constant-modulus algorithm, and keeps each carrier's taps and
context between blocks. A 32-bit AHB-Lite slave on its own clock handles
configuration, freeze and readback.

![routed layout: cell density, SRAMs in red](runs/layout.png)

The block is signed off: the full run of the sign-off command on the
routed layout gave SIGNOFF PASS (runs/signoff.txt), and the project's own
checks passed on the same layout. The table gives each target against the
measured result and the run that made it.

| target | specification | measured | run |
|---|---|---|---|
| carriers per lane at 128 ksym/s | `carrier_ksps` >= 128 | 130.2 ksym/s for each of 128 carriers | bench `test=workload`, full sign-off |
| latency, last sample to output | <= 3 symbol periods | 3.0 (7 to 12 cycles) | bench `test=workload`, full sign-off |
| clk_core at ss 1.60 V 100 C, func | 13.333 ns | +0.881 ns worst setup slack | full sign-off, runs/routing.rst |
| scan shift, both clocks | 50 ns | +15.89 ns worst setup slack | full sign-off |
| hold at ff -40 C 1.95 V, both modes | >= 0 | +0.097 ns | full sign-off |
| clock-pin slew at typical | <= 150 ps | 127 ps after the ECO | full sign-off |
| utilization over the L | 45% at the start | 45.2% at the floorplan, 45.8% placed | runs/outline.rst |
| 512x32 macro instances | none | none in the final netlist and DEF | `make signoff` |
| static IR drop per rail | <= 3% | 0.21% | full sign-off |
| DRC, LVS, antennas | clean | clean | full sign-off |
| scan chains | 9, full scan | 9 chains, 6,612 flops | scan shift simulation on the final netlist |

Figures through the SRAMs rest on their typical-only view and are
estimates. The first synthesis at four lanes gave 36,091 cells; the
frozen RTL synthesizes to 36,678.

## RTL freeze

The RTL is frozen at commit 9da6ec3 ("Fix the step state lost when a
block end meets the carrier's next ch_sob"). From there on an RTL change
needs a reason from a sign-off report, a review or a failing test. The
outline that the 45% starting utilization gives is fixed with it: the
L-shaped die (0, 0) (2571.40, 0) (2571.40, 1275.68) (1285.70, 1275.68)
(1285.70, 2551.36) (0, 2551.36) um, its core inset by 10.12 um in x and
10.88 um in y, a bounding box of 2571.40 x 2551.36 um (6.56 mm2) and an
L-shaped core of 4.813 mm2 (doc/specification.rst, Floorplan).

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
`make signoff` rebuilds the block from a clean checkout to GDS, applies
the ECO stage and runs the whole sign-off, the scan shift simulation, the
start-up check, the floorplan check and the withdrawn-macro check. Only SIGNOFF PASS counts as signed off; open items
stand in signoff/pending. The block is one flat level, so no flat timing
across levels is needed.
