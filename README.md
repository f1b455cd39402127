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

Release 1.8 of the block is release 1.7's routed layout with its
`clk_core` tree trimmed in the closure ECO stage, which brings the tree's
skew at ss from 0.474 ns to 0.265 ns, within the project's 0.3 ns target,
with the latest sink still inside the chip's 3.0 ns budget. Its function,
ports, pins, LEF and outline are release 1.7's. The closing run,
`make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit
396848b with an empty build link, rebuilt it from the RTL and gave
SIGNOFF PASS for `cma_eq` and `cma_eq_90`, 29 checks each with the
specification's lock compared, and every project check passed (2128 s,
exit 0; runs/signoff.txt). One `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of commit 9bcc1ab, that commit with the run's record and
records, rebuilt the same layout (its final DEF byte-identical) and gave
SIGNOFF PASS for both, 30 checks each with the lock and the record
compared and nothing open, and every project check passed again (2121 s,
exit 0; runs/release-1.8.txt); release 1.8 is that layout. The table
gives each target against the closing run, with release 1.7's figure (73fd65e
closing run) after the arrow.

| target | `cma_eq` (75 MHz) | `cma_eq_90` (90 MHz) |
|---|---|---|
| bounding box (goal `die_area_um2`) | <= 5,500,000 um2: 5,444,039 um2 (<- 5,444,039) | the same |
| L-shaped die; L core | 3.804 mm2; 3.706 mm2 (both as 1.6 and 1.7) | the same |
| starting utilization over the L core (project target) | >= 57%: 58.7% (<- 58.7%) | the same |
| carrier rate, 128 carriers (`carrier_ksps`) | >= 128: 130.2 ksym/s | >= 153.6: 156.3 ksym/s |
| latency, last sample to output (`latency_symbols`) | <= 3: 3.0 symbol periods | <= 3: 3.0 symbol periods |
| workload power at tt, SRAM allowance | <= 90.0 mW (5 mW a macro): 88.37 mW (<- 88.27) | <= 108.0 mW (6 mW a macro): 105.92 mW (<- 105.80) |
| setup at ss 1.60 V 100 C, func | 13.333 ns: +2.832 ns slack (<- +2.796) | 11.111 ns: +0.610 ns slack (<- +0.574) |
| scan shift, both clocks | 50 ns: +18.98 ns slack (<- +18.95) | the same layout and figure |
| hold at ff -40 C 1.95 V, both modes | >= 0: +0.081 ns (<- +0.096) | the same |
| clock-pin slew at typical | <= 150 ps: 132 ps (<- 102) | the same |
| port registers' clock skew | sign-off's limit (500 ps): 118 ps (<- 223) | the same |
| latest clk_core sink at ss (project target) | <= 3.0 ns: 2.966 ns (<- 2.970) | the same |
| clk_core skew at ss (project target) | <= 0.3 ns: 0.265 ns (<- 0.474, missed) | the same |
| SRAM address and mask pin slew, 180 pins, every corner and mode (project check) | <= 0.15 ns: 0.131 ns (<- 0.131) | the same |
| static IR drop per rail | <= 3%: 0.161% VDD, 0.135% VSS (as 1.7) | <= 3%: 0.194% VDD, 0.162% VSS (as 1.7) |
| cells | <= 80,000: 41,014 synthesized (<- 41,014), 1,020 spare | the same |
| spare cells | every logic cell within 150 um of a whole group: 85 groups, 140.3 um at worst (as 1.7) | the same |
| DRC, LVS, antennas | clean: clean | the same |
| 512x32 macro instances | none: none in the final netlist and DEF | the same |
| scan chains | 9, full scan: 9 chains, 6,676 flops, 85 spare flops off the chains | the same |

