# cma_eq

cma_eq is the blind constant-modulus equalizer of a regenerative payload
demodulator: one hard block in sky130hd, timed at 75 MHz, with nine
256x32 SRAMs in an L-shaped outline. It filters up to 128 carriers' sample
blocks with 16 complex taps at half-symbol spacing, adapts every carrier's
taps with the constant-modulus algorithm, and keeps each carrier's taps and
context between blocks. A 32-bit AHB-Lite slave on its own clock handles
configuration, freeze and readback.

![routed layout: cell density, SRAMs in red](runs/layout.png)

Release 1.0 of the block is signed off: one `make signoff` on a clean
checkout of commit 26abde4 rebuilt it from the RTL and ran the whole
sign-off, which gave SIGNOFF PASS, and the project's own checks passed on
the same layout. The closing run of both releases, one `make signoff` on a
clean checkout of commit c17aa91 (runs/signoff.txt), gave SIGNOFF PASS for
release 1.0 with the same figures and for release 1.1 (below). The table
gives each target against the 1.0 closing run.

| target | specification | measured | run |
|---|---|---|---|
| carriers per lane at 128 ksym/s | `carrier_ksps` >= 128 | 130.2 ksym/s for each of 128 carriers | bench `test=workload`, closing run |
| latency, last sample to output | <= 3 symbol periods | 3.0 (7 to 12 cycles) | bench `test=workload`, closing run |
| clk_core at ss 1.60 V 100 C, func | 13.333 ns | +1.558 ns worst setup slack | closing run |
| scan shift, both clocks | 50 ns | +17.91 ns worst setup slack | closing run |
| hold at ff -40 C 1.95 V, both modes | >= 0 | +0.097 ns | closing run |
| clock-pin slew at typical | <= 150 ps | 99 ps, with no ECO change | closing run |
| die area (outline goal) | <= 6,560,600 um2 | 6,560,567 um2 (2571.40 x 2551.36 um) | closing run |
| utilization over the L | 45% at the start | 45.2% at the floorplan | runs/outline.rst |
| 512x32 macro instances | none | none in the final netlist and DEF | closing run |
| static IR drop per rail | <= 3% | 0.20% | closing run |
| DRC, LVS, antennas | clean | clean | closing run |
| workload power at tt | (recorded) | 104.5 mW (1.0), 104.6 mW (1.1) | closing run; release 1.1 sign-off runs |
| scan chains | 9, full scan | 9 chains, 6,616 flops | scan shift simulation on the final netlist |

Figures through the SRAMs rest on their typical-only view and are
estimates. The RTL synthesizes to 36,097 cells; the layout holds 1.9 nF of
decap cells in its whitespace (runs/closure.rst).

## Releases

Release 1.0 is the layout that one `make signoff` on a clean checkout of
commit 26abde4 built and signed off (SIGNOFF PASS; its lines are
runs/signoff.txt as committed in dcbc9c8, and the closing run of both
releases gave the same); `signoff
run signoff/cma_eq.toml --release` on that layout also passed
(runs/release.txt, recorded in commit dcbc9c8). No git tag is part of the
repository.

