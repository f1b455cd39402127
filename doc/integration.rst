Integration notes
=================

cma_eq is delivered as one hard block for each beam port of the payload
ASIC. This note gives what the chip needs to place, power, clock and
connect it. The function and the ports are in the specification and the
interface specification.

Releases
--------

Nine releases of the block exist. Release 1.1 added the TELEMETRY
register (AHB address 16'h300C, two 16-bit counts of full-scale output
symbols and of short blocks, cleared by software writing back what it
read; the interface specification gives the fields and rules) as an ECO on
the routed 1.0 layout. Release 1.2 has the function of release 1.1, bit for
bit, and draws less power: its SRAM macros and rarely loaded registers are
clock-gated, and it is laid out again. Release 1.3 has the same function
again and is built for a 90 MHz ``clk_core``; its one layout is signed off
as two speed grades (Speed grades below). Release 1.4 is release 1.3 with
groups of spare cells added to its layout for later metal-only ECOs (Spare
cells below). Release 1.5 answers ERROR at the addresses that the register
map does not name, made with nine of those spares as a metal-only ECO on
the routed 1.4 layout (Metal-only ECO below). Ports, pins, pin order, outline,
supplies, macro places and the grid are the same in releases 1.0 to 1.5, so
a chip floorplan made for 1.0 takes each of them unchanged. In 1.0 the
TELEMETRY address reads zero and ignores writes. Release 1.6 has the
function of release 1.5, bit for bit, in a smaller outline: the notch keeps
its size and the legs are thinner, so the footprint, the block's origin on
the chip, the pins on the outer edges, the macro places and the met5 tracks
in block coordinates change (Release 1.6 footprint below). Its ports,
supplies, notch pins and port budgets are those of release 1.5. Release 1.7
mends three faults of release 1.6 and is laid out again in the same
outline, with the same ports, pin regions, macro places and grid. The
notch and ``sym_*`` pins keep their places; within the south edge's
regions the placer puts the ``ahb_*``, clock, reset and scan pins at new
places (111 pins, 88 um apart on average and 353 um at most from their
1.6 places), so the chip takes the 1.7 LEF. In release 1.6 a STATE write
that completed after a carrier's full block had stored its end state was
lost when the carrier's next block followed that block directly; a sample
at position 14 or 15 could be refused for one cycle after the source
paused (``ch_valid`` low with ``ch_ready`` high); and ``ahb_readyout``
could be low in the first two ``hclk`` cycles of a reset, from power-up
or when ``hresetn`` fell over a transfer held at the reset's release.
Release 1.7 behaves as the interface specification states in each case.
Release 1.8 is release 1.7's routed layout with its ``clk_core`` tree
trimmed by the closure ECO stage, which brings the tree's skew within the
project's 0.3 ns target (Clock insertion delay below). Its function,
ports, pins, LEF, outline, macro places and grid are release 1.7's; its
netlist, GDS and timing views are new.

.. list-table::
   :header-rows: 1

   * - release
     - built by
     - hand-off views
   * - 1.0
     - ``make final`` at commit c93cdd5
     - ``make handoff HANDOFF_RELEASE=1.0`` at commit c93cdd5
   * - 1.1
     - ``make telemetry`` at commit c93cdd5 (the ECO stage on the 1.0 database)
     - ``make handoff`` at commit c93cdd5
   * - 1.2
     - ``make final`` at commit 7b89657
     - ``make handoff`` at commit 7b89657
   * - 1.3
     - ``make final`` at commit 3161556
     - ``make handoff`` at commit 3161556
   * - 1.4
     - ``make final`` at commit 81e7bee
     - ``make handoff HANDOFF_RELEASE=1.4`` at commit 81e7bee, into build/handoff-1.4
   * - 1.5
     - ``make metal`` at commit 81e7bee (the ECO stage on the 1.4 database)
     - ``make handoff`` at commit 81e7bee, into build/handoff
   * - 1.6
     - ``make final`` at commit deeb191
     - ``make handoff`` at commit deeb191
   * - 1.7
     - ``make final`` at commit e3efbd4
     - ``make handoff`` at commit e3efbd4
   * - 1.8
     - ``make final``
     - ``make handoff``, into build/handoff

