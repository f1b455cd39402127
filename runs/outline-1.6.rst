Release 1.6 outline
===================

Release 1.6 keeps release 1.5's function, now in the RTL, and is placed and
routed again on a smaller L. The notch holds the neighbour's output buffer,
which does not change, so it keeps its 1285.70 x 1275.68 um and the
channelizer pins keep their offsets from its inner corner. Only the legs
are made thinner. flow/outline.tcl holds the result; the flow's die and
core polygons, the grid, strap and feed-point scripts and the floorplan
check take it from there.

Legs from the rows, sites and routing grid
------------------------------------------

Each leg holds its 2 x 2 bank block (1019.56 x 859.8 um, two 479.78 x
397.5 um SRAMs a row with a 60 um column channel, two rows with a 64.8 um
row channel), unrotated and flush with the leg's outer edges, and the core
margins of 10.12 um (22 sites) in x and 10.88 um (4 rows) in y.

- West leg (x): 10.12 + 1019.56 + a channel of at least 60 um + 10.12 =
  1099.80 um at least. The notch's inner corner must fall on a site, so the
  core's width in the leg, 1099.86 - 20.24 = 1079.62 um, is 2,347 sites of
  0.46 um: the west leg is 1099.86 um and the channel 60.06 um, past a
  block met4 strap of each net (54.4 um pitch) for the SRAMs' met5 straps.
- South leg (y): 10.88 + 859.8 + a strip + 10.88. The leg must be a whole
  number of rows (2.72 um) and the west banks, flush with the top edge,
  must keep their top edges 0.8 to 1.5 um above a 6.9 um line of
  global-routing cells, as every SRAM since release 1.0. The top edge is
  the south leg plus 1275.68 - 10.88 um, so only every fifth row count
  qualifies near the plan's strip: 979.20 um (strip 97.64 um, top edge
  1.50 um above a line), 992.80 um (111.24 um, 1.30), 1006.40 um (124.84
  um, 1.10) and 1020.00 um (138.44 um, 0.90). The south banks stay flush
  with the bottom edge, 1.28 um above a line, as before.
- The notch's inner corner then lies on both grids, and the met5 tracks
  are taken from it (below).

.. list-table::
   :header-rows: 1

   * - legs, west x south (um)
     - strips, west and south (um)
     - bounding box (um, um2)
     - L-shaped die, L core (um2)
     - start over the L core (derivation)
   * - 1099.86 x 979.20
     - 60.06, 97.64
     - 2385.56 x 2254.88, 5,379,152
     - 3,739,010, 3,641,902
     - 59.5%
   * - 1099.86 x 992.80
     - 60.06, 111.24
     - 2385.56 x 2268.48, 5,411,595
     - 3,771,453, 3,674,070
     - 59.0%
   * - **1099.86 x 1006.40 (release 1.6)**
     - 60.06, 124.84
     - 2385.56 x 2282.08, 5,444,039
     - 3,803,897, 3,706,238
     - 58.5%
   * - 1099.86 x 1020.00
     - 60.06, 138.44
     - 2385.56 x 2295.68, 5,476,482
     - 3,836,341, 3,738,407
     - 58.0%
   * - 1115.04 x 1006.40
     - 75.24, 124.84
     - 2400.74 x 2282.08, 5,478,681
     - 3,838,539, 3,740,550
     - 58.0%
   * - release 1.5: 1285.70 x 1275.68
     - 245.90, 394.12
     - 2571.40 x 2551.36, 6,560,567
     - 4,920,425, 4,813,273
     - 45.4% (45.2% measured)

The start is the specification's formula, (S + M + 0.0166 (A - M)) / A,
with S = 419,148 um2 the 1.6 RTL's cells after the scan swap and M =
1,716,413 um2 the nine SRAMs, both read from the 1.6 floorplan database;
taps take 1.66% of the rows. Every candidate lies within the 5.50 mm2 bound
and above 57%. On the taken outline the floorplan check measures 58.5% at
the floorplan (the tap cells there are 33,179 um2, 1.67% of A - M), and it
holds that start within 1.5 points of the derivation's 58.5%.

Choice of the strips at global route
------------------------------------

Each candidate was run through global routing with the scripts of commit
51e3f80 and only the legs changed (the first and the taken one on to the
routed database). The router reports its overflowed gcells, and
scripts/congestion_mouths.tcl (``make congestion``) counts them in windows
at the mouths of the west block's row channel and the south block's column
channel, the two that open toward the notch side, and at three corners
where the trials crowded. Figures are tracks over capacity, from each
trial's global route.