Release 1.1 adds the TELEMETRY register (16'h300C) as an ECO on the 1.0
database (runs/eco.rst): `make telemetry` applies eco/rtl.patch and
eco/bench.patch to a copy, synthesizes it and runs flow/eco_telemetry.tcl.
Its synthesis reference is the logical ECO netlist (`make eco-reference`),
the 1.0 synthesized netlist with the same cones and read-path edit, which
the equivalence tool proves equal to the patched RTL
(`make equivalence-reference`). In the closing run of both releases (clean
checkout of commit c17aa91, runs/signoff.txt) `signoff run
signoff/cma_eq_1_1.toml` gave SIGNOFF PASS, with nothing pending, and
`signoff run signoff/cma_eq_1_1.toml --release` on the same ECO layout
passed too (runs/release-1.1.txt). Release 1.1 is the ECO layout of that
run. Figures: setup +0.764 ns at ss (the short-block counter's own loop),
shift +17.889 ns, hold +0.097 ns at ff, clock-pin slew 129 ps, workload
power 104.59 mW, DRC, LVS and antennas clean, 623 cells added and 1,346
nets rerouted against the 1.0 database, no 1.0 cell moved. Scan shift
simulation (9 chains, 6,650 flops), the four-state start-up check, the
floorplan and withdrawn-macro checks, the loaded-net table (worst loaded
1.0 net +0.761 ns) and the property proof of the counters (`make formal`)
passed in the same run. `make handoff` builds the 1.1 views (54 passed,
0 failed, after that run);
`make handoff HANDOFF_RELEASE=1.0` the 1.0 views.

## Status

Closed: both releases sign off from a clean checkout; the order of a
TELEMETRY write-back and an event in the same cycle, and the hold value of
both counts, are proved (review cases E6 and E7); a transfer
addressed in the first two `hclk` cycles after `hresetn` is now held and
performed (review case D6); the equivalence proof runs without treating
the RTL's unknown values as don't-care; the flow estimates wires with values
measured against the kit's extraction; the clock tree meets the clock-pin
slew limit without the ECO's upsizing; the scan chains are ordered on the
legal placement; `make handoff` builds and reads back the hand-off views.

Open: timing through the SRAMs rests on typical-only views; no metal fill,
and the kit's density rules were not run; current density and dynamic IR
drop were not checked; the router marks 31 shapes at the notch pins, which
sign-off's routing check and DRC find clean (runs/routing.rst); five
surviving mutants are argued equivalent, not killed (doc/testbench.rst).
For release 1.1: `short_blocks` reaches 16'hFFFF only in the property
proof, not in the testbench, and the proof's covers start from a free
state rather than from reset; the counters' clock arrives up to 0.76 ns
after the 1.0 registers' at ss; the workload power has no overload or
short blocks in it; the equivalence check of the logical ECO netlist was
seen to fail on a changed cone gate only by running out of budget
(runs/checks.rst).

## RTL freeze

The RTL was frozen at commit 9da6ec3 ("Fix the step state lost when a
block end meets the carrier's next ch_sob"). Since then it has changed once,
for review case D6 (commit 19baa3c, the AHB slave's transfers during its
reset release), with the bench run that failed on the frozen RTL. The
outline that the 45% starting utilization gives is fixed with it: the
L-shaped die (0, 0) (2571.40, 0) (2571.40, 1275.68) (1285.70, 1275.68)
(1285.70, 2551.36) (0, 2551.36) um, its core inset by 10.12 um in x and
10.88 um in y, a bounding box of 2571.40 x 2551.36 um (6.56 mm2) and an
L-shaped core of 4.813 mm2 (doc/specification.rst, Floorplan).

## Documents

- [Specification](doc/specification.rst): function, numerics, pipeline, memories, floorplan, clocking
- [Interface](doc/interface.rst): ports, registers and the outcome of every access that meets the datapath
- [Design review](doc/design_review.rst)
- [Testbench](doc/testbench.rst): runs, checks and the surviving mutants
- [Integration notes](doc/integration.rst): outline, pins, power, clocks, port budgets and the hand-off views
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

It runs `signoff run --only lock,design,bench,coverage,mutants` for both
releases, the flow through global placement with its own failure checks,
the equivalence proof of that netlist against the RTL, `signoff run
--early` on the placed design, the floorplan and scan target check, the
four-state start-up check, the property proof of the TELEMETRY counters
and the equivalence proof of the logical ECO netlist against the patched
RTL (12 min on a clean clone of commit f5a86a4, "9 passed").
`make signoff` rebuilds the block from a clean checkout to GDS, applies
the ECO stage and runs the whole sign-off of both releases, the scan shift
simulation, the start-up check, the floorplan check, the withdrawn-macro
check, the clock report (insertion delay and skew for each clock, corner
and mode), the counters' proof and the loaded-net table. After it,
`make handoff` writes the hand-off views into build/handoff and reads each
back. Only SIGNOFF PASS counts as signed off; open items would stand in
signoff/pending, which neither release now has. The block is one flat level, so no flat timing
across levels is needed.
