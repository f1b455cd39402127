Power recovery (release 1.2)
============================

Release 1.2 must draw at most 90.0 mW on the workload run (``+test=workload``)
at tt and 75 MHz, with the specification's 5 mW for each SRAM, while every
1.0 target holds. Sign-off's power check on the release 1.2 closing run
(``make signoff`` on a clean checkout of commit 0f101f9) reads 86.57 mW,
against 104.53 mW for the 1.0 layout and 104.16 mW for the folded RTL
before any gating. The saving came from the plan's measures alone, in one
attempt, so no further measure was tried.

Method
------

``make power-groups`` (scripts/power_groups.py) reads a sign-off run's
per-instance power (power/instances.tsv), the workload run's pin activity
that sign-off computed it with (activity/activity.tcl) and the routed
netlist that sign-off exported (layout/final.v). It fails on a missing
file, an unread line or an instance that the netlist lacks. Instances are
sorted by cell into the groups below. A flip-flop is counted as gated when
its clock pin traces back through buffers and inverters to a clock gate,
and as an enable register when synthesis named it with an enable
(``$_DFFE``); its loads per cycle come from the gate's output or from the
hold term of the cell that drives its D pin. Clock buffers and inverters
include the tree builder's plain inverters, by instance name, so the 1.0
figures here differ from the first split of the plan (6.4 mW of clock cells
and 21.7 mW of logic) in that column alone.

Power by group
--------------

.. list-table::
   :header-rows: 1

   * - group
     - 1.0 layout (mW)
     - folded RTL, no gating (mW)
     - release 1.2 (mW)
   * - SRAM allowance, 9 macros (specification)
     - 45.00
     - 45.00
     - 45.00
   * - SRAM clock pins
     - 13.03
     - 13.03
     - 0.84
   * - combinational cells
     - 17.82
     - 17.41
     - 17.22
   * - enable registers held by a multiplexer
     - 6.04 (1,723)
     - 6.06 (1,723)
     - 2.41 (600)
   * - registers behind clock gates
     - 3.87 (2,976)
     - 3.92 (3,008)
     - 4.14 (4,419)
   * - other flip-flops
     - 8.25 (1,917)
     - 8.36 (1,919)
     - 7.65 (1,640)
   * - clock buffers and inverters
     - 10.27 (1,057)
     - 10.12 (1,064)
     - 8.99 (1,594)
   * - clock gates
     - 0.24 (84)
     - 0.25 (86)
     - 0.33 (138)
   * - total
     - 104.53
     - 104.16
     - 86.57

The 1.0 column is the 1.0 layout of the c17aa91 closing run; the folded
column is a routed trial of commit 6238c50 (``signoff run --only power``);
the release 1.2 column is the closing run. Counts of instances are in
parentheses.

What saved what
---------------

The macro clocks saved 12.2 mW. Each macro's clock pin is now pulsed 0.059
times a cycle at the tap banks and 0.051 at the context bank in the
workload run, against once a cycle before, and Liberty charges the pin for
every edge.

The registers saved 4.1 mW. 1,123 enable registers lost their hold
multiplexers and went behind gates (enable registers 6.06 to 2.41 mW), and
the 288 capture registers moved from the plain flip-flops to gated ones.
The gated groups added 0.22 mW of register power, mostly the 1,411 newly
gated registers' leakage and the cycles in which they load.

The clock tree saved 1.1 mW although it has 530 more buffers and
inverters: the leaves behind the new gates toggle only when their gate
opens. The 52 new gates cost 0.08 mW. The combinational cells lost 0.2 mW
net, the removed hold multiplexers less the enables that now feed the
gates. The estimate of the plan was 88.5 mW.

Clock at the banks
------------------

The tree builder balances each gated macro clock pin with the wrapper's
select, capture-enable, launch and capture registers. ``make bank-clocks``
(scripts/bank_clocks.tcl) reads the arrivals below (ns, the mean of early
and late) from the closing run's final database with its sign-off
parasitics, one corner a session, and ``make signoff`` runs it after the
clock report. Launch covers the 45 registers that drive the macro's
address, data, mask and write pins, and capture the 32 ``read_data``
registers.

