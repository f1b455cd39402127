Outline from the first full synthesis
=====================================

The outline was derived from the first synthesis of the complete RTL at
four lanes and is kept from then on. Synthesis gave 36,091 cells (36,082
standard cells and the nine SRAMs), 6,436 of them flip-flops, with a
standard-cell area of 357,224 um2. The synthesis estimate met 13.333 ns
with 0.01 ns to spare (the log line is in tools/log_excerpts.rst).

Utilization is counted as standard cells, tap cells and macros over the
L-shaped core, and starts at 45% at the floorplan, where the flops have
become scan flops. The terms were:

.. list-table::
   :header-rows: 1

   * - term
     - area (um2)
     - source
   * - standard cells, synthesized
     - 357,224
     - netlist and slow-corner Liberty areas
   * - scan swap
     - 40,393
     - each flop's scan twin of the same drive (6.26 um2 more for most)
   * - SRAMs
     - 1,716,413
     - 9 x 479.78 x 397.5 um
   * - tap cells
     - 1.66% of the rows
     - measured on a first floorplan (45,891 taps)

With S for the cells after the swap, M for the macros and A for the L,
0.45 A = S + M + 0.0166 (A - M) gives A = 4.81 mm2. The bounding box is
4/3 A = 6.42 mm2, close to 2,561 um square.

The exact sizes then follow from the grids. The core margin is 10.12 um in
x (22 sites) and 10.88 um in y (4 rows). Rows are 2.72 um and sites 0.46 um,
and the notch's inner corner must fall on both, which needs an even number
of rows and sites across the core. The SRAMs in the west leg are flush with
the core's top edge, whose height above a 6.9 um line of global-routing
cells must be 0.8 to 1.5 um; the banks in the south leg are flush with the
core's bottom edge and sit 1.28 um above such a line, and rows of banks are
64.8 um apart so that the upper row keeps the same offset. 930 rows give a
top edge at 2540.48 um, again 1.28 um above a line.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die (bounding box)
     - 2571.40 x 2551.36 um, 6.560 mm2
   * - notch (north-east)
     - 1285.70 x 1275.68 um, a quarter of the box
   * - die polygon (um)
     - (0, 0) (2571.40, 0) (2571.40, 1275.68) (1285.70, 1275.68) (1285.70, 2551.36) (0, 2551.36)
   * - core polygon (um)
     - (10.12, 10.88) (2561.28, 10.88) (2561.28, 1264.80) (1275.58, 1264.80) (1275.58, 2540.48) (10.12, 2540.48)
   * - core L area
     - 4.813 mm2
   * - utilization at the floorplan
     - 45.0% (45.2% after the RTL grew to 6,612 flops)

The box is 2.3% narrower than the 2,630 um of the plan, because the
synthesized cells took 0.40 mm2 after the swap against the plan's 0.6 mm2
after scan and repair. The 2x2 bank blocks (1019.56 x 859.8 um) leave a
strip of 246 um for lanes 0 and 1 beside the notch's west inner edge, and of
394 um for lanes 2 and 3 below its south inner edge.
