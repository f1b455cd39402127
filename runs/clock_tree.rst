Clock tree of release 1.3
=========================

``clk_core`` enters on the south edge. In release 1.2 it reached 6,527
sinks (6,518 register clock pins and the nine SRAM ``clk0`` pins), 4,415 of
them behind the 137 clock gates (``sdlclkp``), which flow/cts_pre.tcl moves
to the centre of their sinks' clock pins before the tree is built. For the
90 MHz grade the project's targets are a latest sink at ss within 3.0 ns
(the 1.0 tree's 2.64 ns and one gate stage of about 0.35 ns), a skew of at
most 0.3 ns at ss, and a clock-pin slew of at most 150 ps at typical.

``make clock-tree`` (scripts/clock_tree.tcl) lists a tree level by level
from the port, ``make clock-report`` gives each clock's arrival range, skew
and slew by corner, and ``make bank-clocks`` compares each macro clock pin
with its select register.

Cause
-----

The 1.2 tree was read on the final database of the release 1.2 closing run
(a clean ``make signoff`` of commit 0f101f9) with sign-off's parasitics::

   make clock-tree TREE_DATABASE=<closing run>/flow/results/sky130hd/cma_eq/eco/6_final.odb \
     SIGNOFF_PARASITICS=<closing run>/signoff/parasitics

   clock_tree clk_core corner ss sinks 6527 gated_sinks 4415 buffers 1118 inverters 0 gates 137 levels 14 earliest 3.5547 latest 4.0110 skew 0.4563 others 0
   gates 137: parting level 6 to 11, feed cells 0 to 7, feed delay 0.000 to 1.502 ns, cells behind 0 to 3
   chains ungated: 115, delay 0.167 to 0.679 ns, sum 35.327 ns

The tree is built of one buffer family, because the tree builder keeps to
one family unless it is given a list of cells, and its log says that this
adds 39% to the latency (tools/log_excerpts.rst). The 1.0 tree mixed
buffers with inverters at 0.17 to 0.25 ns a stage, while the 1.2 buffers
take 0.27 to 0.35 ns, so the latest 1.2 path is 0.68 ns later after seven
cells. The gates add depth through balancing, not through cells behind
them. Each gate sits at its sinks, and its branch parts from the free tree
one level lower than in 1.0, through up to seven cells. The free branches
are held back to match by 115 chains of single-fanout buffers (35.3 ns in
all), and 149 of those cells are ``buf_1`` and ``buf_2`` used only as
delay. The latest sink is tap bank 6's macro clock pin at 4.011 ns. Of
the 1.37 ns by which it is later than in the 1.0 tree, about 0.7 ns comes
from the buffer family over the first seven levels, and the rest from one
more level and the balancing delay.

Fix
---

The tree stage gives the builder clock inverters and clock buffers of 2x to
16x (``CTS_BUF_LIST`` in flow/config.mk). The 1x cells are left out,
because the 1.2 tree used them only as delay. The trials ran ``make final``
at 11.111 ns with ``NUM_CORES=4`` and the router's own scripts on four
threads (``PNR``, tools/tools.mk), and trial 2 reran the tree stage and
those after it (tools/log_excerpts.rst). The tree figures are ``make clock-report`` at ss
on the flow's extraction of the routed layout. Setup (ss, func mode) and
hold (ff) are given after the tree stage's repair and on the routed layout.

======================================  ======  ========  =====  ==========  =====  ==============  ==============
trial                                   latest  earliest  skew   slew at tt  tree   setup (ns)      hold (ns)
                                        (ns)    (ns)      (ns)   (ps)        cells
======================================  ======  ========  =====  ==========  =====  ==============  ==============
0: release 1.2 settings                 3.841   3.456     0.385  136         1,203  +0.490, +0.463  +0.101, +0.105
1: inverters and clock buffers          2.846   2.395     0.450  133         1,281  +0.493, +0.396  +0.102, +0.101
2: as 1, with the builder's skew bound  3.630   3.258     0.373  134         1,037  +0.403, +0.383  +0.101, +0.085
======================================  ======  ========  =====  ==========  =====  ==============  ==============

Trial 1 (commit 4848be6) became the 1.3 tree. Its gated branches part from
the free tree at levels 3 to 6, and the latest gated sink arrives 0.13 ns
after the latest free one. Sign-off's slack and clock checks passed on its
layout (``signoff run signoff/cma_eq_90.toml --only clocks,slack``), with
setup +0.624 ns, hold +0.095 ns, port skew 0.181 ns and 105 ps of
clock-pin slew at typical. On that run's parasitics ``make bank-clocks``
put every macro clock pin within 0.11 ns of its select register at ss and
0.04 ns at ff, where tap bank 6's arrived 0.40 ns after it in 1.2.

The final RTL gave the same settings another tree, of 532 buffers, 510
inverters and 134 gates on 11 levels (``make clock-tree`` on the final
layout). The clock report of the e65d19f closing run, on sign-off's
parasitics (runs/signoff.txt), reads::

   clock     corner  mode   sinks  unclocked  insertion_min  insertion_max  skew    derated_min  derated_max  tool_setup_skew  tool_hold_skew  slew_max
   clk_core  ss      func   6545   9          2.5684         2.9783         0.4100  2.4399       3.1272       1.8609           1.1201          0.2197

===================================  ==============================  ==============================
figure at ss, sign-off's parasitics  1.2 tree (0f101f9 closing run)  1.3 tree (e65d19f closing run)
===================================  ==============================  ==============================
buffers and inverters                1,118 and 0                     532 and 510
clock gates                          137                             134
levels                               14                              11
earliest to latest (ns)              3.5547 to 4.0110                2.5684 to 2.9783
skew (ns)                            0.4563                          0.4100
===================================  ==============================  ==============================

At ss the sinks arrive from 2.568 to 2.978 ns on sign-off's parasitics.
The latest-sink target of 3.0 ns is met, and the skew target of 0.3 ns is
missed at 0.410 ns. On the flow's extraction the free sinks arrive from
2.546 to 2.921 ns and the gated ones from 2.632 to 2.936 ns. The gates
therefore add no more than their own stage.

Skew
----

The builder balances by timing and leaves 0.28 ns between sinks at its
estimate. Routing then adds 0.17 to 0.19 ns to every tree that the tree
stage builds, because the extracted stage delays differ from the estimate
by about 10 ps at each of the seven to ten stages, and branches with long
wires come out up to 0.19 ns early. Delay added at the tree stage cannot
make up for this. If all sinks of trial 1 that the estimate puts before
2.70 ns were held back to 2.70 ns (419 leaf nets), the routed skew would
still be 0.33 ns. Only a trim after routing can take the added skew back,
and a trim placed before the last routing does not hold its figure through
it. Three attempts were made at the target:

========================================  =================  =======================  =========
attempt                                   parasitics         earliest to latest (ns)  skew (ns)
========================================  =================  =======================  =========
inverter and clock-buffer list (trial 1)  sign-off's         2.449 to 2.874           0.425
builder's skew bound (trial 2)            flow's extraction  3.258 to 3.630           0.373
trim after routing, earlier netlist       sign-off's         2.946 to 3.222           0.276
the same trim on the final RTL            sign-off's         2.694 to 3.289           0.595
========================================  =================  =======================  =========

The skew bound reached 0.19 ns at the builder's estimate by balancing the
branches with chains of 2x buffers again (206 single-fanout 2x cells), as
in 1.2, at the cost of the latency target.

The trim in the closure ECO stage (flow/eco.tcl) gave each leaf net whose
earliest sink arrived more than 0.25 ns before the latest sink at ss a
swapped driver or a delay cell before its driver, within the clock-pin
slew, the port registers' offset and a hold floor at ff. The window was
50 ps inside the target because a 0.27 ns window read 0.280 ns on the
flow's extraction but 0.301 ns on sign-off's parasitics. On the earlier
netlist the stage read::

   [INFO FLW-0962] clk_core late at ss: latest 3.3019, trim below 3.0394 up to 3.2819
   [INFO FLW-0963] leaf nets trimmed: 151, left early: 0
   [INFO FLW-0966] hold cells added: 33
   [INFO FLW-0964] clk_core late at ss before routing: 3.0405 to 3.3019

It added 109 delay cells and 33 hold cells and swapped 42 leaf drivers.
Sign-off's slack, clock, electrical, routing and antenna checks passed on
that layout (``signoff run signoff/cma_eq_90.toml --only
slack,clocks,electrical,routing,antenna``), with setup +1.016 ns, hold
+0.060 ns and 144 ps of slew at typical, but the latest sink of that
build's tree was 3.222 ns, over the 3.0 ns target. On the final RTL (18
more registers), in the working build whose ``make signoff
SIGNOFF_FLAGS=--record`` passed at both grades, the routed skew was
0.595 ns, worse than without the trim. The latest sink was then a lane
filter product register behind a trimmed leaf net, and the legalizer had
moved eight of the 119 delay cells up to 109 um from their drivers. The
estimate before routing sees neither, so the trim was taken out in commit
e65d19f, and the closure ECO stage keeps only its clock-slew upsizing. The
trim's code is in the history at commit d2395cf.

