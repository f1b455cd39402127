Integration notes
=================

cma_eq is delivered as one hard block for each beam port of the payload
ASIC. This note gives what the chip needs to place, power, clock and
connect it. The function and the ports are in the specification and the
interface specification.

Releases
--------

Six releases of the block exist. Release 1.1 added the TELEMETRY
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
supplies, macro places and the grid are the same in all of them, so a chip
floorplan made for 1.0 takes every later release unchanged. In 1.0 the TELEMETRY
address reads zero and ignores writes.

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
     - ``make final``
     - ``make handoff HANDOFF_RELEASE=1.4``, into build/handoff-1.4
   * - 1.5
     - ``make metal`` (the ECO stage on the 1.4 database)
     - ``make handoff``, into build/handoff

The figures below are those of release 1.4, and release 1.5 keeps them but
where the Metal-only ECO section gives its own.

Speed grades
------------

The release 1.4 layout, as that of release 1.3, is signed off as ``cma_eq`` with ``clk_core`` at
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

The die is the L-shaped polygon (0, 0) (2571.40, 0) (2571.40, 1275.68)
(1285.70, 1275.68) (1285.70, 2551.36) (0, 2551.36) in um. The north-east
notch, 1285.70 x 1275.68 um, is left for the channelizer's output buffer,
which abuts the block's two inner edges there. The block must not be
mirrored or rotated against the pin order below.

Pins
----

All signal pins are on met2 (horizontal edges) or met3 (vertical edges).
flow/pins.tcl places them; the order is:

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - position
   * - notch, west inner edge (x = 1285.70)
     - ``ch_valid``, ``ch_ready``, ``ch_sob``, ``ch_eob``, ``ch_tag[0]`` to ``ch_tag[6]``
     - from 20 um north of the notch's corner, one every 5 um, northward
   * - notch, south inner edge (y = 1275.68)
     - ``ch_i[0]`` to ``ch_i[9]``, ``ch_q[0]`` to ``ch_q[9]``
     - from 20 um east of the notch's corner, one every 5 um, eastward
   * - west (x = 0)
     - ``sym_*``
     - y = 450 to 1250 um
   * - south (y = 0)
     - ``hclk``, ``hresetn``, ``ahb_*``
     - x = 520 to 1000 um
   * - south (y = 0)
     - ``clk_core``, ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - x = 1000 to 1500 um

Power
-----

The block's supplies are VDD and VSS (the SRAMs' vccd1 and vssd1 are
joined to them). Its own grid ends on met4: met1 rails and met4 straps
1.6 um wide at a 54.4 um pitch for each net. The block expects the chip's
met5 grid of 1.6 um straps at a 100 um pitch, VDD on y = 100 + 100 k um and
VSS on y = 50 + 100 k um in the block's coordinates, and joins it at every
crossing with its met4 straps. Over each SRAM the block carries its own
met5 straps on exactly those tracks, extended 60 um to either side, because
the SRAMs' rings can only be reached from met5. The chip's met5 straps must
therefore fall on those tracks, and no other chip met5 may cross the block
over an SRAM. The static IR limit of 3% per rail is the block's share,
measured with feed points at those crossings and 5 mW for each SRAM.

On the workload run at tt the block draws 86.6 mW at 75 MHz, 45.0 mW of it
the specification's allowance of 5 mW for each SRAM, and 103.9 mW at
90 MHz, 54.0 mW of it the allowance scaled with the clock to 6 mW for each
SRAM (runs/power.rst). The four instances on the payload ASIC therefore
draw about 347 mW at 75 MHz and 415 mW at 90 MHz. The figures have no
glitch power, and their SRAM part rests on that allowance and the macros'
typical-only Liberty. Static IR drop on that layout is 0.16% of the supply
at 75 MHz and 0.19% at 90 MHz.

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
200 ns. After ``core_rst_n`` the block initializes its memories for 256
cycles of ``clk_core``, with ``ch_ready`` low and AHB accesses waiting.

Clock insertion delay
---------------------

The chip's tree must balance to the block's insertion delay. The figures
below are the earliest and latest arrival at the block's register and SRAM
clock pins, from the clock port, on sign-off's extraction of the final
layout (``make clock-report``, run by ``make signoff``), one corner per
session. The func and shift modes give the same figures, because the scan
enable only selects data. Skew is the latest arrival less the earliest.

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
     - 2.621
     - 2.991
     - 0.370
     - 0.227
   * - ``clk_core``
     - tt_025C_1v80
     - 6545
     - 1.467
     - 1.658
     - 0.191
     - 0.140
   * - ``clk_core``
     - ff_n40C_1v95
     - 6545
     - 1.003
     - 1.114
     - 0.111
     - 0.103
   * - ``hclk``
     - ss_100C_1v60
     - 141
     - 0.769
     - 0.791
     - 0.022
     - 0.123
   * - ``hclk``
     - tt_025C_1v80
     - 141
     - 0.422
     - 0.433
     - 0.010
     - 0.078
   * - ``hclk``
     - ff_n40C_1v95
     - 141
     - 0.279
     - 0.293
     - 0.014
     - 0.058

The SRAMs' unused second clock pins are tied off and not counted. The
insertion delay does not depend on the grade. Sign-off's port skew, the
spread of clock arrival over the registers on port paths, is 145 ps, within
its bound at both grades. With 5% derates the arrivals spread by a further
5% either way.

The tree is built from clock inverters and clock buffers, as in release
1.3 (2.568 to 2.978 ns at ss), and reaches its latest sink 1.02 ns earlier
at ss than release 1.2's (3.555 to 4.011 ns), and 0.35 ns later than
release 1.0's (2.374 to 2.640 ns), which had fewer clock gates. The gated
sinks arrive within the free sinks' spread plus the gate's own stage. The
skew at ss, 0.370 ns, is over the project's 0.3 ns target
(runs/clock_tree.rst). A chip that balances its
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
stage (``make metal``):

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

``make handoff``, after ``make signoff``, writes the release 1.5 views
from the ECO database into build/handoff, and
``make handoff HANDOFF_RELEASE=1.4`` the release 1.4 views from the final
database into build/handoff-1.4, and each reads every view back with the
tool that uses it (runs/handoff.rst). The views of releases 1.0 and 1.1 are
built at commit c93cdd5, those of release 1.2 at commit 7b89657 and those
of release 1.3 at commit 3161556
(Releases above), with the same file names but for the functional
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
