Spare cells (release 1.4)
=========================

Release 1.4 adds 105 groups of twelve spare cells to the 1.3 design
through the flow alone (specification, Spare cells). The figures below come
from the release 1.4 closing run, ``make signoff SIGNOFF_FLAGS=--record``
on a clean checkout of commit 1845f50, unless a line names another run.
The region column is from ``make spare-report`` at commit cdac66d on that
run's final database, which adds the region to each group and changes
nothing else in the report.

Groups
------

::

   spare_count: 6_final holds 1260 spares as placed
   spare_report: groups by region: bank_channel 32, elbow 35, west_leg 18, south_strip 5, south_leg 15
   spare_report: 105 groups (105 whole), 1260 spare cells, 0 used
   spare_report: 44275 logic cells, nearest whole group 82.3 um on average, 141.5 um at worst (rebuffer6026)
   spare_report: PASS

.. list-table::
   :header-rows: 1

   * - region
     - groups
   * - elbow (the square of the L below and left of the notch's corner)
     - 35
   * - within 70 um of an SRAM (the bank channels and the context bank's side)
     - 32
   * - west leg, north of the notch's corner
     - 18
   * - south leg, east of the notch's corner
     - 15
   * - south strip, within 150 um of the south edge (the AHB slave and the pins)
     - 5
   * - total
     - 105

Every group holds one each of inv_2, buf_2, buf_8, nand2_2, nor2_2,
nand4_1, a21oi_2, mux2_2, xor2_1, dlygate4sd3_1, sdfrtp_1 and conb_1, so
each of the twelve types counts 105. The 1,260 spare cells are 3.3% of the
37,742 synthesized cells and 2.8% of the 45,732 placed cells that sign-off
counts. A group takes 39.6 to 54.3 um of its row after legalization (44.1
um on average), against 43.7 um planned. The count by type was the same
after every stage from legalization to the final database, and after the
closure ECO stage.

Of the 44,275 logic cells, 515 lie more than 130 um from a whole group and
one (``rebuffer6026``, 141.5 um) more than 140 um. The mean is 82.3 um.

Cost
----

.. list-table::
   :header-rows: 1

   * - figure
     - spare cells
     - whole block
   * - cell area, from the kit's Liberty (um2)
     - 12,218 (116.4 a group)
     - 480,105 (sign-off; 467,517 in release 1.3)
   * - power at tt, ``cma_eq``
     - 6.2 nW, all leakage
     - 86.65 mW (87.44 mW in release 1.3)
   * - power at tt, ``cma_eq_90``
     - 6.2 nW, all leakage
     - 103.85 mW (104.81 mW in release 1.3)

The power figures are sign-off's per-instance power as ``make
power-groups`` at commit cf87c6e sums it for the spare cells. The tie nets
hold their level, so the spares switch nothing. The block draws less than
in release 1.3, mostly in its clock buffer and inverter cells, 1,127
against 1,438 (runs/power.rst). Setup at
90 MHz moved from +0.780 to +0.918 ns and hold from +0.093 to +0.095 ns
against release 1.3, inside the spread that any change of placement gives
(runs/worst_paths.rst).

Report on faulty copies
-----------------------

``make spare-report-faults`` (run by ``make signoff``) copies the final
database twice. The first copy loses the group nearest the centre of the
logic (g051), the second has that group's NAND input ``A`` moved from the
tie onto the output net of the nearest logic cell. The report fails on
both, and passes the second once the NAND stands on a used-spare list::

   spare_faults: spare_g051 taken out, 12 cells
   spare_faults: spare_g051_nand2/A moved onto _11205_
   spare_report: FAIL 300 logic cells lie beyond 150.0 um of a whole group, the furthest u_core.g_lane\[1\].u_lane.u_update.product_ii\[3\]$_DFF_P_ at 176.4 um
   spare_report: FAIL spare_g051_nand2/A is on _11205_, which is neither its tie nor open, and spare_g051_nand2 is on no used-spare list
   spare_report: 105 groups (104 whole), 1260 spare cells, 1 used
   spare_report: PASS

The copy with the moved pin also fails on distance, because its group is
then no longer whole.

The spare count check, run by hand on the first copy of a trial build
whose final database is byte-identical to the closing run's, stopped
against the count placed at legalization::

   spare_count: FAIL at group: sky130_fd_sc_hd__a21oi_2 104 (placed 105), ... sky130_fd_sc_hd__xor2_1 104 (placed 105)

Trials that decided the grid
----------------------------

Each trial ran the spare stage on the same legal placement, and the last
two went on to a routed layout.

.. list-table::
   :header-rows: 1

   * - trial
     - groups
     - worst distance (um)
     - outcome
   * - every 170 um square with any logic cell, thirteen cells a group
     - 113
     - at placement, not measured
     - too many groups and cells (1,469, 3.9%); one of two inverters dropped
   * - squares with at least 40 logic cells, then groups for reach
     - 58 + 43 = 101
     - 140.0 at placement
     - more groups placed off the grid than on it
   * - squares with at least 10 logic cells, then groups for reach
     - 87 + 16 = 103
     - 141.5 at placement, 185.3 routed
     - report failed: the tree stage's repair moved a ``scan_in[7]`` buffer (``rebuffer446``) from the elbow to its pin on the south edge, where no group stood
   * - as above, with the pins counted as logic for reach
     - 87 + 18 = 105
     - 141.5 routed
     - taken

On the taken layout the report first read 184.9 um at ``antload9``, an
inverter that the antenna repair adds as a load and whose output drives
nothing. The report now leaves out cells that drive no net, as it leaves out
taps, fill, decap and diodes. Sign-off's slack, electrical, clock and SDC
checks passed on the 103-group layout (setup +0.855 ns at 90 MHz) and on
the taken one, whose final DEF is byte-identical to the closing run's.

Not checked
-----------

No spare was used in this release, so the ECO procedure of the
integration notes has not run. The report measures straight-line distance
from a cell's centre to the far corner of a group and knows nothing of
routing blockages between them. The spares' leakage is from the typical
corner of sign-off's power check; at ss it is several times higher.

Release 1.6
-----------

The same rule on the compact outline (58a0161 closing run, ``make
spare-report`` on the final database): 71 groups on the 170 um grid and
11 added for reach, 82 groups and 984 cells, every group whole; the
45,408 logic cells lie 82.5 um from the nearest whole group on average and
139.6 um at worst (``_38718_``), within the 150 um bound. By region: 35 in
the bank channels, 20 in the elbow, 11 in the west leg, 2 in the south
strip and 14 in the south leg. The spare count by type held after every
stage, and the report's two faulty copies failed as they should
(runs/signoff.txt).
