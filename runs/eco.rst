Release 1.1 ECO: the TELEMETRY register
=======================================

Release 1.1 adds the TELEMETRY register to the signed-off 1.0 layout as a
functional ECO. The 1.0 RTL, bench and layout scripts are unchanged, and
``make`` still builds and signs off the 1.0 database. The RTL and bench
change is the pair of patches in eco/, which make applies to a copy under
build/eco/source; the copy is synthesized with the 1.0 synthesis script
(37,435 cells), and the ECO takes its new logic from that netlist.
flow/eco_telemetry.tcl then edits the routed 1.0 database
(``make telemetry``), and signoff/cma_eq_1_1.toml signs the result off
with the same locked limits. Its synthesis reference is the logical ECO
netlist (``make eco-reference``): the 1.0 synthesized netlist with the
same cones and read-path edit, put in by the procedure ``eco::telemetry``
(scripts/eco_cones.tcl) that also edits the layout.

Method
------

The stage reads the 1.0 database and the resynthesized netlist and takes
every register of the netlist that the database lacks (the two event flags,
the two 16-bit counters and their two clock gates), with every gate between
them and the 1.0 logic. A net of the netlist meets the database where an
old register, clock gate or SRAM drives it, or where it loads old
registers; the clock, reset and scan enable then join the nearest buffer
of their 1.0 trees. The 381 cells are placed at the mean of what they
connect to, registers by their inputs alone, so that each flag stays beside
its source and each counter beside its logic.

The read path is edited by hand, since 1.0 loads zero into
``access_read_data`` for global word 3. Five gates decode a read of word 3
and an ``a21o`` beside each read register ORs the count bit into its input;
a buffer beside each counter flop drives the way there (69 cells). Each
clock gate drives its counter through a ``clkbuf_16`` at the flops' centre.
The 34 new flops become scan flops and join the clk_core chain link
nearest to each group: 32 go into chain 1 (809 to 841 flops) and one flag
each into two other chains.

Fill and decap cells are taken out in windows around the new cells until
the windows hold six times their area, and the new cells are legalized
with every 1.0 cell locked and one free site at each side. Repair runs on
the new nets alone (every 1.0 cell and net is set dont_touch): slew and
capacitance, setup with 2 ns of margin, since placement estimates read
these wires short, and hold with 0.1 ns. The new nets and the 1.0 nets
whose pins changed are routed incrementally. After extraction with the
kit's rules the new cells that still miss setup are sized up in place and
their nets routed again, antennas are repaired, and every removed fill or
decap cell that no new cell covers is put back under its own name and
place; new fill closes the rest. The stage writes its change list to
build/flow/make/eco_telemetry_changes.txt.