The figures below are those of release 1.8 where they name it, of release
1.7 for its spare groups, of release 1.6 in the Release 1.6 footprint
section, and of release 1.4 elsewhere; the Metal-only ECO section gives
release 1.5's.

Speed grades
------------

The release 1.8 layout, as those of releases 1.3 to 1.7, is signed off as ``cma_eq`` with ``clk_core`` at
13.333 ns (75 MHz) and as ``cma_eq_90`` at 11.111 ns (90 MHz), each against
its own configuration (signoff/cma_eq.toml, signoff/cma_eq_90.toml). A chip
that runs ``clk_core`` at 75 MHz uses the first grade's figures and
constraints, one at up to 90 MHz the second's. Everything else is the same:
``hclk`` at 50 MHz, the shift mode at 20 MHz, the port budgets in ns, the
pins, the outline and the grid. The port budgets leave less time inside
the block at 90 MHz (6.0 ns behind a channelizer input and 4.0 ns behind a
symbol output, against 8.2 and 6.2 ns at 75 MHz); the interface
specification tabulates them. The hand-off constraints are one file for
each grade's functional mode and one shift file for both
(Hand-off views).

Outline and placement
---------------------

Release 1.6: the die is the L-shaped polygon (0, 0) (2385.56, 0)
(2385.56, 1006.40) (1099.86, 1006.40) (1099.86, 2282.08) (0, 2282.08) in um,
a bounding box of 2385.56 x 2282.08 um (5.444 mm2). The north-east notch,
1285.70 x 1275.68 um, is left for the channelizer's output buffer, which
abuts the block's two inner edges there. The notch's inner corner is at
(1099.86, 1006.40) in block coordinates, so the block's origin lies
1099.86 um west and 1006.40 um south of the corner. The block must not be
mirrored or rotated against the pin order below.

Releases 1.0 to 1.5: the die is (0, 0) (2571.40, 0) (2571.40, 1275.68)
(1285.70, 1275.68) (1285.70, 2551.36) (0, 2551.36), with the notch's inner
corner at (1285.70, 1275.68).

Release 1.6 footprint
~~~~~~~~~~~~~~~~~~~~~

A chip floorplan that placed release 1.5 takes release 1.6 as follows. The
notch's inner corner stays where it was on the chip, so the abutment with
the channelizer's buffer and the notch pins are the same, and:

- the block's origin moves 185.84 um east and 269.28 um north on the chip
  (the west leg is that much narrower and the south leg that much lower);
  the outer edges move with it, and the thinner legs give 1.117 mm2 of the
  bounding box back to the chip;
- the new LEF (Hand-off views) has the new SIZE and obstructions, and the
  pins on the west and south edges move (Pins below), as do the SRAMs in
  the block, which a chip's keep-outs over them must follow;
- the chip's met5 grid does not move, and the block's met5 straps over the
  SRAMs still lie on its tracks, but in block coordinates the tracks are
  now VDD on y = 30.72 + 100 k um and VSS on y = 80.72 + 100 k um (Power
  below); a chip that places the block elsewhere must keep the notch's
  inner corner 24.32 um below a VDD track, modulo 100 um;
- the chip's clock insertion budget and the port budgets are unchanged
  (Clocks and resets, Speed grades), and the timing views and constraints
  are the new hand-off's.

Pins
----