Failed or not checked
---------------------

The skew target stands missed at 0.410 ns, and its best figure, 0.276 ns,
came from the trim on the netlist before the context sums were rebuilt.
Other builder settings were run at the tree stage alone (inverters alone,
no 2x cells, other sink clusters, no data-path timing, gates as leaves,
leaf buffers behind the gates). None went through the flow, since each was
slower than trial 1 or, for the smallest clusters, doubled the tree's cells
for 0.04 ns of skew. The builder's skew repair of trial 1's routed tree,
tried on a copy, reached 0.342 ns but moved the tree to 2.840 to 3.182 ns.

The trials were judged on the flow's extraction. Sign-off ran only its
slack and clock checks on trial 1 and the five checks above on the trim of
the earlier netlist, and ``make signoff`` was run on neither. Power of the
trial trees and of the trim's cells was not measured.

``make check-final`` stopped on the trial 1 layout at a buffer with an
open output (``antload100``) that the antenna repair had left on the
``scan_en`` tree. With such outputs skipped, in a scratch copy of
scripts/check_floorplan.tcl, the check passed.

Release 1.6
-----------

The tree settings are release 1.3's; only the floorplan changed. At the
tree stage of the five outline trials (``make clock-tree`` with
``TREE_PLACED=1`` on each 4_1_cts database, placement wires, ss) the
latest ``clk_core`` sink lay at 2.866, 3.173, 2.817, 3.039 and 3.062 ns
for legs of 1099.86 um and a south leg of 979.20, 992.80, 1006.40 and
1020.00 um, and for a 1115.04 um west leg with 1006.40 um (release 1.5's
floorplan: 2.951 ns by the same measure). The builder's result moves by
up to 0.36 ns between floorplans that differ by a few rows, so the tree
was judged on each trial; the outline taken gave the earliest latest sink
of the five (runs/outline-1.6.rst).
Its tree has 1,619 buffers and inverters (1,127 in 1.5). On the final
layout, on sign-off's parasitics (``make clock-report`` in the 58a0161
closing run), the sinks arrive at 2.569 to 2.888 ns at ss: the latest
112 ps inside the 3.0 ns target, and a skew of 0.319 ns against the
0.3 ns target, which stays open. No tree change was tried in this release.

