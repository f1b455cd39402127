Placement at 13.333 ns
======================

The first runs of the complete RTL went through the floorplan, scan swap,
stitching, global and detailed placement at the functional period from the
start. Timing is read by the project's report on the saved database: both
corners loaded, the committed SDC in each mode, the scan flops and clock
gates in, 5% derates and the SRAMs' 10%, uncertainty 0.4 and 0.6 ns, wires
estimated from the placement, ideal clocks before the tree and propagated
after it.

Free placement
--------------

With nothing but the macros fixed, the placer gathered all logic into the
elbow. Timing met without any timing repair at placement (worst slack
+0.58 ns, then +0.79 ns after the RTL's next revision), but the lanes lay
about 1 mm from their banks, against the plan.

Fenced registers
----------------

The lanes' registers were then fenced into the strips beside their banks
(lanes 0 and 1 east of the west bank block, split at its channel; lanes 2
and 3 north of the south block, split at its channel) and the stager's into
a 240 um square at the notch's inner corner. Combinational cells have no
hierarchical names in the flat netlist and follow their registers. The
first fenced run lost 5.3 ns, since the lane logic now stretched over its
strip::

   u_core.g_lane[3].u_lane.u_filter.product_qi[24]$_DFF_P_/D   12.61   17.93   -5.32 (VIOLATED)
   Startpoint: u_core.g_lane[3].u_lane.fire_select[9]$_DFF_PP0_

Setup repair after global placement (the stock flow repairs only slew and
load there) brought it to +0.84 ns, but legalization then pulled cells into
the fences by up to 1362 um and left -2.5 ns. A second setup repair after
detailed placement, followed by legalization of the few new cells, closed
it. Hold is repaired only after the tree.

.. list-table::
   :header-rows: 1

   * - run
     - setup func, ss (ns)
     - TNS func (ns)
     - setup shift, ss (ns)
     - hold, ff (ns)
   * - free placement
     - +0.79
     - 0
     - +17.22
     - +0.145
   * - fenced, no timing repair
     - -5.32
     - -1123.9
     - +15.75
     - +0.140
   * - fenced, repair after global placement
     - -2.52
     - -255.4
     - +18.19
     - +0.136
   * - fenced, repair after both placements
     - +0.78
     - 0
     - +16.38
     - +0.142
   * - same, after the clock tree
     - +0.40
     - 0
     - +16.14
     - +0.099
   * - free, repair after both placements
     - +1.38
     - 0
     - +15.65
     - +0.146
   * - same, after the clock tree
     - +1.15
     - 0
     - +16.51
     - +0.102

Positive figures are the worst slack; WNS is 0 wherever they are positive.

Global routing decides
----------------------

Global routing on met1 to met4 failed on the fenced layout. The lanes
exchange about 7,800 nets with the elbow (tap loads and write-backs, the
sample windows, e and the lane sums), and the strips meet the elbow over
240 to 390 um of edge. The router counted 4,147 tracks across that edge
for 7,814 nets, the tightest area was at 2,339% of what detailed routing
can fill, and 33.2% of the die was above 100% (the router's lines are in
tools/log_excerpts.rst).

The same netlist placed freely, with the same two setup repairs, routed
globally with almost nothing left over:

.. list-table::
   :header-rows: 1

   * - placement
     - wire (m)
     - usage
     - overflow (gcell edges)
     - die above 100%
   * - fenced lanes and stager
     - 11.84
     - 56.4%
     - 243,128
     - 33.2%
   * - free
     - 3.74
     - 17.3%
     - 24
     - 1.0%

The flow therefore places freely: the lanes, stager, combiner and error
unit gather in the elbow and the strips beside the banks hold the wrapper
registers and the logic next to the banks. The plan's lane strips would need
to carry the lanes' interface, which is far wider than their bank
traffic; the floorplan's sizes do not allow that on four layers.

The longest stages
------------------

Every stage meets the period; the ones with the least margin are those of
the tap loop that end in partial-product registers, each about six full
adders deep (0.9 to 1.1 ns each at ss):

.. list-table::
   :header-rows: 1

   * - stage (specification's tap loop)
     - from
     - to
     - slack, free placement without timing repair (ns)
   * - s + 10 + c, update products
     - ``g_lane[k].u_lane.delay_line[9][*]`` (regressor) and the lane's e
     - ``g_lane[k].u_lane.u_update.product_qq/qi/ii/iq[*]``
     - +0.79
   * - s + c, filter partial products
     - ``g_lane[k].u_lane.fire_select[*]``, ``u_issue.issue_group[*]``
     - ``g_lane[k].u_lane.u_filter.product_*[*]``
     - +0.80
   * - s + 7 to s + 9, error unit
     - ``u_error.entry_i[*]``
     - ``u_error.dispersion_1[23]``, ``u_error.product_i[35]``
     - +0.85
   * - s + 6, combiner
     - ``g_lane[k].u_lane.u_filter.sum_q[*]``
     - ``u_combiner.y_q[*]``, ``y_i[*]``
     - +0.60 free, +1.29 after the tree

In the fenced run the tap and sample selection ahead of the filter's
partial products is the part that grows with the strip: ``fire_select``
drives the tap multiplexers of all four groups, 18 loads through buffer
trees, before the products start. Moving that select one register closer to
the multiplexers (a copy per group), or registering the selected tap, would
give that stage back about 1.5 ns; no RTL change is needed for the present
figures.

Wall time of the final flow on 8 threads: synthesis about 50 s, floorplan
with the grid 6 s, global placement 13 s, resize and the first repair 9 s,
detailed placement and the second repair 8 s, the tree and its repair 26 s,
and a trial global and detailed route 11 s and 14 s (31 shorts left, all at
the channelizer pins on the notch's inner edges).