All signal pins are on met2 (horizontal edges) or met3 (vertical edges).
flow/pins.tcl places them; the order is:

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - position
   * - notch, west inner edge (x = 1099.86; 1285.70 in 1.0 to 1.5)
     - ``ch_valid``, ``ch_ready``, ``ch_sob``, ``ch_eob``, ``ch_tag[0]`` to ``ch_tag[6]``
     - from 20 um north of the notch's corner, one every 5 um, northward
   * - notch, south inner edge (y = 1006.40; 1275.68 in 1.0 to 1.5)
     - ``ch_i[0]`` to ``ch_i[9]``, ``ch_q[0]`` to ``ch_q[9]``
     - from 20 um east of the notch's corner, one every 5 um, eastward
   * - west (x = 0)
     - ``sym_*``
     - y = 448 to 1254 um (450 to 1250 um in 1.0 to 1.5)
   * - south (y = 0)
     - ``hclk``, ``hresetn``, ``ahb_*``
     - x = 520 to 960 um (520 to 1000 um in 1.0 to 1.5)
   * - south (y = 0)
     - ``clk_core``, ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - x = 960 to 1316 um, west of the south bank block (1000 to 1500 um in 1.0 to 1.5)

The notch pins keep their offsets from the notch's inner corner in every
release. The regions on the outer edges follow the SRAMs in release 1.6:
the symbol output from 40 um above bank 8 to 130 um below the west bank
block, the AHB ports from 30 um east of bank 8, and the test, clock and
reset pins ending 40 um short of the south bank block. The placer puts
each pin within its region; the hand-off's DEF and LEF give the exact
places.

Power
-----

The block's supplies are VDD and VSS (the SRAMs' vccd1 and vssd1 are
joined to them). Its own grid ends on met4: met1 rails and met4 straps
1.6 um wide at a 54.4 um pitch for each net. The block expects the chip's
met5 grid of 1.6 um straps at a 100 um pitch, with VDD 24.32 um and VSS
74.32 um above the notch's inner corner, modulo the pitch: in release 1.6's
block coordinates VDD on y = 30.72 + 100 k um and VSS on y = 80.72 + 100 k um
(releases 1.0 to 1.5: VDD on y = 100 + 100 k um and VSS on y = 50 + 100 k um),
and joins it at every crossing with its met4 straps. Over each SRAM the block carries its own
met5 straps on exactly those tracks, extended 60 um to either side, because
the SRAMs' rings can only be reached from met5. The chip's met5 straps must
therefore fall on those tracks, and no other chip met5 may cross the block
over an SRAM. The static IR limit of 3% per rail is the block's share,
measured with feed points at those crossings and 5 mW for each SRAM.

On the workload run at tt the release 1.8 layout draws 88.4 mW at 75 MHz,
45.0 mW of it the specification's allowance of 5 mW for each SRAM, and
105.9 mW at 90 MHz, 54.0 mW of it the allowance scaled with the clock to
6 mW for each SRAM (runs/power.rst; release 1.7: 88.3 and 105.8 mW). The
four instances on the payload ASIC therefore draw about 354 mW at 75 MHz
and 424 mW at 90 MHz. The figures have no glitch power, and their SRAM
part rests on that allowance and the macros' typical-only Liberty. Static
IR drop on that layout is 0.16% of the supply at 75 MHz and 0.19% at
90 MHz on VDD (0.14% and 0.16% on VSS), with the feed points on the
chip's tracks counted from the notch's corner (396848b closing run).

Clocks and resets
-----------------

``clk_core`` (75 or 90 MHz, by grade) and ``hclk`` (50 MHz) are asynchronous
to each other.
Both enter on the south edge. Each reset is asserted asynchronously and
leaves the block's logic on the second rising edge of its clock after the
pin rises. The fabric may address the AHB slave from the first ``hclk``
cycle after ``hresetn`` rises; the slave holds such a transfer with wait
states until it has left reset. While ``hresetn`` is low the fabric must
drive ``ahb_trans`` IDLE. Each reset must be held low for at least
200 ns. Either clock may stop while its own domain's reset is held low.
After ``core_rst_n`` the block initializes its memories for 256 cycles of
``clk_core``, with ``ch_ready`` low and AHB accesses waiting.

Clock insertion delay
---------------------

