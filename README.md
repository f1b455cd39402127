# cma_eq

cma_eq is the blind constant-modulus equalizer of a regenerative payload
demodulator: one hard block in sky130hd, timed at 75 MHz, with nine
256x32 SRAMs in an L-shaped outline. It filters up to 128 carriers' sample
blocks with 16 complex taps at half-symbol spacing, adapts every carrier's
taps with the constant-modulus algorithm, and keeps each carrier's taps and
context between blocks. A 32-bit AHB-Lite slave on its own clock handles
configuration, freeze and readback.

![routed layout: cell density, SRAMs in red](runs/layout.png)

Release 1.2 of the block is signed off: one `make signoff` on a clean
checkout of commit 0f101f9 rebuilt it from the RTL and ran the whole
sign-off, which gave SIGNOFF PASS, and the project's own checks passed on
the same layout (runs/signoff.txt). Release 1.2 has release 1.1's function
and draws 86.6 mW on the workload against 104.5 mW, because its SRAM
macros and rarely loaded registers are clock-gated (runs/power.rst). The
table gives each target against that closing run.

| target | specification | measured | run |
|---|---|---|---|
| carriers per lane at 128 ksym/s | `carrier_ksps` >= 128 | 130.2 ksym/s for each of 128 carriers | bench `test=workload`, closing run |
| latency, last sample to output | <= 3 symbol periods | 3.0 (7 to 12 cycles) | bench `test=workload`, closing run |
| workload power at tt, 5 mW per SRAM | `power_mw` <= 90.0 | 86.57 mW (1.0: 104.53 mW) | closing run |
| clk_core at ss 1.60 V 100 C, func | 13.333 ns | +1.768 ns worst setup slack | closing run |
| scan shift, both clocks | 50 ns | +17.60 ns worst setup slack | closing run |
| hold at ff -40 C 1.95 V, both modes | >= 0 | +0.110 ns | closing run |
| clock-pin slew at typical | <= 150 ps | 107 ps | closing run |
| port registers' clock skew | sign-off's limit | 93 ps | closing run |
| die area (outline goal) | <= 6,560,600 um2 | 6,560,567 um2 (2571.40 x 2551.36 um) | closing run |
| cells | <= 80,000 | 36,643 synthesized, 43,187 placed | closing run |
| utilization over the L | 45% at the start | 45.2% at the floorplan | runs/outline.rst |
| 512x32 macro instances | none | none in the final netlist and DEF | closing run |
| static IR drop per rail | <= 3% | 0.16% | closing run |
| DRC, LVS, antennas | clean | clean | closing run |
| scan chains | 9, full scan | 9 chains, 6,659 flops | scan shift simulation on the final netlist, closing run |

Figures through the SRAMs rest on their typical-only view and are
estimates, and so does the power, which takes the macros from Liberty and
the specification's allowance.

## Releases