Release 1.7
-----------

The mended RTL of release 1.7 and the bank ties placed beside their pins
gave a placement on which the builder, with release 1.6's settings, built
a tree one level deeper (9 to 11 cells from the port, against 8 to 10) with
1,026 buffers and inverters. At its tree stage the latest ``clk_core`` sink
lay at 2.988 ns, and on the routed trial, with sign-off's parasitics
(``signoff run --only parasitics,slack,electrical,clocks``, then ``make
clock-report``), the sinks arrived at 2.738 to 3.203 ns at ss: 203 ps past
the chip's 3.0 ns budget. The latest sinks were bank 4's read-data capture
registers. Their gate took its clock at 2.250 ns through a trunk that ran
south of the bank and back, and behind the gate a clkinv_16 drove 13 leaf
inverters whose cluster spread 164 um from it.

The builder's leaf clusters were then bounded in span. Each trial below
took the trial's placement through the tree stage (``make clock-tree`` with
``TREE_PLACED=1`` on its 4_1_cts database, placement wires, ss). A span of
75 um went through the flow and sign-off's slack, electrical, clock and
power checks.

.. list-table::
   :header-rows: 1

   * - tree setting
     - levels
     - buffers and inverters
     - latest sink, tree stage (ns)
     - latest sink, routed, sign-off parasitics (ns)
     - skew, routed (ns)
     - workload power at 75 MHz (mW)
   * - builder's own cluster span
     - 11
     - 1,026
     - 2.988
     - 3.203
     - 0.466
     - 88.84
   * - clusters at most 100 um across
     - 11
     - 1,523
     - 3.038
     -
     -
     -
   * - clusters at most 75 um across (taken)
     - 10
     - 2,105
     - 2.797
     - 2.970
     - 0.474
     - 88.27
   * - clusters at most 50 um across
     - 10
     - 2,363
     - 2.851
     -
     -
     -
   * - 16 sinks a cluster
     - 12
     - 1,150
     - 3.126
     -
     -
     -
   * - buffers at most 300 um apart
     - 19
     - 1,048
     - 3.612
     -
     -
     -