.. list-table::
   :header-rows: 1

   * - bank
     - corner
     - macro ``clk0``
     - ``select_n``
     - ``capture``
     - launch
     - capture registers
     - ``clk0`` less ``select_n``
   * - tap bank 0
     - ss
     - 3.698
     - 3.599
     - 3.599
     - 3.700 to 3.754
     - 3.685 to 3.695
     - 0.098
   * - tap bank 1
     - ss
     - 3.758
     - 3.604
     - 3.606
     - 3.800 to 3.815
     - 3.677 to 3.681
     - 0.154
   * - tap bank 2
     - ss
     - 3.694
     - 3.599
     - 3.599
     - 3.651 to 3.718
     - 3.712 to 3.720
     - 0.095
   * - tap bank 3
     - ss
     - 3.555
     - 3.556
     - 3.605
     - 3.661 to 3.723
     - 3.716 to 3.722
     - -0.002
   * - tap bank 4
     - ss
     - 3.699
     - 3.695
     - 3.789
     - 3.838 to 3.859
     - 3.815 to 3.848
     - 0.005
   * - tap bank 5
     - ss
     - 3.800
     - 3.786
     - 3.753
     - 3.775 to 3.778
     - 3.763 to 3.771
     - 0.014
   * - tap bank 6
     - ss
     - 4.011
     - 3.607
     - 3.886
     - 3.777 to 3.943
     - 3.864 to 3.889
     - 0.404
   * - tap bank 7
     - ss
     - 3.868
     - 3.741
     - 3.729
     - 3.639 to 3.952
     - 3.787 to 3.882
     - 0.127
   * - context bank
     - ss
     - 3.677
     - 3.582
     - 3.583
     - 3.718 to 3.728
     - 3.719 to 3.727
     - 0.095
   * - tap bank 0
     - ff
     - 1.360
     - 1.345
     - 1.345
     - 1.369 to 1.391
     - 1.361 to 1.364
     - 0.015
   * - tap bank 1
     - ff
     - 1.395
     - 1.343
     - 1.344
     - 1.410 to 1.420
     - 1.368 to 1.371
     - 0.052
   * - tap bank 2
     - ff
     - 1.359
     - 1.345
     - 1.345
     - 1.344 to 1.370
     - 1.375 to 1.378
     - 0.014
   * - tap bank 3
     - ff
     - 1.322
     - 1.322
     - 1.344
     - 1.353 to 1.377
     - 1.389 to 1.391
     - 0.000
   * - tap bank 4
     - ff
     - 1.365
     - 1.355
     - 1.396
     - 1.398 to 1.404
     - 1.378 to 1.388
     - 0.010
   * - tap bank 5
     - ff
     - 1.389
     - 1.394
     - 1.388
     - 1.383 to 1.384
     - 1.368 to 1.372
     - -0.005
   * - tap bank 6
     - ff
     - 1.448
     - 1.329
     - 1.415
     - 1.394 to 1.442
     - 1.417 to 1.429
     - 0.119
   * - tap bank 7
     - ff
     - 1.421
     - 1.372
     - 1.370
     - 1.323 to 1.436
     - 1.371 to 1.410
     - 0.049
   * - context bank
     - ff
     - 1.356
     - 1.316
     - 1.316
     - 1.370 to 1.375
     - 1.373 to 1.377
     - 0.040

Every other macro clock arrives within 0.16 ns of its select register at
ss and 0.06 ns at ff. Tap bank 6 is the exception: its macro clock arrives
0.40 ns after its select register at ss and 0.12 ns after it at ff, which
takes that much from hold at the macro's ``csb0`` pin. Sign-off's hold check passes there (worst hold in the
block +0.110 ns at ff), but the macro's hold figures come from its
typical-only Liberty and are estimates.

Register groups
---------------