.. list-table::
   :header-rows: 1

   * - legs (um)
     - whole die
     - west row channel mouth
     - south column channel mouth
     - south row channel, west mouth
     - south block's north-west corner
     - west block's south-east corner
     - tightest gcells
     - worst setup at global route (90 MHz, flow)
     - latest clk_core sink at the tree stage (ss, placement wires)
   * - 1099.86 x 979.20
     - 378
     - 0
     - 0
     - 74
     - 235
     - 0
     - 123%; 0.5% of the die over 100%
     - +0.22 ns
     - 2.866 ns
   * - 1099.86 x 992.80
     - 203
     - 0
     - 0
     - 54
     - 116
     - 0
     - 114%; 0.9%
     - +0.15 ns
     - 3.173 ns
   * - **1099.86 x 1006.40**
     - 76
     - 0
     - 0
     - 21
     - 11
     - 30
     - 113%; 1.0%
     - +0.71 ns
     - 2.817 ns
   * - 1099.86 x 1020.00
     - 59
     - 0
     - 0
     - 9
     - 10
     - 6
     - 110%; 0.9%
     - +0.55 ns
     - 3.039 ns
   * - 1115.04 x 1006.40
     - 43
     - 0
     - 0
     - 3
     - 10
     - 11
     - 112%; 0.8%
     - +0.56 ns
     - 3.062 ns
   * - release 1.5 (81e7bee build)
     - 32
     - 0
     - 0
     - 6
     - 14
     - 0
     - 112%; 0.7%
     - +0.76 ns
     - 2.951 ns

The two mouths that the plan named stayed clear in every trial: the soft
keep-outs over them hold the placer off, and the channels carry only the
banks' own nets. The crowding came instead where the logic, which fills
the elbow and the bands beside the blocks, meets the south block's west
edge: at its row channel's west mouth, which carries banks 5 and 7's
port-0 nets toward the elbow, and at its north-west corner, where the
strip's nets from banks 4, 6 and the column channel turn into the band. The
strip of 97.64 um put 235 tracks over at that corner; 124.84 um brought it
to 11, near release 1.5's 14. The wider strips beyond it and a 75 um west
channel cut the whole-die overflow further (59 and 43 tracks), but each
moved the tree's latest sink past the 3.0 ns target at the tree stage
(3.039 and 3.062 ns), and the tree builder gave 2.817 ns on the taken
outline. The 979.20 um and the 1006.40 um trials were routed: both
finished with only the 31 known router markers at the notch pins
(runs/routing.rst), with +0.186 ns and +0.672 ns of setup at 90 MHz on the
kit's extraction (release 1.5's layout: +0.769 ns by the same script). The
taken outline is 1099.86 x 1006.40 um, a box of 5.444 mm2.

runs/congestion-1.5.png and runs/congestion-1.6.png draw the overflowed
gcells (orange one track over, red two or three, purple more) over the die
and the SRAMs of release 1.5's layout and of the release 1.6 closing run
(``make congestion``; the 1.5 picture from the 81e7bee build with
scripts/congestion_map.py).

The chip's met5 tracks
----------------------

The chip's met5 grid has 1.6 um straps at a 100 um pitch, with VDD on
y = 100 + 100 k um and VSS on y = 50 + 100 k um in release 1.5's block
coordinates. The notch's inner corner, at y = 1275.68 um there, keeps its
place on the chip, so VDD lies 24.32 um and VSS 74.32 um above the corner,
modulo 100 um, in every release. Release 1.6's corner is at y = 1006.40
um, so its tracks are VDD on y = 30.72 + 100 k um and VSS on
y = 80.72 + 100 k um. No whole number of rows makes the 269.28 um shift a
multiple of the pitch, so the grid's met5 offset (42.64 um above the core's
bottom edge for the first VSS strap), the macro straps and the feed points
of the IR analysis (signoff/cma_eq.common.toml, written by
scripts/power_sources.tcl) are all taken from the corner. The floorplan
stage stops where a kept met5 strap lies off those tracks, and its log
gives them (FLW-0912).

Area
----

Sign-off counts 479,348 um2 of standard cells on the 1.6 layout
(cell_area_um2 of the closing run; 480,105 um2 on the 1.5 layout), and the
flow adds decap cells for 1.9 nF in the whitespace before detailed
routing. ``make area-table`` on the final database of the closing run:

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - area (um2)
     - share of the L core (3,706,238 um2)
   * - SRAMs
     - 9
     - 1,716,413
     - 46.3%
   * - logic (with the tree, repair and buffers)
     - 45,457
     - 469,634
     - 12.7%
   * - spare cells
     - 984
     - 9,542
     - 0.3%
   * - tap cells
     - 26,518
     - 33,179
     - 0.9%
   * - antenna diodes
     - 69
     - 173
     - 0.0%
   * - decap (1,900 pF)
     - 49,900
     - 545,239
     - 14.7%
   * - fill
     - 127,490
     - 905,480
     - 24.4%

