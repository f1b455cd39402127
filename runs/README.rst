Runs
====

Every run of the flow that decided something, newest last. Setup figures
are the worst slack at ss_100C_1v60 in the functional mode (WNS is 0 where
it is positive), TNS in the same mode, hold the worst slack at ff_n40C_1v95;
both modes are in the records. Placement figures use estimated wires and
ideal clocks, figures after the tree propagated clocks. Area is the
standard cells without taps and macros. The SRAM views are typical only,
so every figure through them is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first full synthesis
     - synthesis
     - +0.01 (estimate)
     -
     -
     -
     -
     - 357,224
     - outline.rst
   * - free placement
     - detailed placement
     - +0.58
     - 0
     - +0.148
     - 0.100 (placement)
     -
     -
     - placement.rst
   * - free placement, next RTL
     - clock tree
     - +0.79 placed, +1.29 tree
     - 0
     - +0.102
     - 0.100 (placement)
     -
     - 428,840 placed, 444,760 tree
     - placement.rst
   * - fenced lanes and stager
     - detailed placement
     - -5.32
     - -1123.9
     - +0.140
     - 0.096 (placement)
     -
     -
     - placement.rst
   * - fenced, repair after global placement
     - detailed placement
     - -2.52
     - -255.4
     - +0.136
     - 0.096 (placement)
     -
     -
     - placement.rst
   * - fenced, repair after both placements
     - global route, failed
     - +0.78 placed, +0.40 tree
     - 0
     - +0.099
     - 243,128 (global route)
     -
     - 506,122 placed, 524,378 tree
     - placement.rst
   * - free, repair after both placements
     - detailed route
     - +1.38 placed, +1.15 tree
     - 0
     - +0.102
     - 24 (global route)
     - 31
     - 435,383 placed, 444,892 routed
     - placement.rst
   * - routed, first sign-off
     - GDS, sign-off failed on four checks
     - +0.88 (sign-off)
     - 0
     - +0.097
     - 24 (global route)
     - 31 (router), 0 (sign-off)
     - 445,582 (sign-off)
     - routing.rst
   * - clock-slew ECO on the routed database
     - GDS, SIGNOFF PASS
     - +0.88 (sign-off)
     - 0
     - +0.097
     - 24 (global route)
     - 31 (router), 0 (sign-off)
     - 445,582 and 5 larger clock buffers
     - routing.rst
   * - placed netlist against the RTL
     - equivalence
     -
     -
     -
     -
     -
     -
     - equivalence.rst
   * - two lanes, both simulators
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - lanes2.rst
   * - wire values measured against the kit's extraction
     - timing of saved databases
     - +0.67 measured, +0.88 sign-off (first layout)
     - 0
     - +0.085
     -
     -
     -
     - correlation.rst
   * - measured wire values, scan order, gates at their registers, decap; banks at the ends and beside the elbow
     - global route
     - +1.40 ends, +1.33 elbow (estimate)
     - 0
     - +0.108 ends
     - 0.5% and 1.2% of the die over 100%
     -
     -
     - closure.rst
   * - new flow to GDS, sign-off's slack, clocks, electrical, power and ir checks
     - GDS
     - +1.56 (sign-off)
     - 0
     - +0.097
     - 0.5% (global route)
     - 31 (router)
     - 455,374 (sign-off)
     - closure.rst, correlation.rst
   * - hand-off views
     - views and read-back
     -
     -
     -
     -
     -
     -
     - handoff.rst
   * - closing run, make signoff on a clean checkout of 26abde4 (release 1.0 only)
     - GDS, SIGNOFF PASS
     - +1.558 (sign-off)
     - 0
     - +0.097
     - 0.5% (global route)
     - 31 (router), 0 (sign-off)
     - 455,374 (sign-off)
     - worst_paths.rst; its lines are signoff.txt as committed in dcbc9c8
   * - release 1.0, signoff --release on the closing layout
     - SIGNOFF PASS, nothing open
     - +1.558 (sign-off)
     - 0
     - +0.097
     -
     - 0 (sign-off)
     - 455,374 (sign-off)
     - release.txt
   * - release 1.1 eco, two sign-off runs on its layout (2f8b934)
     - SIGNOFF OPEN: equiv pending, every other check passed
     - +0.764 (sign-off)
     - 0
     - +0.097
     -
     - 0 (sign-off)
     - 459,846 (sign-off)
     - eco.rst
   * - closing run of both releases, make signoff on a clean checkout of 672d10a
     - 1.0 SIGNOFF PASS (figures as the 26abde4 run); 1.1 SIGNOFF OPEN, equiv pending, 30 checks passed; every project check passed on both
     - +1.558 (1.0), +0.764 (1.1)
     - 0
     - +0.097
     -
     - 0 (sign-off)
     - 455,374 (1.0), 459,846 (1.1)
     - signoff.txt, worst_paths.rst
   * - release 1.1, signoff --release on the same ECO layout (clean run of ca62104)
     - SIGNOFF FAIL: equiv refused (the pending item), 30 checks passed
     - +0.764 (sign-off)
     - 0
     - +0.097
     -
     - 0 (sign-off)
     - 459,846 (sign-off)
     - release-1.1.txt
   * - release 1.1, equiv and rtl against the logical ECO netlist (--only, same ECO layout, f5a86a4)
     - equiv PASS (6 of 6 items, 0 undecided, was 301), rtl PASS
     -
     -
     -
     -
     -
     -
     - eco.rst
   * - closing run of both releases, make signoff on a clean checkout of f5a86a4
     - 1.0 SIGNOFF PASS; 1.1 SIGNOFF FAIL on record alone (synth_cells 36,547 against the 37,435 recorded for the old reference), 30 checks passed, equiv among them
     - +1.558 (1.0), +0.764 (1.1)
     - 0
     - +0.097
     -
     - 0 (sign-off)
     - 455,374 (1.0), 459,846 (1.1)
     - eco.rst
   * - closing run of both releases, make signoff on a clean checkout of c17aa91
     - 1.0 SIGNOFF PASS; 1.1 SIGNOFF PASS (31 checks, nothing pending); every project check passed on both
     - +1.558 (1.0), +0.764 (1.1)
     - 0
     - +0.097
     -
     - 0 (sign-off)
     - 455,374 (1.0), 459,846 (1.1)
     - signoff.txt, eco.rst
   * - release 1.1, signoff --release on the ECO layout of the c17aa91 closing run
     - SIGNOFF PASS, nothing open (31 checks)
     - +0.764 (sign-off)
     - 0
     - +0.097
     -
     - 0 (sign-off)
     - 459,846 (sign-off)
     - release-1.1.txt
   * - release 1.2 folded RTL before gating, routed trial of 6238c50, signoff --only power
     - GDS, power 104.16 mW
     -
     -
     -
     -
     -
     -
     - power.rst
   * - release 1.2 clock gates, first routed trial of 9d0c2cd, signoff --only power,slack,clocks,electrical
     - GDS, power 85.67 mW; electrical FAIL: scan_in[1] drove a flop beside its input buffer (restitch fixed in 1239a8c)
     - +1.149 (sign-off)
     - 0
     - +0.062
     -
     -
     -
     - power.rst
   * - release 1.2, make signoff SIGNOFF_FLAGS=--record in the working build of c0de60b
     - SIGNOFF PASS (29 checks, record written), every project check passed, power 86.57 mW
     - +1.768 (sign-off)
     - 0
     - +0.110
     - 17 edges over by 17 tracks (global route)
     - 31 (router), 0 (sign-off)
     - 456,951 (sign-off)
     - power.rst
   * - closing run of release 1.2, make signoff on a clean checkout of 0f101f9
     - SIGNOFF PASS (30 checks, record within 2%), every project check passed, power 86.57 mW; layout byte-identical to the c0de60b run
     - +1.768 (sign-off)
     - 0
     - +0.110
     - 17 edges over by 17 tracks (global route)
     - 31 (router), 0 (sign-off)
     - 456,951 (sign-off)
     - signoff.txt, power.rst
   * - release 1.2, signoff --release on the layout of the 0f101f9 closing run
     - SIGNOFF PASS, nothing open (30 checks)
     - +1.768 (sign-off)
     - 0
     - +0.110
     -
     - 0 (sign-off)
     - 456,951 (sign-off)
     - release-1.2.txt
   * - release 1.2 hand-off views, make handoff after the 0f101f9 closing run
     - views written; read-back 53 passed, 1 failed (shift SDC setup, 15 ps against 10 allowed)
     -
     -
     -
     -
     -
     -
     - handoff.rst
   * - release 1.3: the 1.2 RTL with the flow at 11.111 ns (0e2be5a), both grades signed off
     - GDS; every check passed at both grades but record (no figures yet); power 87.74 and 105.16 mW
     - +0.685 at 90 MHz, +2.907 at 75 MHz (sign-off)
     - 0
     - +0.104
     -
     - 0 (sign-off)
     - 468,410 (sign-off)
     - speed.rst
   * - release 1.3: clock tree trials on inverters and clock buffers, the skew bound and leaf settings
     - GDS for each trial
     - +0.383 to +0.624
     - 0
     - +0.085 to +0.105
     -
     -
     -
     - clock_tree.rst
   * - release 1.3: lane filter and update in Booth and carry-save form, five to eight placer seeds each
     - detailed placement
     - no gain over the 1.2 form
     -
     -
     -
     -
     -
     - speed.rst
   * - release 1.3: context sums rebuilt with kept prefix adders
     - detailed placement
     - +1.011 against +0.706 (placement)
     -
     -
     -
     -
     -
     - speed.rst
   * - release 1.3: trim of early clock leaf nets in the closure ECO stage
     - GDS; sign-off's slack, clocks, electrical, routing and antenna passed
     - +1.016 (sign-off)
     - 0
     - +0.060
     -
     - 0 (sign-off)
     -
     - clock_tree.rst
   * - release 1.3 working build with the trim and the final RTL, make signoff SIGNOFF_FLAGS=--record
     - SIGNOFF PASS at both grades; clk_core skew 0.595 ns at ss, so the trim was taken out
     - +0.847 at 90 MHz (sign-off)
     - 0
     - +0.066
     -
     - 0 (sign-off)
     - 467,650 (sign-off)
     - clock_tree.rst
   * - release 1.3 closing run, make signoff SIGNOFF_FLAGS=--record on a clean checkout of e65d19f
     - SIGNOFF PASS at both grades (29 checks each), every project check passed; power 87.44 and 104.81 mW
     - +0.780 at 90 MHz, +3.002 at 75 MHz (sign-off)
     - 0
     - +0.093
     -
     - 0 (sign-off)
     - 467,517 (sign-off)
     - signoff.txt, speed.rst, worst_paths.rst
   * - release 1.3, signoff --release of both grades on the layout of the e65d19f closing run
     - SIGNOFF PASS at both grades, nothing open (30 checks each, record within 2%)
     - +0.780 at 90 MHz, +3.002 at 75 MHz (sign-off)
     - 0
     - +0.093
     -
     - 0 (sign-off)
     - 467,517 (sign-off)
     - release-1.3.txt
   * - release 1.3 hand-off views, make handoff after the e65d19f closing run
     - views written, a functional SDC for each grade; read-back 60 passed, 0 failed
     -
     -
     -
     -
     -
     -
     - handoff.rst
   * - release 1.4: spare grid trials on the legal placement (any logic, 40 or 10 cells a square, pins for reach)
     - detailed placement, two of them routed
     - +0.855 at 90 MHz on the 103-group layout (sign-off's slack check)
     - 0
     - +0.094
     -
     -
     -
     - spares.rst
   * - release 1.4 closing run, make signoff SIGNOFF_FLAGS=--record on a clean checkout of 1845f50
     - SIGNOFF PASS at both grades (29 checks each), every project check and the spare report passed; power 86.65 and 103.85 mW
     - +0.918 at 90 MHz, +3.140 at 75 MHz (sign-off)
     - 0
     - +0.095
     -
     - 0 (sign-off)
     - 480,105 (sign-off)
     - signoff.txt, spares.rst, worst_paths.rst
   * - release 1.4, signoff --release of both grades on the layout of the 1845f50 closing run
     - SIGNOFF PASS at both grades, nothing open (30 checks each, record within 2%)
     - +0.918 at 90 MHz, +3.140 at 75 MHz (sign-off)
     - 0
     - +0.095
     -
     - 0 (sign-off)
     - 480,105 (sign-off)
     - release-1.4.txt
   * - release 1.4 hand-off views, make handoff after the 1845f50 closing run
     - views written with the spares, a functional SDC for each grade; read-back 60 passed, 0 failed
     -
     -
     -
     -
     -
     -
     - handoff.rst
   * - release 1.5 ECO, first routed trial (gates filling the nearer group first)
     - ECO layout; partial sign-off of cma_eq-1.5 (equiv, slack, electrical, frozen, antenna, clocks, sdc passed)
     - +2.250 at 75 MHz (the new decode path from ``ahb_addr[5]``), +0.918 at 90 MHz (sign-off)
     - 0
     - +0.098
     -
     - 0 on the ECO's nets
     - 480,105
     - eco-1.5.rst
   * - release 1.5 ECO, each gate in a named group
     - ECO layout; partial sign-off of cma_eq-1.5 (slack, electrical, frozen, antenna, routing passed)
     - +3.140 at 75 MHz; the decode path +3.177 against the input budget (sign-off)
     - 0
     - +0.098
     -
     - 0 on the ECO's nets
     - 480,105
     - eco-1.5.rst
   * - release 1.5, trial sign-off of cma_eq-1.5 on the same layout
     - every check passed but record (no row yet), 30 checks
     - +3.140 (sign-off)
     - 0
     - +0.098
     -
     - 0 (sign-off)
     - 480,105
     - eco-1.5.rst
   * - release 1.5 closing run, make signoff SIGNOFF_FLAGS=--record on a clean checkout of c7fadfe
     - SIGNOFF PASS for cma_eq, cma_eq_90 and cma_eq-1.5; cma_eq_90-1.5 FAIL on routing, a routing process killed (exit -9) beside a third sign-off, 29 other checks passed; every project check passed on both layouts
     - +3.140 at 75 MHz, +0.918 at 90 MHz on both layouts; the decode +3.177 (sign-off)
     - 0
     - +0.095 (1.4), +0.098 (1.5)
     -
     - 0 (sign-off)
     - 480,105 (sign-off)
     - signoff.txt, eco-1.5.rst
   * - release 1.5 release run, make signoff SIGNOFF_FLAGS=--release on a clean checkout of 9fbf13c
     - SIGNOFF PASS in release mode for all four (30 checks for cma_eq and cma_eq_90, 31 for cma_eq-1.5 and cma_eq_90-1.5, nothing open); every project check passed on both layouts
     - as the closing run
     - 0
     - as the closing run
     -
     - 0 (sign-off)
     - 480,105 (sign-off)
     - release-1.5.txt
   * - release 1.5 and 1.4 hand-off views, make handoff and make handoff HANDOFF_RELEASE=1.4 on the c7fadfe build
     - views written from the ECO database and from the 1.4 database; read-back 60 passed, 0 failed for each
     -
     -
     -
     -
     -
     -
     - handoff.rst
   * - release 1.6 trial, legs 1099.86 x 979.20 um (strips 60.06 and 97.64 um)
     - routed; tree-stage latest clk_core sink 2.866 ns (placement wires)
     - +0.22 at global route, +0.186 routed (kit's extraction; 90 MHz clock)
     - 0
     - +0.096 (routed)
     - 378 tracks over in 214 gcells (global route)
     - 31 router markers, all at the notch pins
     - 469,634 logic
     - outline-1.6.rst
   * - release 1.6 trial, legs 1099.86 x 992.80 um (strip 111.24 um)
     - global route; tree-stage latest sink 3.173 ns
     - +0.15 (global route, 90 MHz clock)
     - 0
     -
     - 203 tracks over in 154 gcells
     -
     -
     - outline-1.6.rst
   * - release 1.6 trial, legs 1099.86 x 1006.40 um (strip 124.84 um), the outline taken
     - routed; tree-stage latest sink 2.817 ns, routed 2.843 ns (kit's extraction)
     - +0.71 at global route, +0.672 routed (kit's extraction; 90 MHz clock)
     - 0
     - +0.098 (routed)
     - 76 tracks over in 63 gcells
     - 31 router markers, all at the notch pins
     - 469,634 logic
     - outline-1.6.rst
   * - release 1.6 trial, legs 1099.86 x 1020.00 um (strip 138.44 um)
     - global route; tree-stage latest sink 3.039 ns
     - +0.55 (global route, 90 MHz clock)
     - 0
     -
     - 59 tracks over in 55 gcells
     -
     -
     - outline-1.6.rst
   * - release 1.6 trial, legs 1115.04 x 1006.40 um (channel 75.24, strip 124.84 um)
     - global route; tree-stage latest sink 3.062 ns
     - +0.56 (global route, 90 MHz clock)
     - 0
     -
     - 43 tracks over in 37 gcells
     -
     -
     - outline-1.6.rst
   * - release 1.6 closing run, make signoff SIGNOFF_FLAGS=--record on a clean checkout of 58a0161
     - SIGNOFF PASS for cma_eq and cma_eq_90 (28 checks each; lock not compared, the checkout lay outside the lock's folder); every project check passed (58 min, exit 0)
     - +3.050 at 75 MHz, +0.828 at 90 MHz (sign-off)
     - 0
     - +0.093
     - 76 tracks over in 63 gcells (global route)
     - 0 (sign-off)
     - 479,348 (sign-off)
     - signoff.txt, outline-1.6.rst
   * - release 1.6 hand-off views, make handoff on a build whose final DEF is byte-identical to the closing run's
     - views written with the new LEF; read-back 60 passed, 0 failed
     -
     -
     -
     -
     -
     -
     - handoff.rst
   * - release 1.6 release run, make signoff SIGNOFF_FLAGS=--release on a clean checkout of 634e541
     - SIGNOFF PASS in release mode for cma_eq and cma_eq_90 (30 checks each, lock and record compared, nothing open); every project check passed (71 min, exit 0); final DEF byte-identical to the closing run's
     - as the closing run
     - 0
     - as the closing run
     -
     - 0 (sign-off)
     - 479,348 (sign-off)
     - release-1.6.txt
   * - release 1.7 trial, the mended RTL (0b63bb3) on the 1.6 flow
     - routed; sign-off slack, electrical and clocks at 90 MHz
     - +0.501 at 90 MHz (sign-off)
     - 0
     - +0.091
     -
     - 31 router markers, all at the notch pins
     -
     - clock_tree.rst
   * - release 1.7 trial, bank ties beside their pins, wide tie wires, a buffer for each scan input
     - routed; sign-off parasitics, slack, electrical, clocks (both grades) and power (75 MHz); latest sink 3.203 ns
     - +2.806 at 75 MHz, +0.584 at 90 MHz (sign-off)
     - 0
     - +0.096
     -
     - 31 router markers, all at the notch pins
     -
     - routing.rst, clock_tree.rst
   * - release 1.7 tree trials on that placement: leaf clusters of 50, 75 and 100 um, 16 sinks a cluster, 300 um between buffers
     - clock tree; tree-stage latest sink 2.851, 2.797, 3.038, 3.126 and 3.612 ns
     -
     -
     -
     -
     -
     -
     - clock_tree.rst
   * - release 1.7 trial, leaf clusters at most 75 um across, the layout taken
     - routed; sign-off parasitics, slack, electrical, clocks and power at both grades; latest sink 2.970 ns
     - +2.796 at 75 MHz, +0.574 at 90 MHz (sign-off)
     - 0
     - +0.096
     -
     - 31 router markers, all at the notch pins
     -
     - clock_tree.rst
   * - release 1.7 closing run, make signoff SIGNOFF_FLAGS=--record on a clean checkout of 73fd65e
     - SIGNOFF PASS for cma_eq and cma_eq_90 (29 checks each, the lock compared); every project check passed (2309 s, exit 0); final DEF byte-identical to the 75 um trial's
     - +2.796 at 75 MHz, +0.574 at 90 MHz (sign-off)
     - 0
     - +0.096
     - 214 tracks over in 162 gcells (global route)
     - 0 (sign-off)
     - 481,280 (sign-off)
     - signoff.txt, routing.rst, clock_tree.rst
   * - an earlier release 1.7 closing run on a clean checkout of aeec69b
     - SIGNOFF FAIL at both grades on crossings alone (hresetn to the slave's early address-phase flops), 28 other checks passed; the crossing was listed with its reason at 73fd65e
     - +2.796 at 75 MHz, +0.574 at 90 MHz (sign-off)
     - 0
     - +0.096
     -
     - 0 (sign-off)
     - 481,280 (sign-off)
     -
   * - release 1.7 release run, make signoff SIGNOFF_FLAGS=--release on a clean checkout of a384768
     - SIGNOFF PASS for cma_eq and cma_eq_90 (30 checks each, lock and record compared, nothing open); every project check passed (1866 s, exit 0); final DEF byte-identical to the closing run's
     - as the closing run
     - 0
     - as the closing run
     -
     - 0 (sign-off)
     - 481,280 (sign-off)
     - release-1.7.txt
   * - release 1.8 clock trim trials 1 to 6: the closure ECO stage alone on the routed 1.7 database, with the settings of each
     - routed; flow extraction only; trials 1, 4 and 5 stopped (cells legalized 135 um away, open clock nets in the final report)
     -
     -
     -
     -
     -
     -
     - clock_tree.rst
   * - release 1.8 clock trim trial 7, the trim taken (700e386)
     - routed; sign-off parasitics, slack, electrical, clocks and power at both grades; clk_core 2.7006 to 2.9660 ns at ss, skew 0.2654 ns; make handoff 60 passed
     - +2.832 at 75 MHz, +0.610 at 90 MHz (sign-off)
     - 0
     - +0.081
     -
     - 31 router markers, all at the notch pins
     -
     - clock_tree.rst, handoff.rst
   * - release 1.8 closing run, make signoff SIGNOFF_FLAGS=--record on a clean checkout of 396848b
     - SIGNOFF PASS for cma_eq and cma_eq_90 (29 checks each, the lock compared); every project check passed (2128 s, exit 0); final DEF byte-identical to trial 7's
     - +2.832 at 75 MHz, +0.610 at 90 MHz (sign-off)
     - 0
     - +0.081
     - 214 tracks over in 162 gcells (global route, as 1.7)
     - 0 (sign-off)
     - 481,777 (sign-off)
     - signoff.txt, clock_tree.rst
   * - release 1.8 release run, make signoff SIGNOFF_FLAGS=--release on a clean checkout of 9bcc1ab
     - SIGNOFF PASS for cma_eq and cma_eq_90 (30 checks each, lock and record compared, nothing open); every project check passed (2121 s, exit 0); final DEF byte-identical to the closing run's
     - as the closing run
     - 0
     - as the closing run
     -
     - 0 (sign-off)
     - 481,777 (sign-off)
     - release-1.8.txt

checks.rst shows the project's own checks failing on damaged inputs.
placed.png shows the final placement's cell density of the release 1.7
layout, which release 1.8 keeps (make image on the trial build whose final
DEF is byte-identical to that of the 73fd65e closing run; blue sparse, red
full) with the SRAMs
solid red: the logic fills the elbow and spreads into the bands south of
the west bank block and west of the south one, and the channels and
strips beside the banks hold the bank wrappers' registers and the logic
next to them.

Sign-off counts 36,086 logic cells and 42,028 placed cells, taps, fill and
decap left out, in the 1.0 closing run; the layout fills 57.5% of the
L-shaped core with its 49,376 decap cells. In the release 1.2 closing run
it counts 36,632 logic cells and 43,187 placed cells, in the release
1.3 closing run 37,470 logic cells and 44,261 placed cells, and in the
release 1.4 closing run 37,470 logic cells and 45,732 placed cells, the
1,260 spare cells among the placed ones.

eco-1.5.png shows the release 1.5 ECO region (make image-eco on the ECO DEF, byte-identical to that of the c7fadfe closing run): the used spares in red, the unused cells of their two groups in amber, the logic on the rerouted nets dark grey, the new nets blue and the touched nets green, over the other cells and a faint trace of the other wires.

layout.png shows the routed block of release 1.8 (make image-routed on
the final DEF of the 396848b closing run), with the supply grid and the
signal wires hidden, the cell density coloured as in placed.png and the
SRAMs solid; the rows of decap cells in the whitespace show as full.
spares.png marks each spare group of that DEF in red (make image-spares),
and clock_trim.png each delay cell of the clock trim (make image-trim),
over the cell density in grey and the SRAMs in blue. signoff.txt holds
the lines of the release 1.8 closing run (396848b), and release-1.8.txt
those of the release run; those of release 1.7 are in it at commit
e3efbd4, those of release 1.6 at commit deeb191, those of release 1.5 and 1.4 at
commit 81e7bee (release 1.4 alone also at 135e0c2), those of release 1.3
at commit 3161556, those of release 1.2 at commit 7b89657, and those of
releases 1.0 and 1.1 at commit c93cdd5. The
router marks every channelizer pin on the notch's inner edges as a short
(31 markers); sign-off's routing and DRC checks find nothing there
(routing.rst).