The chip's tree must balance to the block's insertion delay. The figures
below are the earliest and latest arrival at the block's register and SRAM
clock pins of the release 1.8 layout, from the clock port, on sign-off's
extraction of the final layout (``make clock-report``, run by ``make
signoff``; 396848b closing run), one corner per session. The func and
shift modes give the same figures, because the scan enable only selects
data. Skew is the latest arrival less the earliest.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - sinks
     - earliest (ns)
     - latest (ns)
     - skew (ns)
     - worst clock-pin slew (ns)
   * - ``clk_core``
     - ss_100C_1v60
     - 6545
     - 2.701
     - 2.966
     - 0.265
     - 0.265
   * - ``clk_core``
     - tt_025C_1v80
     - 6545
     - 1.476
     - 1.637
     - 0.161
     - 0.132
   * - ``clk_core``
     - ff_n40C_1v95
     - 6545
     - 0.979
     - 1.101
     - 0.122
     - 0.094
   * - ``hclk``
     - ss_100C_1v60
     - 140
     - 0.840
     - 0.868
     - 0.028
     - 0.129
   * - ``hclk``
     - tt_025C_1v80
     - 140
     - 0.463
     - 0.478
     - 0.015
     - 0.082
   * - ``hclk``
     - ff_n40C_1v95
     - 140
     - 0.309
     - 0.327
     - 0.017
     - 0.061

The SRAMs' unused second clock pins are tied off and not counted. The
insertion delay does not depend on the grade. Sign-off's port skew, the
spread of clock arrival over the registers on port paths, is 118 ps, within
its bound at both grades. With 5% derates the arrivals spread by a further
5% either way.

The tree is built from clock inverters and clock buffers, as in releases
1.3 to 1.7, with its leaf clusters at most 75 um across, and from release
1.8 the closure ECO stage trims it on the routed layout: subtrees that
arrive early take a smaller driver or a clock buffer in front, in rounds
that are each routed and extracted again (runs/clock_tree.rst). The skew
at ss, 0.265 ns, is within the project's 0.3 ns target (2.496 to 2.970 ns
in 1.7, 2.569 to 2.888 ns in 1.6, 2.621 to 2.991 ns in 1.4 and 1.5, 2.568
to 2.978 ns in 1.3). The latest sink is within the chip's 3.0 ns insertion
budget by 34 ps; release 1.2's tree reached 3.555 to 4.011 ns, and release
1.0's, with fewer clock gates, 2.374 to 2.640 ns. A chip that balances its
tree to the block should use these figures.

Spare cells
-----------

From release 1.4 the block carries groups of spare cells, so that a late
fix can be made in the metal layers alone once the chip's base layers are
made. Ports, pins, outline, supplies, macro places and grid stay those of
release 1.3. The specification (Spare cells) gives the cells, the grid and
the counts.

Every group holds the same twelve cells in one row: an inverter, a 2x and
an 8x buffer, a two-input NAND and NOR, a four-input NAND, an
AND-OR-invert, a two-input multiplexer, an XOR, a delay cell, a scan
flip-flop with reset and a tie cell. Every input is on the tie cell's
low output and every output is open, so the flip-flop's clock is low and
its reset asserted. The cells are fixed, and all but the flip-flop are
dont_touch. They draw leakage only and change nothing at the ports.

The groups stand wherever logic is placed:

- in the elbow around the notch's inner corner, where the lanes, the
  combiner, the error unit and the control gather;
- on the inner legs, between the elbow and the two SRAM blocks;
- in the channels between and beside the SRAMs, where the bank wrappers'
  launch and capture registers sit;
- in the strip by the AHB slave along the south edge;
- beside the south-edge pins, toward which repair draws buffers.

No group stands over an SRAM, and squares without logic get none.
``make spare-report`` gives each group's place (groups.txt) and the
nearest whole group of every logic cell (distances.txt). The hand-off netlists hold the spares as
instances named ``spare_g<NNN>_<role>``, with open outputs and inputs on
tie cells, and a chip-level check of unloaded outputs should accept them
by that prefix.

Metal-only ECO
~~~~~~~~~~~~~~

An ECO on the routed 1.4 database changes wires and vias only. Release 1.5
is the first change made this way (specification, Metal-only ECO). Its
stage (``make metal`` at the release 1.5 commit 81e7bee; release 1.6 holds
the change in its RTL and no longer has the stage):

