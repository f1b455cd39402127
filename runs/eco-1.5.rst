Metal-only ECO (release 1.5)
============================

Release 1.5 answers the two-cycle ERROR at the unnamed addresses 16'h2400
to 16'h2FFF and 16'h3010 to 16'h3FFF, built from nine spare cells of the
release 1.4 layout in the metal layers alone (specification, Metal-only
ECO). The figures below come from the release 1.5 closing run,
``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
c7fadfe with an empty build link, unless a line names another run. That
run built the 1.4 database from the RTL, then the ECO on it, and signed
off ``cma_eq``, ``cma_eq_90``, ``cma_eq-1.5`` and ``cma_eq_90-1.5`` in pairs.

Spares used
-----------

The stage takes the two spare groups nearest the centre of the cells that
the decode joins (the port buffers of ``ahb_addr[13:4]``, the malformed
term's four-input gate and its load), g092 beside the gate and g026 about
110 um to the north-west, both in the strip by the AHB slave. From
``make eco-spares`` (centre to centre, to the logic cells on the spare's
nets):

.. list-table::
   :header-rows: 1

   * - group
     - spare
     - place (um)
     - logic joined
     - nearest (um)
     - furthest (um)
   * - g092
     - mux (mux2_2)
     - 857.2, 12.2
     - _59735_, remap7234
     - 3.2
     - 23.6
   * - g092
     - nand2 (nand2_2)
     - 845.7, 12.2
     - input270, _62233_
     - 47.8
     - 60.4
   * - g092
     - nor2 (nor2_2)
     - 848.0, 12.2
     - input268, _62231_, input267, _62230_
     - 57.9
     - 76.3
   * - g092
     - aoi (a21oi_2)
     - 854.5, 15.0
     - input277, _62227_, input276, _62226_
     - 68.0
     - 80.7
   * - g026
     - inv (inv_2)
     - 753.7, 96.6
     - spares only
     - -
     - -
   * - g026
     - nand4 (nand4_1)
     - 769.8, 96.6
     - spares only
     - -
     - -
   * - g026
     - mux (mux2_2)
     - 776.2, 93.8
     - input269, _62232_
     - 37.9
     - 57.4
   * - g026
     - nor2 (nor2_2)
     - 765.2, 96.6
     - input279, _62229_, input278, _62228_
     - 36.5
     - 64.8
   * - g026
     - aoi (a21oi_2)
     - 772.6, 96.6
     - input275, _62225_, input274, _62224_
     - 51.3
     - 79.9

The inverter and four-input NAND of g026 join only other spares. Each
group keeps its tie cell, buffers, delay cell, XOR and flip-flop, and 103
groups stay whole.

Nets
----

The edit moved the four-input gate's one load onto the new multiplexer,
took 22 spare inputs off two tie nets and joined them to ten address nets,
and cut the wires of those 13 nets. The scratch session held the other
47,229 signal nets as special wires (914,894 shapes) and routed the 13
touched and 9 new nets in 0.4 s of global and 6.6 s of detailed routing,
with no marker on them; the router's 31 markers at the notch pins, which
the 1.4 layout has too, are on held nets. Routed lengths from
``make eco-nets``, which compares the 1.4 and 1.5 DEF:

.. list-table::
   :header-rows: 1

   * - net
     - class
     - 1.4 length (um)
     - 1.5 length (um)
   * - ``_29183_``
     - touched
     - 35.5
     - 1.8
   * - ``net267``
     - touched
     - 31.2
     - 114.5
   * - ``net268``
     - touched
     - 18.8
     - 104.5
   * - ``net269``
     - touched
     - 20.7
     - 72.4
   * - ``net270``
     - touched
     - 20.2
     - 92.7
   * - ``net274``
     - touched
     - 39.8
     - 113.5
   * - ``net275``
     - touched
     - 18.8
     - 113.1
   * - ``net276``
     - touched
     - 36.8
     - 124.1
   * - ``net277``
     - touched
     - 28.4
     - 123.9
   * - ``net278``
     - touched
     - 16.6
     - 76.5
   * - ``net279``
     - touched
     - 34.8
     - 88.6
   * - ``spare_g026_low``
     - touched
     - 55.7
     - 47.7
   * - ``spare_g092_low``
     - touched
     - 65.0
     - 66.6
   * - ``eco_any_11_10``
     - new
     - -
     - 24.5
   * - ``eco_any_11_4``
     - new
     - -
     - 9.3
   * - ``eco_named``
     - new
     - -
     - 14.1
   * - ``eco_page_unnamed``
     - new
     - -
     - 153.6
   * - ``eco_well_formed_named``
     - new
     - -
     - 32.0
   * - ``eco_zero_11_10``
     - new
     - -
     - 184.0
   * - ``eco_zero_5_4``
     - new
     - -
     - 3.9
   * - ``eco_zero_7_6``
     - new
     - -
     - 168.0
   * - ``eco_zero_9_8``
     - new
     - -
     - 3.8

Each address net now runs from its port buffer to the slave's logic and
to one or two spares, about 75 to 125 um against 17 to 40 um before. The
decode's new nets between the two groups are 140 to 175 um.

Rerouted nets by class, from the same comparison:

.. list-table::
   :header-rows: 1

   * - class
     - nets rerouted
   * - touched (pins changed)
     - 13
   * - new
     - 9
   * - untouched
     - 0
   * - clock
     - 0

Every section of the DEF other than the nets (components, special nets,
vias, rows, pins) is unchanged, and so is sign-off's [frozen] table:
``base_layers``, ``clock_tree``, ``ports``, ``pins``, ``pin_order`` and
``outline`` pass, with 0 cells added, removed, moved or resized and 22
nets rerouted, the goal's bound.

New path
--------

The decode's paths start at ``ahb_addr`` inputs, whose budget is 11 ns of
the 20 ns ``hclk`` period at both grades, and end at the slave's response
and state registers. The worst at ss, from sign-off's ``cma_eq-1.5``
setup report::

   Startpoint: ahb_addr[7] (input port clocked by hclk)
   Endpoint: u_ahb_slave.ahb_resp$_DFFE_PP0P_
                        11.0000   11.8160 v input external delay
        0.0551    0.0380   11.8540 v ahb_addr[7] (in)
        0.3891    0.4280   12.2820 v input277/X (sky130_fd_sc_hd__buf_1)
        0.5450    0.6801   12.9621 ^ spare_g092_aoi/Y (sky130_fd_sc_hd__a21oi_2)
        0.2428    0.3845   13.3466 v spare_g026_nand4/Y (sky130_fd_sc_hd__nand4_1)
        0.2011    0.8015   14.1481 v spare_g026_mux/X (sky130_fd_sc_hd__mux2_2)
        0.1049    0.1882   14.3363 ^ spare_g092_nand2/Y (sky130_fd_sc_hd__nand2_2)
        0.1179    0.3613   14.6976 ^ spare_g092_mux/X (sky130_fd_sc_hd__mux2_2)
        0.2621    0.2886   14.9862 v remap7234/Y (sky130_fd_sc_hd__a21oi_1)
        ...
                           16.2767   data arrival time
                           19.4533   data required time
                            3.1767   slack (MET)

The four spare stages from the port buffer's output to the multiplexer
take 2.4 ns, and the path keeps +3.177 ns against the input
budget. The worst setup of the layout is still the ``clk_core`` path of
release 1.4.

Timing and clocks before and after
----------------------------------

Hold, the clock report and the bank clocks are read on sign-off's
parasitics of each layout (build/signoff and build/signoff-1.5 of the
closing run).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - worst hold at ff, both modes (sign-off)
     - +0.095 ns, ``ahb_addr[11]`` to ``u_ahb_slave.transfer_address[9]``
     - +0.098 ns, ``ahb_addr[3]`` to ``u_ahb_slave.transfer_address[1]``
   * - hold of ``ahb_addr[12]`` to ``u_ahb_slave.transfer_address[10]``
     - +0.097 ns
     - above +0.11 ns (not among the six worst)
   * - latest ``clk_core`` sink at ss (project target 3.0 ns)
     - 2.9909 ns
     - 2.9909 ns
   * - ``clk_core`` skew at ss (project target 0.3 ns)
     - 0.3704 ns
     - 0.3704 ns
   * - ``hclk`` insertion at ss, earliest to latest
     - 0.7686 to 0.7907 ns
     - 0.7703 to 0.7923 ns
   * - setup at ss, func, 75 and 90 MHz (sign-off)
     - +3.140 and +0.918 ns
     - +3.140 and +0.918 ns
   * - workload power at tt, 75 and 90 MHz (sign-off)
     - 86.65 and 103.85 mW
     - 86.66 and 103.86 mW

The ten address nets that the decode joins are longer and carry the
spares' inputs, so the 1.4 hold paths through ``ahb_addr[11]`` and
``ahb_addr[12]`` arrive later and have more hold slack. The worst hold of
1.5 is on ``ahb_addr[3]``, a net that the ECO left alone, and is 2.7 ps
less than its 1.4 figure (+0.1005 ns), from coupling to the new wires
beside it. The ``hclk`` tree, whose leaf nets run through the strip,
arrives 1.6 to 1.7 ps later for the same reason; no clock net was
rerouted. The spares that now switch add 4.4 and 4.5 uW to the workload
power (runs/power.rst).

Every bank's macro clock, select, capture-enable, launch and capture
arrival at ss and ff is the same to the picosecond in both layouts
(``make bank-clocks``). The ``clk_core`` skew target of 0.3 ns stays
missed at 0.370 ns on both.

Masks
-----

``make mask-list`` compares the flow's 1.4 and 1.5 GDS layer by layer:

.. list-table::
   :header-rows: 1

   * - layer
     - GDS
     - 1.4 shapes
     - 1.5 shapes
     - removed
     - added
     - XOR area (um2)
   * - li1
     - 67/20
     - 4,293,781
     - 4,293,790
     - 21
     - 30
     - 0.000, same drawn area
   * - mcon
     - 67/44
     - 7,190,688
     - 7,190,697
     - 21
     - 30
     - 1.435
   * - met1
     - 68/20
     - 4,543,884
     - 4,543,891
     - 123
     - 130
     - 24.263
   * - via
     - 68/44
     - 1,253,130
     - 1,253,165
     - 22
     - 57
     - 1.777
   * - met2
     - 69/20
     - 2,714,692
     - 2,714,836
     - 39
     - 183
     - 51.115
   * - via2
     - 69/44
     - 168,643
     - 168,705
     - 0
     - 62
     - 2.480
   * - met3
     - 70/20
     - 479,238
     - 479,446
     - 0
     - 208
     - 260.264
   * - via3
     - 70/44
     - 135,724
     - 135,779
     - 0
     - 55
     - 2.200
   * - met4
     - 71/20
     - 123,847
     - 123,934
     - 0
     - 87
     - 245.647

::

   mask_list: PASS, 8 layers changed, all metal

The contacts from local interconnect to metal 1 carry a local interconnect
pad, so li1 has 30 shapes added and 21 removed, but each lies inside the
pin that it lands on, and the drawn li1 is the same (zero XOR area). No
diffusion, poly, contact, well or implant shape changed. The mask order
is mcon, met1, via, met2, via2, met3, via3 and met4.

Run time
--------

In the closing run the stage took about 70 s from the patched DEF to the
ECO's GDS and netlist (file times of its outputs): 2.5 s for the edit, 11 s
for the scratch session, of which 7 s are routing, 2 s for the splice, and
the rest for the flow's final report, the DEF and the GDS merge. The
logical ECO netlist takes under a second, its synthesis reference of the
patched RTL about a minute, and the equivalence proof and its faulty copy
about three minutes (make equivalence-eco).

What failed
-----------

- The first routed trial wrote no DEF: with every held wire turned into a
  special wire, the DEF writer stopped on a patch shape whose sides are
  both odd (ODB-0465 on ``scan_out[1]``). The held nets' special wires are
  now taken off again before the scratch DEF is written, since only the
  routed nets are taken from it.
- The first gate assignment filled the nearer group first, so the
  four-input NAND (the weakest cell of a group) drove 150 um to the page
  multiplexer in the other group. The decode path kept only 2.250 ns
  against the input budget and became the layout's worst setup path at
  75 MHz (partial sign-off of ``cma_eq-1.5``, ``--only`` slack and
  others). The gate list now names a group for each gate, so that the
  NAND sits beside the multiplexer and the wires between the groups are
  driven by two-fold gates: +3.177 ns.
- Sign-off's mutant draw on the patched RTL put no mutant in the decode
  (27 and 18 caught, with the four survivors argued in the testbench
  notes), so the decode's own test rests on three hand changes, each of
  which the patched bench fails (doc/testbench.rst, Unnamed addresses).