Groups of eight bits or more with an enable, from the folded trial
(``make power-groups`` on it). Loads and changes are per ``clk_core``
cycle (``hclk`` for the slave's registers) over the workload run; a dash
means the driving cell gave no hold term to read the enable from.

.. list-table::
   :header-rows: 1

   * - group
     - bits
     - loads
     - changes
     - mW before
     - release 1.2
   * - bank wrappers' ``data_q`` (8 tap banks)
     - 256
     - 0.060
     - 0.019
     - 0.784
     - gated (request)
   * - bank wrappers' ``address_q``, ``mask_q``, ``write_n`` (8 tap banks)
     - 104
     - 0.060
     - 0.015
     - 0.317
     - gated (request)
   * - context bank's ``data_q``, ``address_q``, ``mask_q``, ``write_n``
     - 45
     - 0.052
     - 0.011
     - 0.136
     - gated (request)
   * - bank wrappers' ``read_data`` (9 banks, without enable before)
     - 288
     - 1.000
     - 0.009
     - 0.875
     - gated (cycle after an access)
   * - lane accumulators ``sum_i``, ``sum_q``
     - 240
     - 0.809
     - 0.296
     - 1.159
     - multiplexer (loaded in most cycles)
   * - lane dither ``state``
     - 64
     - 0.809
     - 0.405
     - 0.359
     - multiplexer (loaded in most cycles)
   * - output queue entries
     - 93
     - 0.000
     - 0.000
     - 0.277
     - gated (fill or pop)
   * - stager hold entries
     - 58
     - 0.000
     - 0.000
     - 0.206
     - gated (push or pop)
   * - tap store ``written``, ``set_tag``
     - 69
     - 0.004
     - 0.001
     - 0.245
     - gated (block start or tap write)
   * - tap store ``replace_pending``
     - 16
     - \-
     - 0.000
     - 0.057
     - gated (block start or pending)
   * - tap store ``tap_read_data``
     - 32
     - 0.000
     - 0.000
     - 0.096
     - gated (tap read answer)
   * - error queue entries ``entry_i``, ``entry_q``
     - 96
     - 0.114
     - 0.042
     - 0.307
     - gated (fill or pop)
   * - context ``radius``, ``acquire``, ``track``
     - 48
     - 0.006
     - 0.000
     - 0.169
     - gated (CONFIG read)
   * - context ``power``, ``count``
     - 40
     - \-
     - 0.001
     - 0.142
     - gated (STATE read or block end)
   * - context ``carrier``
     - 14
     - 0.006
     - 0.002
     - 0.050
     - gated (block start)
   * - context ``error_sum``
     - 20
     - 0.202
     - 0.048
     - 0.075
     - gated (dispersion)
   * - context ``end_sum``, ``end_state``
     - 35
     - 0.013
     - 0.002
     - 0.125
     - gated (last symbol; block end)
   * - context ``access_read_data``
     - 32
     - 0.004
     - 0.000
     - 0.113
     - gated (answer)
   * - context ``enter_level``, ``exit_level``
     - 32
     - 0.000
     - 0.000
     - 0.112
     - gated (write of each)
   * - stager ``last_position``
     - 12
     - 0.006
     - 0.000
     - 0.043
     - gated (block start or early close)
   * - init ``address``
     - 8
     - \-
     - 0.002
     - 0.028
     - gated (initialization)
   * - bridge ``access_address``, ``access_write_data``
     - 44
     - 0.004
     - 0.001
     - 0.132
     - gated (request taken)
   * - bridge ``bridge_read_data``
     - 32
     - 0.000
     - 0.000
     - 0.096
     - gated (read answered)
   * - slave ``bridge_address``
     - 12
     - 0.006
     - 0.001
     - 0.024
     - gated (request raised)
   * - slave ``ahb_rdata``
     - 32
     - 0.000
     - 0.000
     - 0.076
     - multiplexer (drives ``ahb_rdata``)
   * - slave ``write_data``, ``bridge_write_data``
     - 64
     - 0.006
     - 0.000
     - 0.128
     - multiplexer (take ``ahb_wdata``)
   * - slave ``transfer_address``
     - 12
     - 0.003
     - 0.001
     - 0.024
     - multiplexer (takes ``ahb_addr``)
   * - output ``sym_i``, ``sym_q``
     - 24
     - \-
     - 0.102
     - 0.081
     - multiplexer (drive ``sym_``)

The issue tags (ten groups of 7 bits, loaded in 81% of cycles) and the
other enable groups below eight bits keep their multiplexers. The lanes'
tap sets, delay lines and the stager's sample entries were gated in 1.0.
In the release 1.2 table a gate shared by several groups (the wrappers'
request gate) is listed with each of them.

Release 1.3
-----------

Release 1.3 builds the block for 90 MHz, and repair sized its paths for
that clock. ``make power-groups`` on the two sign-off runs of the release
1.3 closing run (a clean ``make signoff`` of commit e65d19f) gives, in mW:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.2, 75 MHz
     - release 1.3, 75 MHz
     - release 1.3, 90 MHz
   * - SRAM allowance, 9 macros (specification; 6 mW a macro at 90 MHz)
     - 45.00
     - 45.00
     - 54.00
   * - SRAM clock pins
     - 0.84
     - 0.84
     - 0.99
   * - combinational cells
     - 17.22
     - 17.95
     - 21.53
   * - enable registers held by a multiplexer
     - 2.41 (600)
     - 2.73 (693)
     - 3.23 (693)
   * - registers behind clock gates
     - 4.14 (4,419)
     - 4.12 (4,326)
     - 4.95 (4,326)
   * - other flip-flops
     - 7.65 (1,640)
     - 7.78 (1,658)
     - 9.33 (1,658)
   * - clock buffers and inverters
     - 8.99 (1,594)
     - 8.65 (1,438)
     - 10.35 (1,438)
   * - clock gates
     - 0.33 (138)
     - 0.36 (135)
     - 0.43 (135)
   * - total
     - 86.57
     - 87.44
     - 104.81

Both grades meet their goals, 90.0 and 108.0 mW. At 75 MHz the block
draws 0.87 mW more than release 1.2: the logic sized for 90 MHz costs
0.73 mW, and the output queue's 93 entry flip-flops, which now keep
multiplexer enables (review case S3), add to the enable registers; the
shallower tree of inverters and clock buffers, with 156 fewer cells, saves
0.34 mW. At 90 MHz every group but the allowance grows with the clock,
by a factor of 1.2, and the workload's energy is 35.4 uJ at both grades. In the flow-alone
trial on the 1.2 RTL the figures were 87.74 and 105.16 mW
(runs/speed.rst).

Release 1.4
-----------

Release 1.4 adds 1,260 spare cells to the 1.3 design. ``make
power-groups`` at commit cf87c6e on the two sign-off runs of the release
1.4 closing run (a clean ``make signoff`` of commit 1845f50) gives, in mW:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.3, 75 MHz
     - release 1.4, 75 MHz
     - release 1.3, 90 MHz
     - release 1.4, 90 MHz
   * - SRAM allowance, 9 macros (specification; 6 mW a macro at 90 MHz)
     - 45.00
     - 45.00
     - 54.00
     - 54.00
   * - SRAM clock pins
     - 0.84
     - 0.84
     - 0.99
     - 0.99
   * - combinational cells
     - 17.95
     - 18.19
     - 21.53
     - 21.81
   * - enable registers held by a multiplexer
     - 2.73 (693)
     - 2.73 (693)
     - 3.23 (693)
     - 3.23 (693)
   * - registers behind clock gates
     - 4.12 (4,326)
     - 4.11 (4,326)
     - 4.95 (4,326)
     - 4.93 (4,326)
   * - other flip-flops
     - 7.78 (1,658)
     - 7.79 (1,658)
     - 9.33 (1,658)
     - 9.34 (1,658)
   * - clock buffers and inverters
     - 8.65 (1,438)
     - 7.62 (1,127)
     - 10.35 (1,438)
     - 9.11 (1,127)
   * - clock gates
     - 0.36 (135)
     - 0.38 (135)
     - 0.43 (135)
     - 0.45 (135)
   * - spare cells
     -
     - 0.00 (1,260)
     -
     - 0.00 (1,260)
   * - total
     - 87.44
     - 86.65
     - 104.81
     - 103.85

The spare cells draw 6.2 nW at both grades, all of it leakage, since their
inputs are tied and nothing switches. The block draws 0.79 mW less at
75 MHz and 0.96 mW less at 90 MHz than release 1.3. The saving is in the
group of clock buffer and inverter cells, 311 fewer on the new placement
(the group counts every cell of those types, also where repair used one
on a data path), and the combinational cells cost 0.24 mW more. The
change was not sought and was not traced further, so it is no design
margin.

Release 1.5
-----------

Release 1.5 joins nine spare cells to the slave's address logic and
reroutes 22 nets (runs/eco-1.5.rst). ``make power-groups`` in the release
1.5 closing run (a clean ``make signoff`` of commit c7fadfe) gives, in mW:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.4, 75 MHz
     - release 1.5, 75 MHz
     - release 1.4, 90 MHz
     - release 1.5, 90 MHz
   * - SRAM allowance, 9 macros (specification; 6 mW a macro at 90 MHz)
     - 45.00
     - 45.00
     - 54.00
     - 54.00
   * - SRAM clock pins
     - 0.84
     - 0.84
     - 0.99
     - 0.99
   * - combinational cells
     - 18.19
     - 18.19
     - 21.81
     - 21.82
   * - enable registers held by a multiplexer
     - 2.73 (693)
     - 2.73 (693)
     - 3.23 (693)
     - 3.23 (693)
   * - registers behind clock gates
     - 4.11 (4,326)
     - 4.11 (4,326)
     - 4.93 (4,326)
     - 4.93 (4,326)
   * - other flip-flops
     - 7.79 (1,658)
     - 7.79 (1,658)
     - 9.34 (1,658)
     - 9.34 (1,658)
   * - clock buffers and inverters
     - 7.62 (1,127)
     - 7.62 (1,127)
     - 9.11 (1,127)
     - 9.11 (1,127)
   * - clock gates
     - 0.38 (135)
     - 0.38 (135)
     - 0.45 (135)
     - 0.45 (135)
   * - spare cells
     - 0.00 (1,260)
     - 0.00 (1,260)
     - 0.00 (1,260)
     - 0.00 (1,260)
   * - total
     - 86.65
     - 86.66
     - 103.85
     - 103.86

The nine used spares switch with the AHB address and draw 4.45 uW at
75 MHz and 4.55 uW at 90 MHz (the 1,251 unused ones 6.2 nW of leakage, as
in 1.4). Sign-off's totals are 86.658 and 103.865 mW against 86.646 and
103.853 mW for 1.4, 12 uW more, of which the spares draw 4.5 uW; the rest
lies below the table's rounding in the other groups and was not traced.

Release 1.6
-----------

Release 1.6 is the release 1.5 function placed and routed again on the
compact outline (runs/outline-1.6.rst). ``make power-groups`` in the
release 1.6 closing run (a clean ``make signoff`` of commit 58a0161) gives,
in mW, against release 1.5 in the c7fadfe closing run:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.5, 75 MHz
     - release 1.6, 75 MHz
     - release 1.5, 90 MHz
     - release 1.6, 90 MHz
   * - SRAM allowance, 9 macros (specification; 6 mW a macro at 90 MHz)
     - 45.00
     - 45.00
     - 54.00
     - 54.00
   * - SRAM clock pins
     - 0.84
     - 0.84
     - 0.99
     - 0.99
   * - combinational cells
     - 18.19
     - 18.13
     - 21.82
     - 21.74
   * - enable registers held by a multiplexer
     - 2.73 (693)
     - 2.69 (693)
     - 3.23 (693)
     - 3.18 (693)
   * - registers behind clock gates
     - 4.11 (4,326)
     - 4.00 (4,326)
     - 4.93 (4,326)
     - 4.79 (4,326)
   * - other flip-flops
     - 7.79 (1,658)
     - 7.64 (1,658)
     - 9.34 (1,658)
     - 9.17 (1,658)
   * - clock buffers and inverters
     - 7.62 (1,127)
     - 8.75 (1,619)
     - 9.11 (1,127)
     - 10.46 (1,619)
   * - clock gates
     - 0.38 (135)
     - 0.37 (135)
     - 0.45 (135)
     - 0.44 (135)
   * - spare cells
     - 0.00 (1,260)
     - 0.00 (984)
     - 0.00 (1,260)
     - 0.00 (984)
   * - total
     - 86.66
     - 87.42
     - 103.86
     - 104.77

Both totals stay within the limits (90.0 and 108.0 mW). The shorter wires
took 0.1 to 0.2 mW from the data cells in each group, as the plan expected,
but the clock tree that the tree builder made on the new floorplan has
1,619 buffers and inverters against 1,127, and draws 1.13 mW more at
75 MHz, so the total rose by 0.76 mW (0.9%). The larger tree came with a
lower latest sink (2.888 against 2.991 ns at ss) and skew (0.319 against
0.370 ns; runs/outline-1.6.rst); its size was not traded back for power.

Release 1.7
-----------

Release 1.7 is the mended RTL placed and routed again on the 1.6 outline,
with the tree builder's leaf clusters at most 75 um across
(clock_tree.rst). ``make power-groups`` in the release 1.7 closing run (a
clean ``make signoff`` of commit 73fd65e) gives, in mW, against release
1.6 in the 58a0161 closing run:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.6, 75 MHz
     - release 1.7, 75 MHz
     - release 1.6, 90 MHz
     - release 1.7, 90 MHz
   * - SRAM allowance, 9 macros (specification; 6 mW a macro at 90 MHz)
     - 45.00
     - 45.00
     - 54.00
     - 54.00
   * - SRAM clock pins
     - 0.84
     - 0.84
     - 0.99
     - 0.99
   * - combinational cells
     - 18.13
     - 18.73
     - 21.74
     - 22.47
   * - enable registers held by a multiplexer
     - 2.69 (693)
     - 2.67 (693)
     - 3.18 (693)
     - 3.15 (693)
   * - registers behind clock gates
     - 4.00 (4,326)
     - 4.19 (4,326)
     - 4.79 (4,326)
     - 5.03 (4,326)
   * - other flip-flops
     - 7.64 (1,658)
     - 7.73 (1,657)
     - 9.17 (1,658)
     - 9.27 (1,657)
   * - clock buffers and inverters
     - 8.75 (1,619)
     - 8.73 (2,504)
     - 10.46 (1,619)
     - 10.44 (2,504)
   * - clock gates
     - 0.37 (135)
     - 0.38 (135)
     - 0.44 (135)
     - 0.45 (135)
   * - spare cells
     - 0.00 (984)
     - 0.00 (1,020)
     - 0.00 (984)
     - 0.00 (1,020)
   * - total
     - 87.42
     - 88.27
     - 104.77
     - 105.80

Both totals stay within the limits (90.0 and 108.0 mW). The mends add a
few cells, but synthesis mapped the lane arithmetic of the new netlist
otherwise (41,014 cells against 39,066, with 2,103,384 um2 against
2,095,687 um2 of estimated area: fewer full adders, more XOR and
OR-AND-invert cells), and the combinational group grew by 0.60 mW at
75 MHz. The tree with 75 um leaf clusters has more, smaller cells and
draws as much as release 1.6's; the tree that the builder made without
the bound, on the same placement, had 1,476 cells in this group, drew
9.04 mW in them and 88.84 mW in all (``signoff run --only power`` on that
trial). The margin to the 75 MHz limit is 1.73 mW.

Release 1.8
-----------

Release 1.8 is the release 1.7 layout with its ``clk_core`` tree trimmed
in the closure ECO stage (clock_tree.rst): 184 clock buffers added before
tree cells and 141 tree cells made smaller. ``make power-groups`` in the
release 1.8 closing run (a clean ``make signoff`` of commit 396848b)
differs from release 1.7's in one group alone, in mW:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.7, 75 MHz
     - release 1.8, 75 MHz
     - release 1.7, 90 MHz
     - release 1.8, 90 MHz
   * - clock buffers and inverters
     - 8.73 (2,504)
     - 8.83 (2,688)
     - 10.44 (2,504)
     - 10.56 (2,688)
   * - total
     - 88.27
     - 88.37
     - 105.80
     - 105.92

The trim costs 0.10 mW at 75 MHz and 0.12 mW at 90 MHz; the margin to the
75 MHz limit is 1.63 mW.

Not done
--------

The plan's next measure, holding the lane multipliers' operands still in
cycles without an issue, was not needed and not tried; the products still
change in about 0.39 of the cycles. The power figures rest on the SRAMs'
typical-only Liberty and the specification's allowance, leave glitch power
out (the activity comes from a simulation without cell delays), and cover
only the workload run, which has no overload or short blocks.