The layout is 60.1% full before decap and 74.9% with it; outside the SRAMs
25.8% and 53.2% (release 1.5's layout: 46.7% and 58.0%, outside the SRAMs
17.2% and 34.7%). Placement density is not the limit; routing on four
layers around the SRAMs is, as the congestion above shows. The elbow
(1099.86 x 1006.40 um, 0.92 mm2 beside bank 8) does not hold the logic at
the placement density of 0.55, and runs/placed.png shows the logic spread
over the elbow and the bands south of the west block (405 um) and west of
the south block (256 um), as the plan put it.

Before and after
----------------

Figures of the release 1.6 closing run (``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit 58a0161 with an
empty build link, 58 min, exit 0: ``cma_eq`` and ``cma_eq_90`` SIGNOFF
PASS, every project check passed) against the release 1.5 layout (c7fadfe
closing run, and its 81e7bee build for the global route). Sign-off's
figures are at ss_100C_1v60 for setup, ff_n40C_1v95 for hold and
tt_025C_1v80 for power and IR; the clock figures are the project's clock
report on sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - bounding box (sign-off's die_area_um2)
     - 2571.40 x 2551.36 um, 6,560,567 um2
     - 2385.56 x 2282.08 um, 5,444,039 um2 (goal 5,500,000)
   * - L-shaped die, L core
     - 4,920,425 and 4,813,273 um2
     - 3,803,897 and 3,706,238 um2
   * - starting utilization over the L core
     - 45.2%
     - 58.5%
   * - final utilization, before and with decap
     - 46.7% and 58.0%
     - 60.1% and 74.9%
   * - sign-off's cell area
     - 480,105 um2
     - 479,348 um2
   * - routed wirelength (sign-off)
     - 2,830,650 um
     - 2,591,367 um (-8.5%)
   * - global route: wirelength, overflow
     - 3,749,323 um; 32 tracks over in 31 gcells, 0.7% of the die over 100%
     - 3,513,963 um; 76 tracks over in 63 gcells, 1.0% of the die over 100%
   * - router markers after detailed routing
     - 31, at the notch pins
     - 31, at the notch pins
   * - setup, func, 75 MHz and 90 MHz
     - +3.140 and +0.918 ns
     - +3.050 and +0.828 ns
   * - setup, shift
     - +18.495 ns
     - +18.650 ns
   * - hold at ff, both modes
     - +0.098 ns
     - +0.093 ns
   * - latest clk_core sink at ss (target 3.0 ns)
     - 2.991 ns
     - 2.888 ns
   * - clk_core skew at ss (target 0.3 ns)
     - 0.370 ns, missed
     - 0.319 ns, missed
   * - clock-pin slew at tt (sign-off, limit 150 ps)
     - 120 ps
     - 109 ps
   * - port registers' clk_core skew at ss (sign-off)
     - 145 ps
     - 139 ps
   * - workload power, 75 and 90 MHz
     - 86.66 and 103.86 mW
     - 87.42 and 104.77 mW
   * - static IR drop, VDD, 75 and 90 MHz (VSS)
     - 0.16% and 0.19%
     - 0.161% and 0.194% (VSS 0.135% and 0.162%)
   * - spare groups
     - 105 (103 whole after the ECO), 141.5 um at worst on the 1.4 layout
     - 82 (71 on the grid, 11 for reach), all whole, 139.6 um at worst, 82.5 um mean
   * - west block row channel mouth, tracks over
     - 0
     - 0
   * - south block column channel mouth
     - 0
     - 0
   * - south block row channel, west mouth
     - 6
     - 21
   * - south block north-west corner
     - 14
     - 11
   * - west block south-east corner
     - 0
     - 30

The power rose by 0.9%: the shorter wires took a little from every data
group, and the new clock tree, with 1,619 buffers and inverters against
1,127, draws 1.13 mW more (runs/power.rst). The west block's south-east
corner, where its 60 um channel meets the band south of it, took 30 tracks
of overflow at global route that release 1.5's 246 um channel did not;
detailed routing cleared it, as it cleared all the rest. The spare groups
follow the smaller cell area by the release 1.4 rule, and every logic cell
lies within 150 um of a whole group (spare report).