#. picks the groups nearest the logic that the change joins, by query;
#. clears dont_touch on each spare that it uses and on that group's tie
   net, because the layout tool refuses to connect or disconnect a pin of
   a dont_touch cell;
#. takes the used pins off the tie net and joins them to the logic nets,
   leaving the unused inputs of a used spare on the tie;
#. cuts the wires of every net whose pins change, and routes those nets
   and the new ones in a scratch session in which every other net is held
   as special wires, so that no other wire moves;
#. writes the used-spare list and the list of touched and new nets.

No cell is added, removed, moved or resized, and no fill or decap cell
changes. An antenna violation is fixed by routing (a metal bridge),
because a diode is a base-layer cell. A hold or slew fix uses spares only,
the delay cell and the buffers. A spare flip-flop that takes a state bit
gets its domain's clock, reset and ``scan_en`` and is stitched into its
domain's chain in metal. Once its clock leaves the tie net the scan checks
count it as an ordinary scan flip-flop, so it must stand on a chain.

The used-spare list is a text file with one spare instance name at the
start of each line. The rest of the line is free text, ``#`` starts a
comment, and blank lines are ignored. Release 1.5 wrote::

   # spares that the release 1.5 decode uses: instance, master, output net
   spare_g092_mux sky130_fd_sc_hd__mux2_2 eco_well_formed_named
   spare_g092_nand2 sky130_fd_sc_hd__nand2_2 eco_named
   spare_g092_nor2 sky130_fd_sc_hd__nor2_2 eco_zero_11_10
   spare_g092_aoi sky130_fd_sc_hd__a21oi_2 eco_zero_7_6
   spare_g026_inv sky130_fd_sc_hd__inv_2 eco_any_11_10
   spare_g026_nand4 sky130_fd_sc_hd__nand4_1 eco_any_11_4
   spare_g026_mux sky130_fd_sc_hd__mux2_2 eco_page_unnamed
   spare_g026_nor2 sky130_fd_sc_hd__nor2_2 eco_zero_9_8
   spare_g026_aoi sky130_fd_sc_hd__a21oi_2 eco_zero_5_4

The spare report reads the list on the ECO layout
(``make spare-report SPARE_DATABASE=<database> USED_SPARES=<list>``). A
listed spare may have pins on logic nets and counts as logic, every other
spare must still be open or on its tie, and the distances are reported
without the specification's bound, which applies to the base layout only.

Register map change
~~~~~~~~~~~~~~~~~~~

From release 1.5 an AHB transfer to 16'h2400 to 16'h2FFF or 16'h3010 to
16'h3FFF gets the two-cycle ERROR and changes nothing, where releases 1.0
to 1.4 read zero and ignored writes with OKAY. Such a transfer no longer
reaches the core, so it gets ERROR at once also while the core is in reset
or initializing. Every named register and every malformed transfer
behaves as before (interface specification, AHB-Lite slave and Register
map). Software that probes the map by reading unnamed words must expect
ERROR from 1.5 on.

Masks
~~~~~

The 1.5 layout shares every base layer with 1.4, so the wafers of 1.4 take
it with new metal masks. ``make mask-list`` compares the two GDS layer by
layer (scripts/mask_list.py); the layers that changed, and so the masks to
order, are:

.. list-table::
   :header-rows: 1

   * - layer
     - GDS
     - shapes removed
     - shapes added
   * - mcon
     - 67/44
     - 21
     - 30
   * - met1
     - 68/20
     - 123
     - 130
   * - via
     - 68/44
     - 22
     - 57
   * - met2
     - 69/20
     - 39
     - 183
   * - via2
     - 69/44
     - 0
     - 62
   * - met3
     - 70/20
     - 0
     - 208
   * - via3
     - 70/44
     - 0
     - 55
   * - met4
     - 71/20
     - 0
     - 87