Figures through the SRAMs rest on their typical-only view and are
estimates, and so does the power, which takes the macros from Liberty and
the specification's allowance. The clock figures are the project's clock
report on sign-off's parasitics, and the SRAM pin slew the project's
check on them (runs/routing.rst). runs/spares.png marks the spare groups
on the routed layout, runs/clock_trim.png the clock trim's delay cells,
and runs/congestion-1.7.png, runs/congestion-1.6.png and
runs/congestion-1.5.png the global router's overflow on the 1.7 routing,
which release 1.8 keeps, and on both outlines.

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
135e0c2. The scripts, patches and sign-off configurations of release
1.5's metal-only ECO also stand in eco/release-1.5, byte for byte as at
81e7bee, where they run; nothing in this tree builds or runs them. Release
1.6 is rebuilt from its release commit, deeb191, and release 1.7 from
its release commit, e3efbd4. Release 1.8 is built by this tree:

    git checkout c93cdd5 && make signoff && make handoff
    git checkout 7b89657 && make signoff && make handoff
    git checkout 3161556 && make signoff && make handoff
    git checkout 81e7bee && make signoff && make handoff && make handoff HANDOFF_RELEASE=1.4
    git checkout 135e0c2 && make signoff && make handoff
    git checkout deeb191 && make signoff && make handoff
    git checkout e3efbd4 && make signoff && make handoff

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

