Routing and the first sign-off
==============================

The free placement with repair after both placements (placement.rst) was
routed on met1 to met4 and taken to GDS, then through the full sign-off.
The routing stages are global route with its congestion report, antenna
repair on the global routes (the flow's own pass, then a second with a 30%
ratio margin), detailed route with the flow's antenna repair after it,
filler cells and the final report; each saves its database. Metal fill is
left out, since the kit's density rules are not judged unless asked for.
The GDS is merged by KLayout with the kit's cells and the SRAMs' views, and
the pin shapes are copied from datatype 16 to drawn metal. From the
synthesized netlist to GDS the flow took 3 min 7 s on 8 threads: global
route 10 s, detailed route 16 s, filler cells 1 s, final report 7 s and the
GDS merge 17 s.

Notch pins
----------

The router left 31 shorts, one at each channelizer pin on the notch's two
inner edges. It takes the area outside an L-shaped die as an obstruction,
so any pin metal on an inner edge touches it. Each variant tried on the
routed database was still marked: the pin shortened by 1 nm and by the
layer's spacing (0.14 um on met2, 0.3 um on met3, marked as spacing), the
pin reaching 0.5 um into the notch, a met4 pin, and a pin that the placer may
move. The pins therefore stay on the edges, as the specification asks. The
sign-off's routing check, whose own checker and trace run afresh on the DEF,
passed with no marker, and so did KLayout's DRC of the GDS::

   PASS  routing      5 of 5 items passed, 526 s
   PASS  drc          3 of 3 items passed, 2118 s

The router's 31 markers are its own and stay in the flow's DRC count below.

Extraction
----------

The flow's first routed report extracted with the platform's rules and read
hold at ff as -0.056 ns on 15 stager inputs from the channelizer ports,
while sign-off read +0.097 ns. Sign-off extracts with the kit's rules (max
at ss, min at ff, nominal at typical) and the kit's via resistances. The
flow's routed report and the ECO now extract the same way (flow/extract.tcl)
and read setup +0.656 ns at ss and hold +0.104 ns at ff, against sign-off's
+0.881 and +0.097 ns. No hold repair was needed.

First sign-off
--------------

The full run failed on four checks; its failing lines were::

   FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_trans[0]
   FAIL  electrical   fail slew/func/ss_100C_1v60: 3 pins over; worst g_tap_bank[7].u_bank.u_sram/addr1[0] 0.1436 ns (at most 0.04)
   FAIL  clocks       fail slew/func/tt_025C_1v80: 159.5 ps (at most 150), u_core.g_lane[3].u_lane.g_set[1].g_tap[2].value[25]$_DFF_P_/CLK; 7 of 6612 pins over
   ERROR record       error run: runs/signoff.csv has no row for cma_eq: run once with --record, and commit it

The slave reads HTRANS[1] alone, which is correct for AHB-Lite (SEQ and
NONSEQ are served alike, BUSY as IDLE), so ahb_trans[0] is listed under
[[allow]] with that reason. The SRAMs' Liberty gives the read address addr1
the same 0.04 ns limit as addr0 and wmask0, which were already listed under
[[timing.macro_pin]]; addr1 was missed there and is now listed too, so it is
held to the SDC's limit as the flow's Liberty copy holds it.

The seven clock pins share one leaf net of a tap-set clock gate in lane 3,
90 by 160 um across, driven by a buf_8 (83 fF). With the kit's rules the
flow read the same 159.7 ps there; with the platform's rules it had read
36 ps, so the tree was built against a light wire model. The ECO (make eco)
reads the routed database at typical with the kit's rules, gives every
clock driver whose pins are over 140 ps the strongest clock buffer
(clkbuf_16, five drivers, four of them on SRAM clocks), legalizes only
those, and routes incrementally. The flow's final report and GDS merge then
run on it as a variant of their own, and build/flow/final.* come from it.
That leaf then reads 114 ps with the kit's rules, and the worst clock pin
reads 127 ps at sign-off.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - first layout
     - after the ECO
   * - setup func, ss (ns)
     - +0.881
     - +0.881
   * - setup shift, ss (ns)
     - +15.89
     - +15.89
   * - hold, ff, both modes (ns)
     - +0.097
     - +0.097
   * - clock slew at typical (ps)
     - 159.5
     - 127.2
   * - SRAM addr1 pins over their limit
     - 3
     - 0
   * - router markers (flow), at sign-off
     - 31, 0
     - 31, 0
   * - global route overflow
     - 24
     - 24
   * - standard-cell area (um2)
     - 445,582
     - 445,582 + 5 resized buffers
   * - static IR drop
     - 0.21%
     -

A sign-off of structure, parasitics, slack, electrical and clocks on the ECO
layout passed every item (build/signoff-slack), and the full run on it with
--record then ended in SIGNOFF PASS, DRC and LVS included; its figures are in
signoff.csv. The project's own checks
passed on the final database and netlist: the scan shift simulation through
all nine chains, the four-state simulation, the floorplan check and the
withdrawn-macro check. The SRAMs have typical views only, so every figure
through them is an estimate.

SRAM pin slews
--------------

Sign-off holds the 180 address and mask pins of the nine SRAMs (``addr0``,
``addr1``, ``wmask0``), listed under ``[[timing.macro_pin]]``, to the SDC's
1.5 ns only, since the SDC cannot limit single pins (design review, R8).
The flow's repair holds them to 0.15 ns from its Liberty copy, but the
closure ECO and detailed routing change those nets after it. ``make
macro-pin-slew``, run by ``make signoff``, reads the final netlist with
sign-off's parasitics in one sta session for each corner and mode, finds
the pins by query, and fails on any of the 180 above 0.15 ns, on a net
without parasitics, a pin without a slew or a count other than 180. The
72 ``addr1`` pins of the unused read port are driven by tie cells, whose
own slew is zero, so their slew is the wire's alone; they are held like
the rest.

On the release 1.6 layout the check fails. The tie repair had placed the
banks' tie cells while the banks stood unturned, and the placer left them
there, up to 480 um from a mirrored pin. Bank 7's ``addr1[0]`` tie stood
400 um away round the bank's corner, on a minimum-width met1 and met2 wire
of about 850 ohm and 86 fF, and read 0.168 ns at ss, the same figure as
sign-off's own slew report. Release 1.7 places each bank tie in the nearest
row beside its pin, as near as the core allows, and gives the 90 bank tie
nets double-width wires on met1 to met4, since the ties of the pins on the
core's edge (banks 0, 7 and 8) can stand no nearer than round the bank's
corner. Figures at ss in the functional mode; the shift mode gives the
same:

.. list-table::
   :header-rows: 1

   * - layout
     - worst pin, all 180 (ns)
     - worst tied pin (ns)
     - pins over 0.15 ns
   * - release 1.6 (rebuilt from 7704d00)
     - 0.1681, bank 7 ``addr1[0]``
     - 0.1681
     - 1 at ss
   * - release 1.7 trial, ties beside their pins, wide tie wires, the tree builder's own cluster span
     - 0.1328, bank 4 ``addr0[4]``
     - 0.1286, bank 7 ``addr1[0]``
     - 0
   * - release 1.7 closing run
     - 0.1307, bank 8 ``wmask0[1]``
     - 0.1135, bank 7 ``addr1[0]``
     - 0

The release 1.6 layout's worst switching pin read 0.1398 ns (bank 3
``addr0[0]``, a buf_16 about 200 um away). In release 1.7 every pin is
within 0.15 ns at ss, tt and ff in both modes.