The taken tree has more, smaller cells and draws less than the first one.
Its skew is 0.474 ns at ss against the 0.3 ns target, above release 1.6's
0.319 ns, and stays open; no skew measure was tried in this release. The
closing run's figures are in the release 1.7 rows of README.rst.

Release 1.8
-----------

Release 1.8 keeps the release 1.7 netlist, placement and tree, and trims
the tree on the routed layout in the closure ECO stage. The figures of
this section are ``clk_core`` at ss; "flow" figures are the flow's own
extraction of the routed layout (flow/extract.tcl), as the ECO stage reads
it, and sign-off figures ``make clock-report`` on sign-off's parasitics.

Cause
~~~~~

The tree builder balances the sinks on its placement estimate, and the
routed wires move them. On the 1.7 placement its tree reached the sinks at
2.572 to 2.797 ns at the tree stage (``make clock-tree TREE_PLACED=1`` on
the 4_1_cts database of the trial whose final DEF is byte-identical to the
73fd65e closing run's), and at 2.496 to 2.970 ns on the routed layout with
sign-off's parasitics: 0.225 ns became 0.474 ns. A scratch listing of each
sink's arrival (a session that reads every clock pin, not kept in the
repository) on the same databases put the routed arrival at -0.082 to
+0.209 ns from the tree-stage one (standard deviation 0.048 ns), at
-0.203 to -0.047 ns from the global-route estimate (0.023 ns), and the
flow's extraction at -0.003 to +0.086 ns from sign-off's parasitics (mean
+0.039, 0.012 ns). No setting of the tree stage reads the routed wires,
so the trim is made where they are known: on the routed layout, with the
flow's extraction, window and ceiling set inside the targets by that
offset.

The trim
~~~~~~~~

flow/clock_trim.tcl, sourced by flow/eco.tcl, works in rounds. Each round
extracts the routed layout; gives a sink past the ceiling (2.92 ns flow) a
larger size of a cell on its path, or takes out a delay cell of an earlier
round, alone or with a smaller size of the cell it fed; and then, from the
port down, gives each subtree whose earliest sink lies before the window
(0.24 ns under the latest sink, flow) the least delay that brings it in
while its latest sink stays 0.03 ns under the ceiling: a smaller size of
the tree cell itself within the 0.14 ns clock slew at typical, or a clock
buffer (``clkbuf_1``, ``clkbuf_2``) or clock delay cell
(``clkdlybuf4s15_1`` to ``clkdlybuf4s50_1``) in front of it. Registers
whose clock moved keep 0.08 ns of hold at ff by a hold cell where a data
input has 1.0 ns of setup to give. The new and resized cells take the
room of the nearest decoupling cells within 20 um (the routed layout's
whitespace is held by them), are legalized with every other cell locked,
and the round's changed nets are routed again before the next round reads
the layout. Five rounds are run, and a round without changes ends them.

Trials
~~~~~~