Release 1.7 mends three faults of release 1.6 and is laid out again in the
same outline (integration notes, Releases). A STATE write that reached
bank 8 after a carrier's full block had stored its end state was lost when
the carrier's next block followed that block directly, because that block
took the end state from the end-state register; it now reads the bank once
the end state is stored. The stager's `ch_ready` register counted every
cycle with `ch_ready` high as an acceptance, so after a source pause
position 15 (or 14 at two lanes) could be refused for a cycle; both
positions are now judged and the acceptance selects one, and the hold of a
block on the kept set is of position 15 alone. The two flops that hold an
address phase taken while the AHB reset synchronizer releases had no
reset, so `ahb_readyout` followed their power-up state and could stay low
for two edges after `hresetn` fell again over a held transfer; the
`hresetn` pin now clears them, and sign-off's crossing check takes that
release on its stated reason (signoff/cma_eq.common.toml). The bench has a
test of each fault that fails on the 1.6 RTL, holds every symbol to three
symbol periods at both lane counts, and the four-state start-up check
judges every control output from the first edge of its clock
(runs/checks.rst). `make macro-pin-slew`, run by `make signoff`, holds the
180 SRAM address and mask pins to 0.15 ns on the final layout at every
corner and mode with sign-off's parasitics, which sign-off holds to the
SDC's 1.5 ns only; the 1.6 layout fails it (0.168 ns at a tie-driven
pin), and the flow now places the banks' tie cells beside their pins and
widens their long wires (runs/routing.rst). The tree builder's leaf
clusters are bounded at 75 um, which keeps the latest `clk_core` sink
inside the chip's 3.0 ns budget (runs/clock_tree.rst). In its closing run
(a clean `make signoff SIGNOFF_FLAGS=--record` of commit 73fd65e) both
grades gave SIGNOFF PASS, and `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of commit a384768 rebuilt the same layout and passed for
both with nothing open (runs/release-1.7.txt).

Release 1.8 keeps release 1.7's RTL, netlist, placement, tree and routing
(the routed database before the closure ECO stage is byte-identical) and
trims the `clk_core` tree on the routed layout (runs/clock_tree.rst). The
tree builder balances the sinks on its placement estimate, and the routed
wires spread them: 0.225 ns at the tree stage became 0.474 ns in 1.7. The
closure ECO stage now runs up to five rounds of flow/clock_trim.tcl on the
flow's extraction: subtrees that arrive more than 0.24 ns before the
latest sink take a smaller size of their highest tree cell that can take
the delay, or a 1x or 2x clock buffer or clock delay cell in front of it,
and sinks past 2.92 ns take a larger driver on their path or lose a delay
cell of an earlier round. Each round's cells take the room of nearby
decoupling cells, are legalized alone and routed, and the next round
reads the layout extracted again. The closing run's trim left 184 clock
buffers and 143 tree cells at another size, and took 533 decoupling cells (15 pF of
1,900 pF). `make clock-report`, run by `make signoff`, now fails where
the `clk_core` skew at ss passes 0.3 ns or its latest sink 3.0 ns in
either mode; it fails on the 1.7 layout at 0.474 ns. `make image-trim`
draws runs/clock_trim.png. `make handoff` writes the 1.8 views, with a LEF
byte-identical to 1.7's, and reads each back: 60 passed, 0 failed
(runs/handoff.rst).

## Status

Closed: release 1.8 signs off at both grades from one `make signoff` on a
clean checkout of commit 396848b, with the specification's lock compared,
and every project check passed; `signoff run --release` passed for both in
the release run (runs/release-1.8.txt). The
`clk_core` skew at ss is 0.265 ns, within the project's 0.3 ns target,
which releases 1.3 to 1.7 missed (0.474 ns in 1.7), and every target that
release 1.7 met holds: the box of 5,444,039 um2, a start of 58.7%, setup
+2.832 ns at 75 MHz and +0.610 ns at 90 MHz, shift +18.98 ns, hold
+0.081 ns at ff, port skew 118 ps, clock-pin slew 132 ps, IR drop 0.161%
and 0.194%, the latest clk_core sink 2.966 ns at ss, power 88.37 and
105.92 mW, DRC, LVS and antennas clean, full scan with nine chains, every
logic cell within 150 um of a whole spare group, and every SRAM address
and mask pin within 0.15 ns at every corner and mode.

Open:
- The latest sink is 34 ps inside the chip's 3.0 ns budget, and the trim
  holds it there on the flow's extraction, which read it 57 ps earlier
  than sign-off's parasitics on this layout (the stage's ceiling is
  2.92 ns). The tree builder's result moves by up to 0.4 ns between
  placements that differ little: with its own cluster span the 1.7
  placement gave 3.203 ns, and the 75 um bound was chosen from five
  tree-stage trials (runs/clock_tree.rst), so a later change to the
  netlist or floorplan needs the tree trial, and the trim's rounds, again.
- The trim moves the sinks it delays by up to 0.13 ns from its estimate
  when their nets are routed again, which its later rounds take back; its
  window and ceiling sit on the flow's extraction with an offset measured
  on this layout (runs/clock_tree.rst). The trim lowered the worst hold
  at ff from +0.096 to +0.081 ns and raised the worst clock-pin slew at
  typical from 102 to 132 ps (limit 150 ps), and banks 0 and 2 now clock
  their SRAM 0.19 and 0.20 ns after their select registers at ss
  (`make bank-clocks`; sign-off's slack check times those paths).
- Synthesis mapped the lane arithmetic of the 1.7 netlist otherwise than
  1.6's (41,014 cells against 39,066), and the combinational power rose by
  0.60 mW; with the trim's 0.10 mW the margin to the 90 mW limit is
  1.63 mW (runs/power.rst). Setup at 90 MHz is 0.218 ns below release
  1.6's; its path was not traced.
- The reset crossing from `hresetn` to the slave's two early address-phase
  flops is listed in the sign-off configuration with its reason, which
  sign-off takes without verifying; the bench asserts that its master
  drives no address phase while `hresetn` is low, and no bench drives the
  pin's release near an `hclk` edge with a transfer shown.
- The bench's lead-in check does not judge position 15 of a block after
  its own carrier while the output is stalled, nor a block after a short
  block; `ahb_readyout` at power-up is judged by the four-state start-up
  check only, and power-up with `hclk` not yet running is not simulated.
  With a random initial state in Verilator (not the sign-off bench), the
  TELEMETRY counts keep their power-up values in some seeds, because their
  clock gates are not opened by the reset and Verilator sees no reset edge
  at time 0; the sign-off and CI benches start from a reset edge.
- Global routing left 214 tracks over capacity (76 in release 1.6), 128
  of them at the south block's north-west corner (11 in 1.6) and none at
  the west block's south-east corner (30 in 1.6); detailed routing cleared
  them (`make congestion` on the 1.7 closing run's build,
  runs/congestion-1.7.png; release 1.8 keeps that routing). The router marks 31 shapes at the notch pins,
  which sign-off's routing check and DRC find clean (runs/routing.rst).
- Sign-off's mutant draw again put no mutant in the unnamed-address
  decode; its test rests on three hand changes that the bench fails.
  `reset_ahb` sends no unnamed access, so an unnamed transfer held over an
  `hresetn` release with the core running is not tested (testbench
  document, Unnamed addresses). Three surviving mutants are argued
  equivalent, not killed (testbench document).
- The Booth and carry-save form of the lane arithmetic was built, proved
  and placed, and did not place faster, so the lanes, the error multiply
  and the combiner keep their 1.2 form (runs/speed.rst).
- The module proofs of the context sums run on Yosys and ABC, since the
  equivalence tool refused RTL as its candidate (tools/README.rst).
- Timing and power through the SRAMs rest on typical-only views; no metal
  fill, and the kit's density rules were not run; current density and
  dynamic IR drop were not checked; `short_blocks` reaches 16'hFFFF only
  in the property proof; the workload has no overload or short blocks, so
  counter switching is not in the power figure; the property proofs rest
  on a zero-delay model of the gate cell; the timers' different slew
  through a multiplexer input held by case analysis, which failed the
  shift SDC read-back in 1.2, is still there, although this layout's
  figure passes (runs/handoff.rst).
- The antenna repair leaves load inverters and buffers that drive
  nothing; the spare report leaves out cells that drive no net.
- The metal-only ECO scripts of release 1.5 stand in eco/release-1.5 but
  run only at the release 1.5 commit 81e7bee, which rebuilds releases 1.4
  and 1.5 with them.

## RTL freeze

The RTL was frozen at commit 9da6ec3 ("Fix the step state lost when a
block end meets the carrier's next ch_sob"). Since then it has changed for
review case D6 (commit 19baa3c, the AHB slave's transfers during its reset
release), with the bench run that failed on the frozen RTL; for release
1.1's TELEMETRY register, folded in at commit 6238c50; for release 1.2's
clock gates (commit 9d0c2cd); and for release 1.3's output queue (commit
60b97b1) and context sums (commit a2cdd36); and for release 1.5's
unnamed-address decode, folded in from its patches at commit 8231bb6;
and for release 1.7's three mends (commit 0b63bb3: a STATE write between
two blocks of one carrier, the lead-in pacing after a source pause, and
`ahb_readyout` in reset), with the bench runs that fail on the 1.6 RTL
(commit 7774411). The outline that the 45%
starting utilization gave was fixed with the RTL through release 1.5: the
L-shaped die (0, 0) (2571.40, 0) (2571.40, 1275.68) (1285.70, 1275.68)
(1285.70, 2551.36) (0, 2551.36) um, a bounding box of 2571.40 x 2551.36 um
(6.56 mm2) and an L-shaped core of 4.813 mm2. Release 1.6 has its own
outline, the same notch with thinner legs: (0, 0) (2385.56, 0) (2385.56,
1006.40) (1099.86, 1006.40) (1099.86, 2282.08) (0, 2282.08) um, a box of
5.444 mm2 and an L-shaped core of 3.706 mm2, each core inset by 10.12 um
in x and 10.88 um in y (specification, Floorplan). Releases 1.7 and 1.8
keep that outline.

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
addresses and the tests of the three faults mended in release 1.7 at both
grades' clock periods. The floorplan check includes its two faulty copies
(`make check-floorplan-faults`). `.ci/run` on a clean clone of the
release 1.8 commit ec361a7 with an empty HOME took 9 min 9 s with nothing
beside it and ended "7 passed, 0 failed" (release 1.7: 8 min 26 s on a
clean clone of e3efbd4; release 1.6: 15 min 50 s on a clean clone of
deeb191).
`make signoff` rebuilds the block from a clean checkout to GDS, applies
the closure ECO stage with its clock trim, runs the whole sign-off of both
grades side by side, and then the scan shift simulation, the start-up
check, the floorplan check, the withdrawn-macro check, the clock report
(insertion delay and skew for each clock, corner and mode, failing where
the `clk_core` skew at ss passes 0.3 ns or its latest sink 3.0 ns), the
SRAM banks' clock
arrivals, the SRAM address and mask pin slews at every corner and mode
(`make macro-pin-slew`) and that check on its faulty copy, the
equivalence proof, the property and module proofs and the power table by
group for each grade, the spare report and the spare report on its two
faulty copies (35 min in the release 1.8 closing run).
After it, `make handoff` writes the hand-off views into build/handoff and
reads each back; `make congestion` and `make area-table` give the global
route's overflow at the bank blocks' channel mouths and corners, with its
picture (`CONGESTION_IMAGE` names the file), and the final layout's area by class (runs/outline-1.6.rst).
Only SIGNOFF PASS counts as signed off; open items would stand in
signoff/pending, which release 1.8 does not have. The block is one flat level, so no flat timing
across levels is needed.
