Integration notes
=================

cma_eq is delivered as one hard block for each beam port of the payload
ASIC. This note gives what the chip needs to place, power, clock and
connect it. The function and the ports are in the specification and the
interface specification.

Releases
--------

Two releases of the block exist, built from one repository, and both are
signed off. Release 1.1 adds the TELEMETRY register (AHB address
16'h300C, two 16-bit counts of full-scale output symbols and of short
blocks, cleared by software writing back what it read; the interface
specification gives the fields and rules) as an ECO on the routed 1.0
layout. Ports, pins, pin order, outline, supplies and the placement of
every 1.0 cell are the same in both, so a chip floorplan made for 1.0 takes
1.1 unchanged. In 1.0 the address reads zero and ignores writes, so
software written for 1.1 sees zero counts on a 1.0 block.

.. list-table::
   :header-rows: 1

   * - release
     - built by
     - hand-off views
   * - 1.0
     - ``make final``
     - ``make handoff HANDOFF_RELEASE=1.0``, into build/handoff-1.0
   * - 1.1
     - ``make telemetry`` (the ECO stage on the 1.0 database)
     - ``make handoff``, into build/handoff

The figures below are those of release 1.1 where they differ from 1.0, and
say so.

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

Clocks and resets
-----------------

``clk_core`` (75 MHz) and ``hclk`` (50 MHz) are asynchronous to each other.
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
     - 6484
     - 2.374
     - 2.640
     - 0.266
     - 0.181
   * - ``clk_core``
     - tt_025C_1v80
     - 6484
     - 1.327
     - 1.476
     - 0.150
     - 0.114
   * - ``clk_core``
     - ff_n40C_1v95
     - 6484
     - 0.898
     - 0.995
     - 0.096
     - 0.083
   * - ``hclk``
     - ss_100C_1v60
     - 141
     - 0.563
     - 0.572
     - 0.008
     - 0.111
   * - ``hclk``
     - tt_025C_1v80
     - 141
     - 0.326
     - 0.331
     - 0.005
     - 0.070
   * - ``hclk``
     - ff_n40C_1v95
     - 141
     - 0.226
     - 0.230
     - 0.004
     - 0.053

The SRAMs' unused second clock pins are tied off and not counted. The slew
column includes the SRAMs' clock pins, which are the worst at every corner;
over the registers alone, sign-off reads 99 ps at tt. With 5% derates the
arrivals spread by a further 5% either way.

In release 1.1 the 1.0 sinks keep these arrivals. The ECO adds 34
``clk_core`` sinks (the 32 TELEMETRY counter flops and their two clock
gates), and the counter flops arrive later, behind their clock gate and a
``clkbuf_16``. The table gives ``clk_core`` for release 1.1 from the same
report on release 1.1's sign-off extraction (``make signoff``, second
configuration); ``hclk`` is unchanged. None of the later sinks is a port
register, so the port budgets below hold for both releases.

.. list-table:: ``clk_core``, release 1.1
   :header-rows: 1

   * - corner
     - sinks
     - earliest (ns)
     - latest (ns)
     - skew (ns)
     - worst clock-pin slew (ns)
   * - ss_100C_1v60
     - 6518
     - 2.375
     - 3.395
     - 1.021
     - 0.212
   * - tt_025C_1v80
     - 6518
     - 1.327
     - 1.878
     - 0.551
     - 0.130
   * - ff_n40C_1v95
     - 6518
     - 0.898
     - 1.259
     - 0.361
     - 0.092

The skew of 1.0 ns at ss lies between the counters and the rest of the
block; a chip that balances its tree to the block's insertion delay should
use the 1.0 figures, which hold for every sink that meets a port.

Port timing
-----------

The budgets below are the specification's, counted from the mean clock
arrival at the block's registers; every port is driven by a
sky130_fd_sc_hd__buf_4 equivalent and each output loads 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay (func)
     - shift
   * - ``ch_*``
     - ``clk_core``
     - 4.7 ns
     - 20 ns
   * - ``sym_*``
     - ``clk_core``
     - 6.7 ns
     - 20 ns
   * - ``ahb_*``
     - ``hclk``
     - 11 ns
     - 20 ns
   * - ``scan_*``
     - both
     - no data in func
     - 20 ns

Test
----

Scan chains 0 to 7 run on ``clk_core`` and chain 8 on ``hclk``, with 809
or 810 flops on each ``clk_core`` chain and 141 on chain 8 in the final
layout (the scan shift simulation prints the figures for each layout). The
chains are ordered by position within each clock, so the chip's test
program must take the order from the final netlist.
Shift runs at 20 MHz with ``scan_en`` and ``test_mode`` high.

Fill and decoupling
-------------------

The block's whitespace holds 1.9 nF of decap cells (49,376 cells of
sky130_fd_sc_hd__decap_3 to decap_12), placed before detailed routing, and
the rest of each row holds the kit's fill cells, so every row is full from
end to end. The block has no metal fill, and the kit's density rules were
not run on it. The chip's fill must therefore keep out of the block's
outline on li1 and met1 to met4, and keep met5 fill off the tracks of the
chip grid's straps; the block's LEF obstructs those layers over the L, and
met5 only over the SRAMs' straps.

Hand-off views
--------------

``make handoff``, after ``make signoff``, writes the release 1.1 views
from the ECO database into build/handoff and reads each one back with the
tool that uses it (runs/handoff.rst). ``make handoff HANDOFF_RELEASE=1.0``
does the same for release 1.0 into build/handoff-1.0. The file names are
the same in both releases:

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
     - cma_eq_func.sdc, cma_eq_shift.sdc
     - as the timer holds them with the clock tree built

The timing models carry the block's derates in their setup and hold arcs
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