Each trial ran the ECO stage alone on the routed release 1.7 database
(the rebuild whose final DEF is byte-identical to the 73fd65e closing
run's), on 8 threads; figures are flow extraction after the trial's last
round.

.. list-table::
   :header-rows: 1

   * - trial
     - what changed
     - earliest to latest, flow (ns)
     - skew, flow (ns)
     - what limited it
   * - 1
     - three rounds, window 0.25 ns, delay cells only
     - 2.653 to 3.567 after round 2 (stopped)
     - 0.914
     - the legalizer found no free row near the cells (the decoupling cells
       fill the whitespace) and moved them up to 135 um, and a hold cell
       407 um; the wires to them made the latest sink 3.57 ns
   * - 2
     - room taken from decoupling cells within 20 um; smaller sizes of the
       tree cells as options
     - 2.668 to 2.936
     - 0.268
     - routing moved a trimmed tap-gate subtree 0.03 ns over the ceiling,
       and its delay cell could not be taken out
   * - 3
     - window 0.24 ns, 0.02 ns under the ceiling for the routing; delay
       cells of earlier rounds may be taken out
     - 2.657 to 2.942
     - 0.285
     - taking a delay cell out put its subtree under the floor, so it was
       put back, as a new cell whose orientation failed the placement
       check
   * - 4
     - five rounds; 0.03 ns under the ceiling; a delay cell taken out with a
       smaller size of the cell it fed
     - 2.663 to 2.918
     - 0.255
     - the stage's final report stopped at four clock nets left open: a
       delay cell tried and taken out again in the last round leaves its
       nets to route, and that round routed nothing
   * - 5
     - a delay cell taken out only where its own delay, less 0.06 ns, keeps
       the floor
     - 2.663 to 2.944
     - 0.281
     - bank 7's capture subtree stayed 0.024 ns over the ceiling behind a
       delay cell the rule kept, and the final report stopped at seven open
       clock nets, as in trial 4
   * - 6
     - every round routed; the rule of trial 5 at 0.12 ns; clock buffers of
       4x to 16x as delay cells as well
     - 2.680 to 2.946
     - 0.266
     - the wider cells were legalized up to 125 um away, and a delay cell
       that could not be taken out was tried and put back again for each
       of its sinks
   * - 7 (taken)
     - as 6 without the rule of trial 5, with 1x and 2x clock buffers and
       the delay cells only, and a subtree whose delay cell is put back not
       tried again in that round
     - 2.660 to 2.909
     - 0.249
     -

The routing of each round moved the trimmed subtrees by -0.06 to +0.13 ns
from the round's estimate, with the whole of a subtree moving together
where the net above its new delay cell was routed again. The second round
took most of that back (trial 7: 0.325 ns read after round 1, 0.249 ns
after round 2), and rounds 3 to 5 changed 22 cells.

Result
~~~~~~

The closing run of release 1.8 (a clean ``make signoff
SIGNOFF_FLAGS=--record`` of commit 396848b, runs/signoff.txt) rebuilt the
1.7 layout and ran the same five rounds, with the same figures as trial 7,
and its final DEF is byte-identical to that trial's. The trim left 184
delay cells (92 ``clkbuf_1``, 92 ``clkbuf_2``) of the 185 it put in, took
out one, made 141 changes of a tree cell to a smaller size and two to a
larger one, and needed no hold cell. The new and
resized cells took the room of 533 decoupling cells (1,715 um of row),
which leaves 1,885 pF of the 1,900 pF the flow placed. runs/clock_trim.png
marks the delay cells (``make image-trim``). On sign-off's parasitics
(``make clock-report``, run by ``make signoff``)::

   clock     corner  mode   sinks  unclocked  insertion_min  insertion_max  skew    derated_min  derated_max  tool_setup_skew  tool_hold_skew  slew_max
   clk_core  ss      func   6545   9          2.7006         2.9660         0.2654  2.5655       3.1143       1.9324           1.1618          0.2647
   clk_core  tt      func   6545   9          1.4755         1.6365         0.1611  1.4017       1.7183       1.2661           0.6391          0.1316
   clk_core  ff      func   6545   9          0.9794         1.1009         0.1215  0.9304       1.1560       0.9877           0.4198          0.0943

===================================  ==============================  ==============================
figure, sign-off's parasitics        release 1.7 (73fd65e closing)   release 1.8 (396848b closing)
===================================  ==============================  ==============================
``clk_core`` at ss (ns)              2.4955 to 2.9698                2.7006 to 2.9660
skew at ss (ns)                      0.4743                          0.2654
skew at tt and ff (ns)               0.2214 and 0.1285               0.1611 and 0.1215
worst clock-pin slew at tt (ps)      102                             132
port skew at ss (ps)                 223                             118
hold at ff (ns)                      +0.096                          +0.081
setup at 75 and 90 MHz (ns)          +2.796 and +0.574               +2.832 and +0.610
workload power at 75 and 90 MHz      88.27 and 105.80 mW             88.37 and 105.92 mW
===================================  ==============================  ==============================

The skew at ss is within the project's 0.3 ns target, which releases 1.3
to 1.7 missed, and the latest sink is 34 ps inside the chip's 3.0 ns
budget. The smaller leaf drivers raise the worst clock-pin slew at typical
to 132 ps, inside sign-off's 150 ps. The SRAM clock pins of banks 0 and 2,
behind delay cells, now arrive 0.19 and 0.20 ns after their select
registers at ss (0.16 ns at most in 1.7; ``make bank-clocks``); the paths
between them are timed by sign-off's slack check, which passed. The clock
report fails where the ``clk_core`` skew at ss passes 0.3 ns or its latest
sink 3.0 ns (clock_report.mk); on the release 1.7 layout and its
parasitics it fails at 0.4743 ns in both modes.

The trim's window sits on the flow's extraction, which read this layout's
sinks at 2.6600 to 2.9093 ns (0.2493 ns), 0.016 ns less spread and
0.057 ns earlier at the latest sink than sign-off's parasitics. A later
netlist or placement gives another tree and other rounds; the stage's log
lines (FLW-0980 to FLW-0985) give each round's figures.