Releases 1.0 and 1.1 are rebuilt from commit c93cdd5, at which
`make signoff` builds and signs off both (release 1.0's database with
`make final`, release 1.1's ECO database with `make telemetry`), and
`make handoff` and `make handoff HANDOFF_RELEASE=1.0` write their views:

    git checkout c93cdd5 && make signoff && make handoff

Release 1.0 is the layout that one `make signoff` on a clean checkout of
commit 26abde4 built and signed off; `signoff run --release` on it passed
(runs/release.txt). Release 1.1 added the TELEMETRY register (16'h300C) as
an ECO on the 1.0 database (runs/eco.rst) and was signed off in the closing
run of commit c17aa91 (SIGNOFF PASS, and `--release` passed,
runs/release-1.1.txt): setup +0.764 ns, hold +0.097 ns, workload power
104.59 mW. No git tag is part of the repository.

Release 1.2 folds release 1.1 into the RTL and the testbench, gates the
SRAM macros' clocks on their registered selects and the rarely loaded
register groups, and is laid out again with the 1.0 outline, pins, macro
places, grid and scan plan. In the closing run (clean checkout of commit
0f101f9) `signoff run signoff/cma_eq.toml` gave SIGNOFF PASS with nothing
pending, and the scan shift simulation, the four-state start-up check, the
floorplan and withdrawn-macro checks, the clock report, the equivalence
proof, the property proofs (`make formal`) and the power table
(`make power-groups`) passed on the same layout. `signoff run
signoff/cma_eq.toml --release` on that layout passed too, with nothing
open (runs/release-1.2.txt); release 1.2 is that layout. `make handoff`
writes its views and reads each back: 53 passed and one failed, the shift
SDC's setup read-back, 15 ps apart from the router where 10 ps are allowed,
because the two timers treat the slew of a multiplexer input held by case
analysis differently (runs/handoff.rst).

## Status

Closed: release 1.2 signs off from a clean checkout with 86.57 mW on the
workload, under the 90 mW goal, and every 1.0 target held; each macro's
clock is proved to pulse only at edges that sample a request, and the proof
fails on a wrapper whose select register is gated (review case P1); the
macro clocks toggle 0.059 times a cycle at the tap banks and 0.051 at the
context bank in the workload run; the order of a TELEMETRY write-back and
an event in the same cycle, and the hold value of both counts, are proved
(E6, E7); a transfer addressed in the first two `hclk` cycles after
`hresetn` is held and performed (D6).

Open: timing and power through the SRAMs rest on typical-only views; no
metal fill, and the kit's density rules were not run; current density and
dynamic IR drop were not checked; the router marks 31 shapes at the notch
pins, which sign-off's routing check and DRC find clean (runs/routing.rst);
four surviving mutants are argued equivalent, not killed
(doc/testbench.rst); `short_blocks` reaches 16'hFFFF only in the property
proof; the workload has no overload or short blocks, so counter switching
is not in the power figure; the hand-off read-back of the shift SDC fails by 5 ps over its bound
(runs/handoff.rst); tap bank 6's macro clock arrives 0.40 ns after its
select register at ss (runs/power.rst); the clock tree's insertion delay grew from
2.37 to 2.64 ns (1.0) to 3.55 to 4.01 ns at ss, which the chip's tree must
match (doc/integration.rst); the property proofs rest on a zero-delay
model of the gate cell.

## RTL freeze

The RTL was frozen at commit 9da6ec3 ("Fix the step state lost when a
block end meets the carrier's next ch_sob"). Since then it has changed for
review case D6 (commit 19baa3c, the AHB slave's transfers during its reset
release), with the bench run that failed on the frozen RTL; for release
1.1's TELEMETRY register, folded in at commit 6238c50; and for release
1.2's clock gates (commit 9d0c2cd). The outline that the 45% starting
utilization gives is fixed with it: the L-shaped die (0, 0) (2571.40, 0)
(2571.40, 1275.68) (1285.70, 1275.68) (1285.70, 2551.36) (0, 2551.36) um,
its core inset by 10.12 um in x and 10.88 um in y, a bounding box of
2571.40 x 2551.36 um (6.56 mm2) and an L-shaped core of 4.813 mm2
(doc/specification.rst, Floorplan).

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

It runs `signoff run --only lock,design,bench,coverage,mutants`, the flow
through global placement with its own failure checks, the equivalence
proof of that netlist against the RTL, `signoff run --early` on the placed
design, the floorplan and scan target check, the four-state start-up check
and the property proofs of the TELEMETRY counters and the macro clock
gates (7 min 32 s on a clean clone of commit c0de60b, "7 passed").
`make signoff` rebuilds the block from a clean checkout to GDS, applies
the closure ECO stage and runs the whole sign-off, the scan shift
simulation, the start-up check, the floorplan check, the withdrawn-macro
check, the clock report (insertion delay and skew for each clock, corner
and mode), the equivalence proof, the property proofs and the power table
by group. After it, `make handoff` writes the hand-off views into
build/handoff and reads each back. Only SIGNOFF PASS counts as signed off;
open items would stand in signoff/pending, which release 1.2 does not
have. The block is one flat level, so no flat timing across levels is
needed.