.. list-table:: Cells the stage adds (flow/eco_telemetry.tcl's change list)
   :header-rows: 1

   * - cells
     - count
   * - registers and clock gates from the netlist
     - 36
   * - gates of their cones, kept as copied
     - 261
   * - gates of the cones rebuilt by timing repair (``remap``)
     - 219, in place of 84 copied gates
   * - read path: decode, OR and buffers
     - 69
   * - clock buffers
     - 2
   * - timing repair buffers (``rebuffer``)
     - 30
   * - slew and capacitance buffers
     - 6
   * - antenna diodes
     - 1
   * - total, fill aside
     - 624 (sign-off's frozen check counts 623)

The stage removed 679 fill and decap cells and put 2,760 back, so 679 are
gone and new fill took their gaps. It rerouted 136 1.0 nets whose pins
changed, and sign-off counts 1,346 rerouted nets in all, with the new nets
and the neighbours that the router moved. No 1.0 cell moved and none was
resized (frozen figures ``cells_moved`` 0, ``cells_resized`` 0,
``cells_removed`` 0, since fill and decap are not counted).

Attempts that failed
--------------------

Copying the cones as synthesized left the counters' loop at -7.46 ns at ss
with the flow's extraction: the clock gate alone drove sixteen flops spread
over 150 um (0.94 ns clock slew) and the cone's weakest gates drove long
wires. Sizing the gates and repairing setup with placement estimates gave
-1.99 ns, and a second full repair and reroute after extraction made it
worse (-2.31 ns). Writing the subtraction, floor and increment side by
side in the RTL gave -4.38 ns, because synthesis built three full-adder
chains in series, so that change was taken back. Counters pulled toward
their read registers spread over 80 by 150 um. The layout above (registers
placed by their inputs, read buffers, sizing in place after extraction)
reached +0.225 ns at ss with the flow's extraction, and sign-off reads
+0.764 ns. A first sign-off run failed the clock-pin slew limit at the
counters (291 ps at tt, limit 150 ps), which the clock buffers mended
(129 ps). Buffering every 1.0 net that new cells load from more than
40 um away, so that it gains one pin beside its driver, left the counters
at -0.21 ns, and was dropped.

Timing and power
----------------

.. list-table:: Sign-off figures, release 1.0 and 1.1, closing run of both releases (commit 672d10a; 1.0's are also the 26abde4 closing run's)
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - setup, func, ss_100C_1v60
     - +1.558 ns
     - +0.764 ns
   * - setup, shift, ss_100C_1v60
     - +17.91 ns
     - +17.89 ns
   * - hold, ff_n40C_1v95
     - +0.097 ns
     - +0.097 ns
   * - clock-pin slew at tt
     - 99 ps
     - 129 ps
   * - workload power at tt
     - 104.5 mW
     - 104.6 mW
   * - static IR drop
     - 0.20%
     - 0.20%
   * - synthesized cells
     - 36,097
     - 37,435
   * - DRC, LVS, antennas
     - clean
     - clean

The worst func setup paths are now the counters' own loop,
``short_count[0]`` to ``short_count[10]`` (+0.764 ns): 10.7 ns of
subtraction, floor, increment and hold logic in one stage, launched 3.56 ns
after the clock edge at the flops behind the new gate and buffer. The worst
path between 1.0 registers is now ``u_core.u_combiner.y_i[0]`` to
``u_core.u_error.dispersion_1[23]`` at +1.156 ns (+1.676 ns on the same
path in 1.0): the full-scale detector's taps load the combiner's output
flop (runs/worst_paths.rst, Release 1.1). The 129 ps clock-pin slew is at
``u_context_bank.address_q[6]``, a 1.0 register on the tree leaf
(``clknet_leaf_78_clk_core``) that both new clock gates joined.

Loaded 1.0 nets
---------------

``make eco-nets`` reads, for each of the 136 1.0 nets that the ECO loads,
its pins, its worst slew at ss and the worst setup slack at ss and hold
slack at ff of the paths through its driver, on the 1.0 closing run's
sign-off parasitics and on release 1.1's, and fails when one of them ends
with negative slack (it was seen to fail on a copy with one slack made
negative). Every net keeps positive slack: after the ECO the worst is
+0.761 ns setup (the clock tree leaf ``clknet_leaf_78_clk_core``, which both
new clock gates joined, +1.838 ns before) and +0.119 ns hold, and the
worst slew is 1.364 ns, within the Liberty limit of 1.5 ns that sign-off's
electrical check holds.

.. list-table:: The loaded nets that changed most (build/flow/eco_nets/table.txt)
   :header-rows: 1

   * - net
     - pins
     - slew ss (ns)
     - setup ss (ns)
     - hold ff (ns)
   * - ``u_bridge_core.access_write_data[4]``
     - 6 to 8
     - 0.813 to 1.364
     - +8.015 to +2.010
     - +0.380 to +0.482
   * - ``u_bridge_core.access_address[7]``
     - 4 to 6
     - 0.705 to 1.305
     - +5.690 to +1.152
     - +0.421 to +0.520
   * - ``u_core.u_init.busy``
     - 3 to 5
     - 0.122 to 1.280
     - +3.074 to +2.108
     - +0.299 to +0.560
   * - ``clknet_leaf_78_clk_core``
     - 10 to 12
     - 0.133 to 0.212
     - +1.838 to +0.761
     - +0.185 to +0.119
   * - core reset branch ``net5391``
     - 14 to 35
     - 0.476 to 0.972
     - +8.027 to +7.496
     - +0.990 to +0.780

The event taps themselves stay short: each flag is registered beside its
source, so the combiner's and stager's outputs gain one nearby pin. The
long branches are those of the counters' write decode, which must read the
bridge's address and write data registers wherever they lie; their slack
fell by up to 6 ns but stays above +1.1 ns.

Checks on the ECO layout
------------------------

In the closing run of both releases (runs/signoff.txt), as in the first
runs on commit 2f8b934's layout, the scan shift simulation passed through
all nine chains (chain 1 with 841 flops), the four-state start-up check passed on the patched RTL, the
floorplan check passed on the ECO database (outline, pins and pin order,
keep-outs, macros, chains, layers), and no withdrawn macro is in the ECO
netlist or DEF. ``make equivalence-1.1`` proved the routed ECO netlist
equal to the patched RTL (EQUIVALENT, exit 0). Sign-off's rtl check passed
on the same netlist, with 803 of 20,251 compare points (the same
lane-filter products) resting on 20,000 random cycles rather than on proof,
as in release 1.0's runs.

Equivalence with the synthesis reference
----------------------------------------

Sign-off's equiv compares the routed netlist with ``files.synth`` register
by register and fails on any point it cannot decide. With an independent
resynthesis of the patched copy as the reference, every lane-filter
multiplier of the reference was built anew, while the ECO netlist keeps
those of 1.0, and the products stayed undecided. Giving the command more
time did not change that. The reference is now the logical ECO netlist,
whose multipliers are 1.0's, and the comparison closes.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - reference
     - run
     - undecided registers
     - equiv
   * - resynthesized patched RTL
     - closing run of 672d10a
     - 301 (lane-filter products)
     - FAIL
   * - the same, four times the time-outs
     - 2,509 s, same layout
     - 301
     - FAIL
   * - logical ECO netlist
     - ``--only equiv,rtl`` on the same layout, commit f5a86a4
     - 0
     - PASS, 6 of 6 items, 38 s

In the closing run of both releases (clean checkout of c17aa91,
runs/signoff.txt) equiv passed 6 of 6 items in 248 s, and release 1.1
signed off with nothing pending. The run before it, on f5a86a4, passed
equiv too but failed the record check, since runs/signoff.csv still held
the old reference's 37,435 cells against the logical netlist's 36,547.

``make equivalence-reference`` proves the logical ECO netlist equal to the
patched RTL (EQUIVALENT, exit 0, 45 s on commit f5a86a4). On a
copy with one cone gate changed (``eco_cell_34004_``, a NAND2 in the
``short_count`` adder, made a NOR2) the target failed: the proof ended
without a verdict (exit 2) when its search for a relation used up its
budget at 788 s, having seen paired registers differ but no port show it
(runs/checks.rst). The ECO
layout's DEF is byte-identical (md5 632c0acd) before and after the cone
insertion became the shared procedure.

Clock figures
-------------

With sign-off's parasitics, the 1.0 registers' arrivals are those of 1.0.
The 32 counter flops arrive later, behind the new gate and buffer:
``clk_core`` spreads from 2.375 to 3.395 ns at ss (1.0: 2.374 to 2.640),
1.327 to 1.878 ns at tt and 0.898 to 1.259 ns at ff. None of them is a
port register, so the port skew is unchanged (0.084 ns at ss). ``hclk`` is
unchanged.

Not checked
-----------

The power figure comes from the workload run, which has no overload and no
short blocks, so the counters' own switching is not in it. The hand-off
views of 1.1 were read back (``make handoff``: 54 passed, 0 failed), but no
chip has used them.
