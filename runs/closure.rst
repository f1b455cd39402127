Closure of the routed layout
============================

The first routed layout (runs/routing.rst) signed off after a clock-slew
ECO. The flow was then changed at the causes that its records showed: the
wire values (runs/correlation.rst), the scan order, the clock gates'
places, decoupling and the place of the tap banks. Each change was judged at
global route, where the flow is deterministic: the same inputs gave the same
databases, byte for byte, in two build folders. Figures are from
scripts/stage_summary.tcl (cells without fill, taps and decaps, setup at ss
and hold at ff in the functional mode, wires estimated from placement with
the measured values) and scripts/scan_report.tcl, and from the flow's logs.

Scan order
----------

The chains were ordered once, on the first global placement, in serpentine
bands 100 um tall. Placement then moved the flops, and every later stage
buffered the long links. flow/scan_stitch.tcl now takes the chains apart
after legalization, removes the buffers that served only them, and orders
each clock's flops again. It tries serpentine bands of 10, 15, 20, 30, 50
and 100 um, with the flops behind each clock gate kept together and without,
and keeps the shortest. Bands of 20 um without grouping won for clk_core
(the groups lie in the same bands already) and 15 um for hclk. Repair then
runs on the new links before the tree.

.. list-table:: Scan paths, at global route
   :header-rows: 1

   * - figure
     - first layout's flow
     - ordered again
   * - scan links, straight length
     - 254.7 mm
     - 113.1 mm
   * - longest link
     - 1,155 um
     - 1,468 um
   * - buffers between a flop and the next scan input
     - 805
     - 46
   * - hold buffers, tree and global route
     - 17 + 73
     - 0 + 4
   * - worst hold slack at ff (scan inputs are the worst endpoints)
     - +0.105 ns
     - +0.108 ns

The longest link is now a chain's first flop, reached from its scan_in pin
on the south edge. The buffer count includes those on functional nets that
also feed a scan input.

Clock tree
----------

Both clocks enter on the south edge (flow/pins.tcl). flow/cts_pre.tcl moves
each of the 84 clock gates to the centre of its registers before the tree is
built, so that a gated branch starts beside its sinks. The tree builder
balances the SRAM clock pins with the registers around them, and sizes its
buffers and inverters by load. Two settings from the structure were tried
and dropped, because both built a worse tree at the same placement:

.. list-table:: clk_core tree at its own estimate (ss)
   :header-rows: 1

   * - setting
     - latency (ns)
     - skew (ps)
     - largest register slew (ps)
     - hold buffers
   * - builder's choice, gates moved, platform wire values
     - 2.88 to 3.03
     - 152
     - 163
     - 13 + 41
   * - clusters of 24 sinks within 60 um
     - 2.91 to 3.35
     - 440
     - 192
     - 16
   * - builder's choice, measured wire values
     - 2.45 to 2.59
     - 139
     - 163
     - 0 + 4
   * - clkbuf_4 to clkbuf_16 only, measured wire values
     - 3.19 to 3.56
     - 369
     - 162
     - 112 + 14

Smaller clusters doubled the buffers and the levels, and a tree without
inverters took a level more. The builder aims at 163 ps at the slow corner,
which is about 110 ps at typical, within sign-off's 150 ps. On the routed
layout the ECO's check (clock pins over 140 ps at typical with the kit's
extraction) finds none, and sign-off's clock check reads 99 ps at most in the
closing run.

``make clock-report`` on the closing run, with sign-off's parasitics, gives
for ``clk_core`` an insertion delay of 2.374 to 2.640 ns at ss (skew
0.266 ns), 1.327 to 1.476 ns at tt (0.150 ns) and 0.898 to 0.995 ns at ff
(0.096 ns), and for ``hclk`` 0.563 to 0.572 ns at ss (8 ps of skew); the
first layout's tree read 1.77 to 1.97 ns at tt on the flow's extraction. The
full table for each clock, corner and mode is in the integration notes
(Clock insertion delay).

Decoupling
----------

Half of the core held only fill cells. flow/route_decap.tcl places decap
cells there after global routing and before detailed routing, where the
static drop of the grid is largest. The target is ten times the capacitance
that the logic switches in a cycle: 45.5 mW of logic power at 1.8 V and
75 MHz move 337 pC a cycle, or 187 pF, so 1.9 nF. Each cell is valued by
its two gates' area at 8.3 fF/um2 (decap_12: 6.7 um2, 55.8 fF).

.. list-table:: Decoupling
   :header-rows: 1

   * - figure
     - value
   * - decap cells
     - 49,376 (decap_3 to decap_12)
   * - capacitance added
     - 1,900 pF
   * - leakage read by sign-off's power check
     - 0.0860 mW (0.0858 mW without decap)

The kit's Liberty gives each decap cell 3.2 pW of leakage, so the cells add
0.2 uW. Static IR drop is unchanged, as decap only acts on transients, which
no check here simulates.

Tap banks against the data flow
-------------------------------

The tap banks stand at the far ends of the legs (arrangement ``ends``), and
the lanes gather in the elbow. flow/macro_place.tcl also places them beside
the elbow (arrangement ``elbow``): the west block moved south by whole
6.9 um routing cells to just above the elbow, port 0 facing it, and the
south block at the west end of its leg, mirrored so that port 0's address
pins face west and its data pins north or along the channel between its
rows. Turning the south banks a quarter would have faced their data pins
west too, but lays their met4 supply pins along the met5 straps, and the
grid could not reach them. Both were run to global route twice, with the
platform's wire values and with the measured ones:

.. list-table:: Global route, ends against elbow
   :header-rows: 1

   * - wires
     - arrangement
     - routed length (mm)
     - bank nets, HPWL (mm)
     - buffers
     - setup ss (ns)
     - hold buffers
     - power ss (mW)
     - die over 100%
   * - platform
     - ends
     - 3,575
     -
     - 2,650
     - +1.551
     - 0 + 10
     - 193.8
     - not read
   * - platform
     - elbow
     - 3,556
     -
     - 3,061
     - +1.570
     - 13 + 41
     - 204.7
     - 1.1%
   * - measured
     - ends
     - 3,575
     - 137.5
     - 2,925
     - +1.397
     - 0 + 4
     - 196.3
     - 0.5%
   * - measured
     - elbow
     - 3,605
     - 93.5
     - 3,184
     - +1.334
     - 11 + 5
     - 195.0
     - 1.2%

The elbow cuts the 792 bank nets by a third, but they are 4% of all wiring,
and the banks beside the elbow crowd the mouths of their channels, where the
router detours. Total routed length did not fall, and the elbow needed more
buffers and hold repair in both pairs of runs, so the banks stay at the ends
(BANK_ARRANGEMENT = ends). banks_ends.png and banks_elbow.png show the two
layouts at global route with the measured values (cell density, SRAMs
solid). Power is the timer's estimate with default activity, not sign-off's.

Not checked
-----------

Each comparison is one placement of each kind, and the flow has no seed to
draw another. The clock settings were judged on the tree builder's own
estimate, not after routing.
