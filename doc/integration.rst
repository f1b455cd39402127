Integration notes
=================

cma_eq is delivered as one hard block for each beam port of the payload
ASIC. This note gives what the chip needs to place, power, clock and
connect it. The function and the ports are in the specification and the
interface specification.

Releases
--------

Three releases of the block exist. Release 1.1 added the TELEMETRY
register (AHB address 16'h300C, two 16-bit counts of full-scale output
symbols and of short blocks, cleared by software writing back what it
read; the interface specification gives the fields and rules) as an ECO on
the routed 1.0 layout. Release 1.2 has the function of release 1.1, bit for
bit, and draws less power: its SRAM macros and rarely loaded registers are
clock-gated, and it is laid out again. Ports, pins, pin order, outline,
supplies, macro places and the grid are the same in all three, so a chip
floorplan made for 1.0 takes 1.1 and 1.2 unchanged. In 1.0 the TELEMETRY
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
     - ``make final``
     - ``make handoff``, into build/handoff

The figures below are those of release 1.2.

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

On the workload run at tt and 75 MHz the block draws 86.6 mW, 45.0 mW of
it the specification's allowance of 5 mW for each SRAM (runs/power.rst), so
the four instances on the payload ASIC draw about 346 mW. The figure has no
glitch power, and its SRAM part rests on that allowance and the macros'
typical-only Liberty. Static IR drop on that layout is 0.16% of the supply.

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
     - 6527
     - 3.555
     - 4.011
     - 0.456
     - 0.212
   * - ``clk_core``
     - tt_025C_1v80
     - 6527
     - 1.977
     - 2.210
     - 0.233
     - 0.130
   * - ``clk_core``
     - ff_n40C_1v95
     - 6527
     - 1.316
     - 1.448
     - 0.133
     - 0.096
   * - ``hclk``
     - ss_100C_1v60
     - 141
     - 1.036
     - 1.041
     - 0.006
     - 0.122
   * - ``hclk``
     - tt_025C_1v80
     - 141
     - 0.555
     - 0.589
     - 0.035
     - 0.081
   * - ``hclk``
     - ff_n40C_1v95
     - 141
     - 0.368
     - 0.402
     - 0.034
     - 0.063

The SRAMs' unused second clock pins are tied off and not counted. The
earliest and latest ``clk_core`` sinks at ss are SRAM clock pins, each
behind its clock gate, and the slew column's worst pin is an SRAM clock pin
at every corner. Sign-off's port skew, the spread of clock arrival over
the registers on port paths, is 93 ps. With 5% derates the arrivals spread by a further 5% either way.

Release 1.2's tree is deeper than 1.0's (2.374 to 2.640 ns at ss), because
every macro clock and 52 more register groups now hang behind clock gates,
which the tree builder balances with the free branches. A chip that
balances its tree to the block should use these figures.

Hand-off views
--------------

``make handoff``, after ``make signoff``, writes the release 1.2 views
from the final database into build/handoff and reads each one back with the
tool that uses it (runs/handoff.rst). The views of releases 1.0 and 1.1 are
built at commit c93cdd5 (Releases above), with the same file names:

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
