# cma_eq

cma_eq is the blind constant-modulus equalizer of a regenerative payload
demodulator: one hard block in sky130hd with nine 256x32 SRAMs in an
L-shaped outline, signed off as two speed grades of one layout, `cma_eq`
at 75 MHz and `cma_eq_90` at 90 MHz. It filters up to 128 carriers' sample
blocks with 16 complex taps at half-symbol spacing, adapts every carrier's
taps with the constant-modulus algorithm, and keeps each carrier's taps and
context between blocks. A 32-bit AHB-Lite slave on its own clock handles
configuration, freeze and readback.

![routed layout: cell density, SRAMs in red](runs/layout.png)

Release 1.6 of the block has release 1.5's function, now in the RTL, in a
compact outline: the notch keeps its 1285.70 x 1275.68 um for the
neighbour's buffer, and the legs are thinned to 1099.86 um (west) and
1006.40 um (south), so the bounding box falls from 6.561 to 5.444 mm2 and
the starting utilization rises from 45% to 58.5% (runs/outline-1.6.rst).
The closing run, `make signoff SIGNOFF_FLAGS=--record` on a clean checkout
of commit 58a0161 with an empty build link, rebuilt it from the RTL and
gave SIGNOFF PASS for `cma_eq` and `cma_eq_90`, and every project check
passed (58 min, exit 0; runs/signoff.txt). One `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of commit 634e541, that
commit with the run's record and documents, rebuilt the same layout (its
final DEF byte-identical) and gave SIGNOFF PASS in release mode for both,
30 checks each with the lock compared and nothing open, and every project
check passed again (71 min, exit 0; runs/release-1.6.txt); release 1.6 is
that layout. Commit 1f0b78f later gave six scripts one lookup of the
notch's corner, and rebuilds the same final DEF. The table gives
each target against the closing run, with release 1.5's figure
(c7fadfe closing run) after the arrow.

| target | `cma_eq` (75 MHz) | `cma_eq_90` (90 MHz) |
|---|---|---|
| bounding box (goal `die_area_um2`) | <= 5,500,000 um2: 5,444,039 um2 (<- 6,560,567) | the same |
| L-shaped die; L core | 3.804 mm2 (<- 4.920); 3.706 mm2 (<- 4.813) | the same |
| starting utilization over the L core (project target) | >= 57%: 58.5% (<- 45.2%) | the same |
| carrier rate, 128 carriers (`carrier_ksps`) | >= 128: 130.2 ksym/s | >= 153.6: 156.3 ksym/s |
| latency, last sample to output (`latency_symbols`) | <= 3: 3.0 symbol periods | <= 3: 3.0 symbol periods |
| workload power at tt, SRAM allowance | <= 90.0 mW (5 mW a macro): 87.42 mW (<- 86.66) | <= 108.0 mW (6 mW a macro): 104.77 mW (<- 103.86) |
| setup at ss 1.60 V 100 C, func | 13.333 ns: +3.050 ns slack (<- +3.140) | 11.111 ns: +0.828 ns slack (<- +0.918) |
| scan shift, both clocks | 50 ns: +18.65 ns slack (<- +18.49) | the same layout and figure |
| hold at ff -40 C 1.95 V, both modes | >= 0: +0.093 ns (<- +0.098) | the same |
| clock-pin slew at typical | <= 150 ps: 109 ps (<- 120) | the same |
| port registers' clock skew | sign-off's limit: 139 ps (<- 145) | the same |
| latest clk_core sink at ss (project target) | <= 3.0 ns: 2.888 ns (<- 2.991) | the same |
| clk_core skew at ss (project target) | <= 0.3 ns: 0.319 ns, missed (<- 0.370) | the same |
| static IR drop per rail | <= 3%: 0.161% VDD, 0.135% VSS | <= 3%: 0.194% VDD, 0.162% VSS |
| cells | <= 80,000: 39,066 synthesized, 984 spare | the same |
| spare cells | every logic cell within 150 um of a whole group: 82 groups, 139.6 um at worst | the same |
| DRC, LVS, antennas | clean: clean | the same |
| 512x32 macro instances | none: none in the final netlist and DEF | the same |
| scan chains | 9, full scan: 9 chains, 6,677 flops, 82 spare flops off the chains | the same |

Figures through the SRAMs rest on their typical-only view and are
estimates, and so does the power, which takes the macros from Liberty and
the specification's allowance. The clock figures are the project's clock
report on sign-off's parasitics. runs/spares.png marks the spare groups on
the routed layout, and runs/congestion-1.6.png and runs/congestion-1.5.png
the global router's overflow on both outlines.

## Releases

Releases 1.0 and 1.1 are rebuilt from commit c93cdd5, at which
`make signoff` builds and signs off both (release 1.0's database with
`make final`, release 1.1's ECO database with `make telemetry`), and
`make handoff` and `make handoff HANDOFF_RELEASE=1.0` write their views.
Release 1.2 is rebuilt from commit 7b89657, and release 1.3 from commit
3161556. Releases 1.4 and 1.5 are rebuilt from the release 1.5 commit,
81e7bee, at which `make signoff` builds and signs off both (release 1.4's
database with `make final`, release 1.5's ECO database with `make metal`),
and `make handoff HANDOFF_RELEASE=1.4` and `make handoff` write their
views; release 1.4 alone is also rebuilt from its own release commit,
135e0c2. Release 1.6 is built by this tree:

    git checkout c93cdd5 && make signoff && make handoff
    git checkout 7b89657 && make signoff && make handoff
    git checkout 3161556 && make signoff && make handoff
    git checkout 81e7bee && make signoff && make handoff && make handoff HANDOFF_RELEASE=1.4
    git checkout 135e0c2 && make signoff && make handoff

Release 1.0 is the layout that one `make signoff` on a clean checkout of
commit 26abde4 built and signed off; `signoff run --release` on it passed
(runs/release.txt). Release 1.1 added the TELEMETRY register (16'h300C) as
an ECO on the 1.0 database (runs/eco.rst) and was signed off in the closing
run of commit c17aa91 (SIGNOFF PASS, and `--release` passed,
runs/release-1.1.txt). Release 1.2 folded release 1.1 into the RTL, gated
the SRAM macros' clocks and the rarely loaded register groups, and was
signed off in the closing run of commit 0f101f9 at 86.57 mW on the
workload (runs/release-1.2.txt, runs/power.rst). No git tag is part of the
repository.

Release 1.3 has release 1.2's function and is built for a 90 MHz
`clk_core`: synthesis, placement, repair and the closure ECO stage read
11.111 ns, and one layout is signed off as `cma_eq` (75 MHz, every target
of the specification) and `cma_eq_90` (90 MHz). The flow alone, on the 1.2
RTL, closed the faster grade with 0.685 ns to spare (runs/speed.rst). The
RTL changes inside stages only: three sums of the context control are
rebuilt with shorter carry chains and proved equal to their 1.2 forms, and
the output queue's entries keep multiplexer enables (review case S3). The
clock tree is built from clock inverters and buffers, which took its
latest sink from 4.01 ns to under 3 ns at ss (runs/clock_tree.rst).
In the closing run (a clean checkout of commit e65d19f) both sign-off
configurations gave SIGNOFF PASS with nothing pending, and the scan shift
simulation, the four-state start-up check, the floorplan and
withdrawn-macro checks, the clock report, the SRAM banks' clock arrivals,
the equivalence proof, the property and module proofs and the power table
of each grade passed on the same layout (runs/signoff.txt). `signoff run
--release` of both configurations on that layout passed too, with nothing
open (runs/release-1.3.txt); release 1.3 is that layout. `make handoff`
writes its views, with a functional SDC for each grade, and reads each
back: 60 passed, 0 failed (runs/handoff.rst).

Release 1.4 keeps the RTL, testbench, outline, pins, macro places, grid,
scan plan and both grades of release 1.3, and adds spare cells through the
flow alone, so that a later functional fix can be made in the metal layers
(specification and integration notes, Spare cells). At the end of the
placement legalization stage, after the scan chains are stitched again,
flow/spares.tcl places a group of twelve cells at the free row span nearest
the centre of each 170 um square that holds ten or more logic cells, and
adds groups wherever logic or a pin lies more than 140 um from one: 105
groups, 1,260 cells, 3.3% of the synthesized cells (runs/spares.rst). Their
inputs are tied, their outputs open, and they are fixed; the logic spares
are dont_touch. The flow stops where the spare count by type changes, and
`make spare-report`, run by `make signoff`, fails where a logic cell lies
more than 150 um from a whole group or a spare pin is on a net that no
used-spare list allows. In the closing run (a clean checkout of commit
1845f50) both configurations gave SIGNOFF PASS, and every project check,
the spare report and its faulty copies included, passed on the same layout
(runs/signoff.txt). `signoff run --release` of both configurations on that
layout passed too, 30 checks each with nothing open (runs/release-1.4.txt);
release 1.4 is that layout. `make
handoff` writes its views and reads each back: 60 passed, 0 failed (runs/handoff.rst).

Release 1.5 answers the two-cycle ERROR at the unnamed addresses 16'h2400
to 16'h2FFF and 16'h3010 to 16'h3FFF, where releases 1.0 to 1.4 read zero
with OKAY (interface specification, AHB-Lite slave), as a metal-only ECO
on the routed 1.4 database (specification, Metal-only ECO;
runs/eco-1.5.rst). At the release 1.5 commit the RTL, model and bench of
1.4 stayed as they were, and the change was three patches in eco/ that make
applied to a copy under build/eco. `make metal` finds the two spare groups nearest the slave's
address logic by query, joins nine of their cells to the logic as the
decode, routes the 13 nets whose pins changed and the 9 new nets in a
scratch session in which every other net is held as special wires, and
splices that wiring into the patched DEF, so no other net and no clock net
moves and no cell is added, moved or resized. The same procedure puts the
nine spares into the 1.4 synthesized netlist, and the equivalence check
proves that logical ECO netlist equal to the patched RTL. The closing run
(`make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit
c7fadfe, 1 h 57 min) gave SIGNOFF PASS for `cma_eq`, `cma_eq_90` and
`cma_eq-1.5`, and every project check passed on both layouts: scan shift,
four-state start-up, floorplan and pins, withdrawn macro, clock report,
bank clocks, the property and module proofs on the patched RTL,
equivalence, power tables, the spare report with the used-spare list (and
its failure with the list emptied), the comparison of the 1.4 and 1.5 DEF
(no untouched or clock net rerouted) and the mask list (only mcon and
metal changed), each with its faulty copy (runs/checks.rst). Its
`cma_eq_90-1.5` failed one check that could not run: a routing process was
killed (exit -9) while a third sign-off ran beside the pair, and
29 of its other checks passed. That run's record (runs/signoff.csv) holds
all four configurations. One `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of commit 9fbf13c, which adds that record and a change of
the ECO stage's dependencies that builds the same ECO database, then ran
every sign-off in release mode with nothing beside it: all four gave
SIGNOFF PASS in release mode (30 checks for each 1.4 configuration and 31
for each 1.5 one, the record check among them, nothing open), and every
project check passed again on both layouts, in 1 h 57 min, exit 0 (runs/release-1.5.txt); release 1.5 is the ECO layout of that run, whose
final DEF of each release is byte-identical to the closing run's.
`make handoff` writes the 1.5 views and `make handoff HANDOFF_RELEASE=1.4`
the 1.4 views, and each reads them back: 60 passed, 0 failed for each
(runs/handoff.rst).

Release 1.6 keeps release 1.5's function and is laid out again on a
smaller L (specification, Floorplan; integration notes, Release 1.6
footprint). The three patches of release 1.5 were applied to the RTL,
model and bench byte for byte (commit 8231bb6), so the ordinary bench runs
the unnamed-address tests at both grades' periods, and release 1.5's ECO
stage and scripts left the tree. The notch keeps its size and the
channelizer pins their offsets from its inner corner; each leg keeps its
2 x 2 bank block, unrotated and flush with its outer edges, with a 60.06 um
channel (west) and a 124.84 um strip (south) on the notch side. The
strips were chosen from five global-route trials against release 1.5's
congestion: the two channel mouths that open toward the notch stayed clear
in all of them, and the crowding came at the south block's north-west
corner, 235 tracks over with the smallest strip and 11 with the one taken
(runs/outline-1.6.rst, runs/congestion-1.6.png). flow/outline.tcl holds
the outline; the grid's met5 offset, the macro straps and the IR feed
points count the chip's met5 tracks from the notch's inner corner, which
keeps its place on the chip (VDD 30.72 and VSS 80.72 + 100 k um in block
coordinates). The pin regions on the outer edges follow bank 8 and the
bank blocks, with `clk_core`, its reset and the scan ports west of the
south block. The floorplan check holds the notch's size, the outline and
the start of 58.5% within 1.5 points, and fails on copies with the notch
moved and with the start moved (in CI). `make handoff` writes the 1.6
views, with a new LEF of 2385.56 x 2282.08 um, and reads each back: 60
passed, 0 failed (runs/handoff.rst).

## Status

Closed: release 1.6 signs off at both grades on the compact outline from
one `make signoff` on a clean checkout of commit 58a0161, a bounding box
of 5,444,039 um2 (goal 5,500,000) and a start of 58.5% (target 57%), and
every target that release 1.5 met holds: setup +3.050 ns at 75 MHz and
+0.828 ns at 90 MHz, shift +18.65 ns, hold +0.093 ns at ff, port skew
139 ps, clock-pin slew 109 ps, IR drop 0.161% and 0.194%, the latest
clk_core sink 2.888 ns at ss, power 87.42 and 104.77 mW, DRC, LVS and
antennas clean, full scan with nine chains, and every logic cell within
150 um of a whole spare group. `signoff run --release` passed for both
in the release run (runs/release-1.6.txt).

Open:
- clk_core skew at ss is 0.319 ns against the project's 0.3 ns target
  (0.370 ns in releases 1.4 and 1.5, 0.410 ns in 1.3). Three attempts in
  release 1.3 missed it: clock inverters and buffers (0.425 ns), the tree
  builder's skew bound (0.373 ns, with a later latest sink) and a trim of
  early leaf nets in the closure ECO stage (0.276 ns on an earlier netlist,
  0.595 ns on the final one, so it was taken out). Routing adds 0.17 to
  0.19 ns to every tree the tree stage builds (runs/clock_tree.rst).
  Releases 1.4 to 1.6 did not try again; 1.6's new floorplan alone took it
  to 0.319 ns.
- The tree builder's latest sink moved between 2.817 and 3.173 ns at the
  tree stage over the five outline trials (runs/outline-1.6.rst); the taken
  outline gives 2.888 ns routed, so a later change to the floorplan or the
  netlist needs the tree-stage trial again.
- The new tree has 1,619 clock buffers and inverters against 1,127, and
  draws 1.13 mW more, so the workload power rose by 0.76 mW (0.9%)
  although the shorter wires took a little from every data group
  (runs/power.rst).
- The 60 um west channel took 30 tracks of global-route overflow at the
  west block's south-east corner, where release 1.5 had none; detailed
  routing cleared it.
- Setup at 90 MHz is 90 ps below release 1.5's on the same path
  (``sym_ready`` into the output queue); its cause was not traced.
- Sign-off's mutant draw on the 1.6 RTL again put no mutant in the
  unnamed-address decode; its test rests on three hand changes that the
  bench fails. `reset_ahb` sends no unnamed access, so an unnamed
  transfer held over an `hresetn` release with the core running is not
  tested (doc/testbench.rst, Unnamed addresses).
- The Booth and carry-save form of the lane arithmetic was built, proved
  and placed, and did not place faster, so the lanes, the error multiply
  and the combiner keep their 1.2 form (runs/speed.rst).
- The module proofs of the context sums run on Yosys and ABC, since the
  equivalence tool refused RTL as its candidate (tools/README.rst).
- Timing and power through the SRAMs rest on typical-only views; no metal
  fill, and the kit's density rules were not run; current density and
  dynamic IR drop were not checked; the router marks 31 shapes at the
  notch pins, which sign-off's routing check and DRC find clean
  (runs/routing.rst); four surviving mutants are argued equivalent, not
  killed (doc/testbench.rst); `short_blocks` reaches 16'hFFFF only in the
  property proof; the workload has no overload or short blocks, so
  counter switching is not in the power figure; the property proofs rest
  on a zero-delay model of the gate cell; the timers' different slew
  through a multiplexer input held by case analysis, which failed the
  shift SDC read-back in 1.2, is still there, although this layout's
  figure passes (runs/handoff.rst).
- The antenna repair leaves load inverters and buffers that drive
  nothing; the spare report leaves out cells that drive no net. An
  antenna diode now sits on a scan-enable net, which the floorplan check
  counts as a load.
- The metal-only ECO scripts of release 1.5 left the tree rather than
  being carried to the 1.6 database; the release 1.5 commit 81e7bee
  rebuilds releases 1.4 and 1.5 with them.

## RTL freeze

The RTL was frozen at commit 9da6ec3 ("Fix the step state lost when a
block end meets the carrier's next ch_sob"). Since then it has changed for
review case D6 (commit 19baa3c, the AHB slave's transfers during its reset
release), with the bench run that failed on the frozen RTL; for release
1.1's TELEMETRY register, folded in at commit 6238c50; for release 1.2's
clock gates (commit 9d0c2cd); and for release 1.3's output queue (commit
60b97b1) and context sums (commit a2cdd36); and for release 1.5's
unnamed-address decode, folded in from its patches at commit 8231bb6,
after which the RTL and bench are locked again. The outline that the 45%
starting utilization gave was fixed with the RTL through release 1.5: the
L-shaped die (0, 0) (2571.40, 0) (2571.40, 1275.68) (1285.70, 1275.68)
(1285.70, 2551.36) (0, 2551.36) um, a bounding box of 2571.40 x 2551.36 um
(6.56 mm2) and an L-shaped core of 4.813 mm2. Release 1.6 has its own
outline, the same notch with thinner legs: (0, 0) (2385.56, 0) (2385.56,
1006.40) (1099.86, 1006.40) (1099.86, 2282.08) (0, 2282.08) um, a box of
5.444 mm2 and an L-shaped core of 3.706 mm2, each core inset by 10.12 um
in x and 10.88 um in y (doc/specification.rst, Floorplan).

## Documents

- [Specification](doc/specification.rst): function, numerics, pipeline, memories, floorplan, clocking, speed grades, spare cells
- [Interface](doc/interface.rst): ports, port budgets of each grade, registers and the outcome of every access that meets the datapath
- [Design review](doc/design_review.rst)
- [Testbench](doc/testbench.rst): runs, checks and the surviving mutants
- [Integration notes](doc/integration.rst): outline, pins, power, clocks, speed grades, spare cells and metal-only ECOs, and the hand-off views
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

It runs `signoff run --only lock,design,bench,coverage,mutants` for
`cma_eq` and `--only lock,design,bench` for `cma_eq_90`, the flow through
global placement with its own failure checks, the equivalence proof of
that netlist against the RTL, `signoff run --early` on the placed design
for both grades, the floorplan and scan target check, the four-state
start-up check, the property proofs of the TELEMETRY counters and the
macro clock gates and the module proofs of the context sums ("7 passed").
The bench runs include the register and reset tests of the unnamed
addresses at both grades' clock periods, now that the RTL holds release
1.5's decode; the separate `make bench-1.5` is gone. The floorplan check
includes its two faulty copies (`make check-floorplan-faults`). `.ci/run`
on a clean clone of the release 1.6 commit deeb191 with an empty HOME took
15 min 50 s with nothing beside it, and ended "7 passed, 0 failed" (17 min
46 s on a clean clone of 634e541, beside the release run's flow; at release
1.5: 9 min 51 s on a clean clone of 81e7bee, "8 passed", with
`make bench-1.5`).
`make signoff` rebuilds the block from a clean checkout to GDS, applies
the closure ECO stage, runs the whole sign-off of both grades side by
side, and then the scan shift simulation, the start-up check, the
floorplan check, the withdrawn-macro check, the clock report (insertion
delay and skew for each clock, corner and mode), the SRAM banks' clock
arrivals, the equivalence proof, the property and module proofs and the
power table by group for each grade, the spare report and the spare
report on its two faulty copies (58 min in the release 1.6 closing run).
After it, `make handoff` writes the hand-off views into build/handoff and
reads each back; `make congestion` and `make area-table` give the global
route's overflow at the bank blocks' channel mouths and corners, with its
picture, and the final layout's area by class (runs/outline-1.6.rst).
Only SIGNOFF PASS counts as signed off; open items would stand in
signoff/pending, which release 1.6 does not have. The block is one flat level, so no flat timing
across levels is needed.