The contact cells from local interconnect to metal 1 carry a local
interconnect pad, so li1 gains 30 shapes and loses 21, each inside the
cell pin that it lands on: the li1 drawn area is unchanged (zero XOR), and
the li1 mask with it. No other layer changed. met5 and the grid are those
of release 1.4.

Spares left
~~~~~~~~~~~

Release 1.7 is laid out again with all 85 of its groups whole (5 in the
strip by the AHB slave, 20 in the elbow, 38 in the bank channels, 9 in the
west leg and 13 in the south leg), and every logic cell lies within
140.3 um of one (73fd65e closing run); release 1.6 had 82 groups and
139.6 um. Release 1.8 keeps the same groups, whole, and its clock trim's
cells lie within the same 140.3 um (396848b closing run). The rest of this
section is release 1.5's.

Release 1.5 used nine cells of groups g092 and g026, both in the strip by
the AHB slave, and left their other cells in place (each group keeps its
buffers, delay cell, XOR and flip-flop). 103 groups stay whole for a later
ECO:

.. list-table::
   :header-rows: 1

   * - region
     - whole groups
   * - elbow
     - 35
   * - bank channels
     - 32
   * - west leg
     - 18
   * - south leg
     - 15
   * - strip by the AHB slave
     - 3

On the 1.5 layout 146 logic cells, five of the used spares among them, lie more than 150 um from a whole group,
the furthest 188.5 um (``ahb_addr[7]``'s port buffer), all in the strip
where the two groups were taken; a later ECO there can use the unused cells
of g092 and g026 or the next groups to the west and north.

Hand-off views
--------------

``make handoff``, after ``make signoff``, writes the release 1.8 views
from the final database into build/handoff, with a LEF byte-identical to
release 1.7's, and reads every view back with the tool that uses it
(runs/handoff.rst). The views of releases 1.0 and 1.1 are
built at commit c93cdd5, those of release 1.2 at commit 7b89657, those
of release 1.3 at commit 3161556, those of releases 1.4 and 1.5 at
commit 81e7bee, those of release 1.6 at commit deeb191 and those of
release 1.7 at commit e3efbd4 (Releases above), with the same file names but for the functional
constraints of the 90 MHz grade:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - layout
     - cma_eq.gds
     - kit cells and SRAMs merged, pin shapes drawn as metal
   * - abstract
     - cma_eq.lef
     - SIZE is the bounding box; obstructions cover the L on li1 and met1 to met4, and met5 over the SRAMs; the notch stays open for the channelizer's buffer; gate and diffusion areas on the pins
   * - timing models
     - cma_eq_ss_100C_1v60.lib, cma_eq_tt_025C_1v80.lib, cma_eq_ff_n40C_1v95.lib
     - the func mode, one corner per session, from constraints without the input driving cell
   * - netlists
     - cma_eq.v, cma_eq.pg.v
     - without and with supply pins
   * - parasitics
     - cma_eq_ss_100C_1v60.spef and the tt and ff files
     - the kit's extraction rules (max, nom, min)
   * - constraints
     - cma_eq_func.sdc (75 MHz), cma_eq_90_func.sdc (90 MHz), cma_eq_shift.sdc
     - as the timer holds them with the clock tree built, one functional file for each grade

The timing models serve both grades, since their arcs do not depend on the
period. The timing models carry the block's derates in their setup and hold arcs
but not in their delay arcs, so the chip applies its own 5% cell derate to
the instance. Against the flat netlist with the same parasitics, a model
reads at most 20 ps more slack at a port (the model is written by the
router's delay calculator), so the chip should keep 20 ps of margin on the
block's port paths. The func models keep the arcs to ``scan_out``, which
the chip's constraints must set false in functional mode. There is no
shift-mode model.

Not checked
-----------

These were not checked on the block and are left to the chip or to a later
release: current density in the grid and on signal wires; metal density
and fill; timing through the SRAMs at ss and ff, which rests on their
typical-only Liberty (the timer's figures there are estimates); placement
and routing of a chip against the LEF; dynamic IR drop and the decap's
effect on it; DRC and LVS of the hand-off GDS apart from the sign-off run on
the same layout.
