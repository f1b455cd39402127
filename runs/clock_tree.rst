Clock tree of release 1.3
=========================

``clk_core`` enters on the south edge and reaches 6,527 sinks: 6,518
register clock pins and the nine SRAM ``clk0`` pins. 4,415 of them sit
behind the 137 clock gates (``sdlclkp``), which flow/cts_pre.tcl moves to
the centre of their sinks' clock pins before the tree is built.
For the 90 MHz grade the tree must reach its latest sink at ss within
3.0 ns (the 1.0 tree's 2.64 ns and one gate stage of about 0.35 ns), with a
skew of at most 0.3 ns and a clock-pin slew of at most 150 ps at typical,
read by ``make clock-report`` on the final database.

``make clock-tree`` (scripts/clock_tree.tcl) reads a tree level by level
from the port at one corner: the cells of each level with their arrival
range, each gate with the point where its branch parts from the free tree
and the cells between, the latest sinks and the path to them, and the
chains of single-fanout buffers with their place.

The 1.2 tree
------------

The 1.2 tree was read from the closing run of release 1.2 (a clean
``make signoff`` of commit 0f101f9), on its final database with sign-off's
parasitics::

   make clock-tree TREE_DATABASE=<closing run>/flow/results/sky130hd/cma_eq/eco/6_final.odb \
     SIGNOFF_PARASITICS=<closing run>/signoff/parasitics

   clock_tree clk_core corner ss sinks 6527 gated_sinks 4415 buffers 1118 inverters 0 gates 137 levels 14 earliest 3.5547 latest 4.0110 skew 0.4563 others 0
   gates 137: parting level 6 to 11, feed cells 0 to 7, feed delay 0.000 to 1.502 ns, cells behind 0 to 3
   chains ungated: 115, delay 0.167 to 0.679 ns, sum 35.327 ns
   ungated         sky130_fd_sc_hd__buf_1          101  weak  21.318
   ungated         sky130_fd_sc_hd__buf_2           48  weak  10.953

For the 1.0 tree the same report was read on the release 1.1 ECO layout,
whose tree is 1.0's with two buffers added at the counters, with the kit's
extraction. The two compare as follows at ss.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 tree
     - 1.2 tree
   * - buffers and inverters
     - 475 and 409
     - 1,118 and 0
   * - clock gates
     - 86
     - 137
   * - cells from the port to a sink
     - 10 to 13
     - 11 to 14
   * - arrival after the seventh cell of the latest path
     - 1.652 ns
     - 2.333 ns
   * - free sinks
     - 2.292 to 2.570 ns
     - 3.556 to 3.886 ns
   * - gated sinks
     - 2.365 to 3.350 ns (counters of 1.1)
     - 3.555 to 4.011 ns
   * - level at which gated branches part
     - 5 to 10
     - 6 to 11
   * - cells between that point and a gate
     - 0 to 4
     - 0 to 7 (up to 1.50 ns)
   * - single-fanout 1x and 2x cells
     - 61 (11.3 ns)
     - 184 (39.1 ns)

The 1.2 tree is built of one cell family. The tree builder keeps to one
family unless it is given a list of cells, and its log says that this adds
39% to the latency (the line is in tools/log_excerpts.rst). The 1.0 tree
mixed inverters and buffers, and its inverter stages take 0.17 to 0.25 ns,
against 0.27 to 0.35 ns for the 1.2 buffers, so the latest path is 0.68 ns
later after seven cells. The gates do not add cells behind themselves: 105
of the 137 gated branches have two cells between the gate and its sinks,
as 72 of the 86 in 1.0 do. They add depth through balancing. The gates sit
at their sinks, often far from the free tree, and their branches part from
it one level lower than in 1.0, through up to seven cells. The free
branches are then held back to match: 115 chains of single-fanout buffers
on free branches, 92 of them within 700 um of the point where the trunk
from the port first branches (906, 879 um), delay them by 35.3 ns in all,
and 149 of those cells are ``buf_1`` and ``buf_2`` used only as delay,
mostly at levels 10 to 12, just above the sinks.

The latest sink is tap bank 6's macro clock pin. Its gate stands at the pin,
1,200 um east of that branch point, and is reached after the eighth level
through ``buf_4``, ``buf_1`` and ``buf_2``::

   8      sky130_fd_sc_hd__buf_12       clkbuf_leaf_13_clk_core  3  1890.1  875.8  2.338  2.739  0.401
   9      sky130_fd_sc_hd__buf_4        clkbuf_8_24_0_clk_core  2  1962.4  873.1  2.745  3.251  0.506
   10     sky130_fd_sc_hd__buf_1        clkbuf_9_57__f_clk_core  1  2115.5  875.8  3.255  3.512  0.257
   11     sky130_fd_sc_hd__buf_2        clkbuf_leaf_51_clk_core  1  2108.6  873.1  3.512  3.704  0.192
   12     sky130_fd_sc_hd__sdlclkp_2    g_tap_bank[6].u_bank.u_macro_gate.u_cell  1  2108.2  875.8  3.704  4.011  0.307

Of the 1.37 ns, about 0.7 ns comes from the buffer family over the first
seven levels, and the rest from one level more and the delay that balances
the gated branches. A gate's own stage takes about 0.3 ns.

The 1.3 tree
------------

The tree stage now gives the builder inverters and clock buffers of 2x to
16x (``CTS_BUF_LIST`` in flow/config.mk). The 1x cells are left out,
because the reading found them only as delay. With the list, the gated
branches part from the free tree at levels 3 to 6, and the latest gated
sink arrives 0.13 ns after the latest free one, less than a gate's own
stage. Every trial ran ``make final`` with ``NUM_CORES=4`` and the
router's own scripts on four threads (``PNR``, tools/tools.mk);
trial 2 reran it from the tree stage with the builder's option given
through ``CTS_ARGS`` on make's command line (tools/log_excerpts.rst).
The tree figures are ``make clock-report`` at ss on the flow's
extraction of the final database, the tree cells count buffers and
inverters, setup is the worst slack at ss in func mode at 11.111 ns and
hold the worst at ff, both from scripts/report_timing.tcl on the placed tree
(after the tree stage's repair) and on the routed, extracted database.

.. list-table::
   :header-rows: 1

   * - trial
     - latest (ns)
     - earliest (ns)
     - skew (ns)
     - slew at tt (ps)
     - tree cells
     - setup after tree, routed (ns)
     - hold after tree, routed (ns)
   * - 0: release 1.2 settings at 11.111 ns
     - 3.841
     - 3.456
     - 0.385
     - 136
     - 1,203
     - +0.490, +0.463
     - +0.101, +0.105
   * - 1: inverters and clock buffers, 2x to 16x
     - 2.846
     - 2.395
     - 0.450
     - 133
     - 1,281
     - +0.493, +0.396
     - +0.102, +0.101
   * - 2: as 1, with the builder's own skew bound
     - 3.630
     - 3.258
     - 0.373
     - 134
     - 1,037
     - +0.403, +0.383
     - +0.101, +0.085

At the tree stage the builder's own estimate gave 3.534 to 3.757 ns for
trial 0, 2.495 to 2.822 ns for trial 1 and 3.410 to 3.636 ns for trial 2.
Its repair after the tree met setup in every trial and added 7, 1 and 6
hold buffers, and the repair after global routing 76 and 159 in trials 1
and 2. No trial left a placement violation after either repair. Trial 1 is
the 1.3 tree (commit 4848be6), and a second ``make final`` with the same
settings gave the same figures. In trial 1 the gated sinks arrive at 2.465 to 2.846 ns and
the free ones at 2.395 to 2.714 ns at ss. ``hclk``, whose tree is built
from the same list, arrives at 1.066 to 1.082 ns at ss against 1.236 to
1.260 ns in trial 0.

Sign-off's slack and clock checks passed on the trial 1 layout
(``signoff run signoff/cma_eq_90.toml --only clocks,slack``), with setup
+0.624 ns at ss, hold +0.095 ns at ff, 0.181 ns of port skew and 105 ps of
clock-pin slew at typical. On that run's parasitics ``make clock-report``
reads:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - earliest (ns)
     - latest (ns)
     - skew (ns)
     - worst clock-pin slew (ns)
   * - ``clk_core``
     - ss_100C_1v60
     - 2.449
     - 2.874
     - 0.425
     - 0.215
   * - ``clk_core``
     - tt_025C_1v80
     - 1.401
     - 1.588
     - 0.188
     - 0.132
   * - ``clk_core``
     - ff_n40C_1v95
     - 0.950
     - 1.065
     - 0.115
     - 0.097
   * - ``hclk``
     - ss_100C_1v60
     - 1.055
     - 1.071
     - 0.016
     - 0.148

With the same parasitics ``make bank-clocks`` puts every macro clock pin
within 0.11 ns of its select register at ss and 0.04 ns at ff, where tap
bank 6's arrived 0.40 ns after it in 1.2.

Skew
----

The skew target is not met: trial 1 reads 0.450 ns, and 0.425 ns on
sign-off's parasitics. The builder balances by timing, and leaves 0.28 ns
between sinks at its estimate. Routing then adds
0.17 to 0.19 ns in every trial, because the extracted stage delays differ
from the estimate by about 10 ps at each of the seven to ten stages, and
branches with long wires come out up to 0.19 ns early (lane 1's update
products and the select and capture registers of tap banks 0 and 2 in
trial 1). With its skew bound, the builder balances every branch with
chains of 2x buffers again (206 single-fanout 2x cells in trial 2), as in
1.2, and reaches 0.19 ns at its estimate, but 0.373 ns on the routed layout
at 3.63 ns of latency. Delay added at the tree stage cannot make up for
this: if every sink of trial 1 that the estimate puts before 2.70 ns were
held back to 2.70 ns (419 leaf nets), and routing moved each sink as it did,
the routed skew would still be 0.33 ns. On the routed layout of trial 1, 206
sinks on 42 leaf nets lie more than 0.3 ns before the latest sink, so the
tree would have to be trimmed after routing on the extracted layout, which
the closure stage does not do. The builder's own evening of the routed tree,
tried on a copy, reached 0.342 ns but moved the tree to 2.840 to 3.182 ns.

Tried at the tree stage alone
-----------------------------

These ran the tree alone on the same placed database (placement estimate at
ss, before repair), to find which settings move the tree. None went through
the flow: each was slower than trial 1, or, for the smallest clusters,
doubled the tree's cells for 0.04 ns of skew, which routing would not keep
within 0.3 ns.

.. list-table::
   :header-rows: 1

   * - setting
     - earliest to latest (ns)
     - skew (ns)
     - tree cells
   * - release 1.2 settings
     - 3.568 to 3.759
     - 0.191
     - 1,203
   * - inverters and clock buffers, 2x to 16x (trial 1)
     - 2.539 to 2.822
     - 0.283
     - 1,281
   * - inverters alone, 2x to 16x
     - 2.766 to 3.022
     - 0.257
     - 1,497
   * - as trial 1, without 2x cells
     - 2.662 to 2.933
     - 0.271
     - 1,259
   * - as trial 1, clusters of at most 32 sinks within 100 um
     - 2.613 to 2.878
     - 0.265
     - 1,787
   * - as trial 1, clusters of at most 16 sinks within 60 um
     - 2.503 to 2.748
     - 0.245
     - 2,549
   * - as trial 1, with the builder's skew bound at 0.3, 0.45 or 0.6 ns (trial 2)
     - 3.478 to 3.665
     - 0.187
     - 1,037
   * - as trial 1, built without the data paths' timing
     - 3.533 to 3.743
     - 0.210
     - 1,036
   * - as trial 1, then the builder's own evening of the tree to 0.15 ns
     - 2.714 to 2.952
     - 0.238
     - 1,281
   * - as trial 1, every gate marked as a leaf of the tree
     - 4.583 to 4.906
     - 0.323
     - 626
   * - as trial 1, each gate's sinks behind leaf buffers of at most 24 sinks, the gates' nets kept from the builder
     - 2.996 to 3.417
     - 0.421
     - 1,428
   * - the same with the leaf nets left alone too, 4x gates and the skew bound
     - 3.359 to 3.722
     - 0.363
     - 517

Larger clusters gave more buffers, not fewer, and smaller ones doubled
them for 0.04 ns of skew. Gates marked as leaves drove up to 200 sinks
themselves, with slews of 4.5 ns. With leaf buffers of its own behind the
gates, the builder built trees below them and made 125 copies of cells in
the gated branches. A bound
on skew on purpose, and no skew for data paths, left the trial 1 tree as it
was.

Not done
--------

The skew target stands missed at 0.425 ns on sign-off's parasitics (0.373
ns on the flow's extraction at the cost of the latency target). The trials
were judged on the flow's extraction; sign-off ran only its slack and clock
checks, on trial 1, and neither the whole sign-off nor ``make signoff`` was
run. Power of the new tree was not measured: it has 1,281 cells against
1,118 in 1.2, 723 of them inverters.

``make check-final`` stops on the trial 1 layout. The antenna repair after
global routing put buffers with an open output on some nets as loads, and
one of them (``antload100``) sits on the ``scan_en`` tree, whose walk in
scripts/check_floorplan.tcl then reads a missing net. With such outputs
skipped, in a scratch copy of the script, the check passes: outline,
utilization, keep-outs, pins, macros, chains and layers as planned.

Trimming the routed tree
------------------------

The closure ECO stage (flow/eco.tcl) trims the routed ``clk_core`` tree
after its slew repair. It reads the routed database with the kit's
extraction at typical, ss and ff, and compares the sinks by their late
arrival at ss. Each leaf net whose earliest sink arrives more than
``TRIM_SKEW`` (0.25 ns, widened by the 5% clock derate) before the latest
sink of the tree is given the least delay that brings that sink into the
window. The candidates are every other cell of the driver's function
(clock and plain buffers, clock and plain inverters, clock gates of other
sizes) and a delay cell (``clkbuf_1`` to ``clkbuf_16``, ``clkdlybuf4s15_1``
or ``clkdlybuf4s25_1``) inserted before the driver's input and placed on
the driver. Each candidate is timed in place, and it is refused where:

* the net's latest sink would come within 20 ps of the latest sink of the tree;
* a clock pin of the net would exceed 140 ps at typical;
* a register on a channelizer or symbol port path would lie more than
  0.2 ns from its interface's mean arrival;
* hold at ff would fall below 0.09 ns at an input of the net's registers
  with less than 1 ns of setup slack, or 0.15 ns further at one with more.

Inputs of the last kind then take the smallest hold cell (``clkbuf_1`` up
to ``dlygate4sd3_1``) that restores 0.09 ns. A delay cell takes load off
the net above it, which brings its neighbours earlier, so the leaf nets are
taken in three passes. The new cells are legalized beside their drivers
and routed incrementally with the rest of the stage.

A delay cell before the driver leaves the leaf net's load and slew as they
were, so the slew repair and the trim never act on the same pins, and a
swapped driver is kept only within the slew limit. The smallest delay cell
adds 0.15 to 0.2 ns at ss, and the driver swaps give the finer steps. The
window is 50 ps inside the target because a 0.27 ns window read 0.280 ns on
the flow's extraction but 0.301 ns on sign-off's parasitics.

The figures below come from ``make final`` with this stage, with
``make clock-report`` on the flow's extraction and on the parasitics of
``signoff run signoff/cma_eq_90.toml --only
slack,clocks,electrical,routing,antenna``, and with ``make check-routed``
(setup at ss and hold at ff, worst of func and shift mode). Before is the
same build's final database with the stage's slew repair alone, on which
sign-off was not run. The stage reads::

   [INFO FLW-0962] clk_core late at ss: latest 3.3019, trim below 3.0394 up to 3.2819
   [INFO FLW-0963] leaf nets trimmed: 151, left early: 0
   [INFO FLW-0965] registers on ch_* paths: 0.0728 from their mean
   [INFO FLW-0965] registers on sym_* paths: 0.0831 from their mean
   [INFO FLW-0966] hold cells added: 33
   [INFO FLW-0964] clk_core late at ss before routing: 3.0405 to 3.3019

.. list-table::
   :header-rows: 1

   * - figure
     - before, flow's extraction
     - after, flow's extraction
     - after, sign-off's parasitics
   * - ``clk_core`` at ss, earliest to latest (ns)
     - 2.726 to 3.145
     - 2.896 to 3.149
     - 2.946 to 3.222
   * - skew at ss (ns)
     - 0.418
     - 0.253
     - 0.276
   * - at tt, earliest to latest and skew (ns)
     - 1.490 to 1.709, 0.219
     - 1.566 to 1.723, 0.158
     - 1.616 to 1.783, 0.167
   * - at ff, earliest to latest and skew (ns)
     - 0.996 to 1.139, 0.144
     - 1.038 to 1.153, 0.115
     - 1.077 to 1.200, 0.123
   * - worst clock-pin slew at tt (ps)
     - 135
     - 140
     - 144
   * - setup at ss, 11.111 ns (ns)
     - +0.896
     - +0.863
     - +1.016
   * - hold at ff (ns)
     - +0.097
     - +0.083
     - +0.060
   * - port skew at ss, clk_core (ns)
     - not run
     - not run
     - 0.080
   * - cells added
     - 0
     - 109 delay cells, 33 hold cells, 42 leaf drivers swapped
     - the same
   * - router markers
     - 31
     - 31
     - routing check passed

Sign-off's five checks passed (slack, clocks, electrical, routing,
antenna). The delay cells are 52 ``clkbuf_16``, 33 ``clkbuf_2``, 16
``clkbuf_8`` and 8 ``clkbuf_1``. The hold cells sit on 20 stager inputs
from the channelizer ports (``in_entry``) and 13 scan inputs of lane
registers, 31 of them ``clkbuf_1`` and 2 ``dlygate4sd1_1``. Sign-off's
worst hold is a scan input in lane 0 (``window_i[0]``, from the stager),
whose register was trimmed and which the stage read at 0.09 ns. The
router's markers are the 31 shorts at the notch pins (Routing).

This build's tree is not trial 1's. The output queue change merged after
trial 1 gave 809 tree buffers at the tree stage, and the latest sink
(``g_tap_bank[4].u_bank.address_q[0]``) arrives at 3.145 ns at ss on the
flow's extraction and 3.222 ns on sign-off's parasitics, over the 3.0 ns
target, before and after the trim. The trim moves it by 4 ps at ss on the
flow's extraction (3.145 to 3.149 ns), where the stage's own timing before
routing left it in place.

The steps tried before the stage above all ran on the same routed database.

.. list-table::
   :header-rows: 1

   * - trim
     - skew at ss (ns)
     - hold at ff (ns)
     - what held it back
   * - ``clkbuf_2`` before the driver, no hold bound
     - 0.341, before routing
     - not timed
     - 0.16 ns at least per cell, so 19 nets would pass the ceiling
   * - delay cells and smaller drivers of the family, no hold bound
     - 0.280
     - +0.022
     - stager inputs and the core reset synchronizer's scan input
   * - any driver of the same function, hold at 0.08 ns, no hold cells
     - 0.318
     - +0.076
     - scan inputs behind lane 0's filter leaf nets
   * - hold cells, two passes
     - 0.310
     - +0.073
     - a sink made early by its neighbour's delay cell in the last pass
   * - three passes, 0.27 ns window
     - 0.280, 0.301 on sign-off's parasitics
     - +0.083, +0.060 on sign-off's
     - sign-off's parasitics put the earliest sinks 21 ps earlier

Power of the added cells was not measured, and neither the whole sign-off
nor ``make signoff`` was run.

The trim on the final RTL
-------------------------

The final RTL (rebuilt context sums, 18 more registers) gave another tree.
With the trim at a 0.25 ns window, the stage's own timing before routing
read 2.820 to 3.083 ns at ss, but the routed layout read 2.694 to 3.289 ns
on sign-off's parasitics (skew 0.595 ns), worse than the same tree without
the trim. The latest sink was then a lane filter product register behind a
trimmed leaf net, and the legalizer had moved eight of the 119 delay cells
by up to 109 um from their drivers, since no nearer place was free. The
estimate before routing cannot see either, so the trim is not robust to
the netlist, and the closure ECO stage keeps only its clock-slew upsizing
(commit reverting the trim from flow/eco.tcl; the trim's code is in the
history at commit d2395cf).

The final tree, without the trim, on the flow's extraction of the final
layout (``make clock-report`` and ``make clock-tree``):

.. list-table::
   :header-rows: 1

   * - corner
     - earliest (ns)
     - latest (ns)
     - skew (ns)
     - worst clock-pin slew (ns)
   * - ss_100C_1v60
     - 2.546
     - 2.936
     - 0.390
     - 0.222
   * - tt_025C_1v80
     - 1.419
     - 1.617
     - 0.198
     - 0.136
   * - ff_n40C_1v95
     - 0.960
     - 1.087
     - 0.127
     - 0.100

The tree has 532 buffers, 510 inverters and 134 gates on 11 levels. The
free sinks arrive from 2.546 to 2.921 ns and the gated ones from 2.632 to
2.936 ns, so the gates add no more than their own stage. The latest sinks
are a tap set of lane 3, behind its tap gate. The latest-sink target of
3.0 ns is met; the skew target of 0.3 ns is missed at 0.390 ns. The best
figure reached was 0.276 ns on sign-off's parasitics, with the trim on the
netlist before the context sums were rebuilt; the cause of the miss is the
0.17 to 0.19 ns that routing adds to every tree the tree stage builds,
which only a trim after routing can take back, and a trim placed before
the last routing does not hold its figure through it.
