Worst routed paths
==================

Release 1.6
-----------

The worst paths of the release 1.6 layout in the 58a0161 closing run,
from sign-off's reports of ``cma_eq_90`` and ``cma_eq`` (build/signoff-90
and build/signoff, func at ss_100C_1v60, hold at ff_n40C_1v95), with
release 1.5's figures (c7fadfe closing run) beside them.

.. list-table::
   :header-rows: 1

   * - check
     - ``cma_eq_90`` (ns)
     - ``cma_eq`` (ns)
     - release 1.5, 90 and 75 MHz (ns)
     - from
     - to
   * - setup, func
     - +0.828
     - +3.050
     - +0.918, +3.140
     - ``sym_ready``
     - ``u_core.u_output.g_entry[1].value[14]``
   * - output setup, func
     - +1.742
     - +3.964
     -
     - ``u_core.u_output.sym_i[6]``
     - ``sym_i[6]``
   * - recovery, func
     - +3.907
     - +6.128
     -
     - ``u_core_reset.stage2``
     - ``u_core.g_lane[3].u_lane.u_dither.state[0]``
   * - setup, shift
     - +18.650
     - +18.650
     - +18.495
     - ``core_rst_n``
     - ``u_core.u_context.u_end_sum_gate.u_cell/GATE``
   * - hold, both modes
     - +0.093
     - +0.093
     - +0.098
     - ``ahb_addr[3]``
     - ``u_ahb_slave.transfer_address[1]``

The worst setup path is the same as in release 1.5, the symbol handshake
into the output queue, 90 ps tighter; the queue's entries lie about 500 um
east of ``sym_ready`` (centre at (500, 461) um on the 1.6 layout, against
544 um at (544, 788) in 1.5), and the cause of the 90 ps was not traced.
Hold keeps its worst path, the AHB address into the slave's transfer
register, 5 ps tighter.

Release 1.5
-----------

The worst paths of the release 1.5 ECO layout in the c7fadfe closing run,
from sign-off's reports of ``cma_eq_90-1.5`` and ``cma_eq-1.5``
(build/signoff-1.5-90 and build/signoff-1.5, func at ss_100C_1v60, hold at
ff_n40C_1v95). The ``clk_core`` paths are those of release 1.4, to the
picosecond.

.. list-table::
   :header-rows: 1

   * - check
     - ``cma_eq_90-1.5`` (ns)
     - ``cma_eq-1.5`` (ns)
     - from
     - to
   * - setup, func
     - +0.918
     - +3.140
     - ``sym_ready``
     - ``u_core.u_output.g_entry[2].value[17]``
   * - setup, func, the new decode (``hclk``, the same period at both grades)
     - +3.177
     - +3.177
     - ``ahb_addr[7]``
     - ``u_ahb_slave.ahb_resp``
   * - setup, shift (recovery)
     - +18.495
     - +18.495
     - ``core_rst_n``
     - ``u_core.g_lane[3].u_lane.u_dither.state[10]``
   * - hold, both modes
     - +0.098
     - +0.098
     - ``ahb_addr[3]``
     - ``u_ahb_slave.transfer_address[1]``
   * - hold, both modes
     - +0.099
     - +0.099
     - ``scan_in[0]``
     - ``u_core_reset.stage1``

The decode path runs from the ``ahb_addr[7]`` port buffer through the
spare AND-OR-invert of g092, the NAND4 and multiplexer of g026 and the
NAND2 and multiplexer of g092 into the malformed term's former load and on
to the response register (runs/eco-1.5.rst). Of its 11 ns input budget it
leaves 3.177 ns. The hold paths of release 1.4's two worst endpoints,
``ahb_addr[11]`` and ``ahb_addr[12]`` into the transfer address, run on
nets that the ECO lengthened, and have more slack now; the worst hold is on
``ahb_addr[3]``, which the ECO did not touch, 2.7 ps less than in 1.4.

Release 1.4
-----------

The worst paths of the release 1.4 closing run (``make signoff`` on a
clean checkout of commit 1845f50), from sign-off's endpoint lists of the
one layout at both grades (build/signoff-90 and build/signoff,
``timing/MODE/CORNER/sta.tsv``, func at ss_100C_1v60, hold at
ff_n40C_1v95).

.. list-table::
   :header-rows: 1

   * - check
     - ``cma_eq_90`` (ns)
     - ``cma_eq`` (ns)
     - from
     - to
   * - setup, func
     - +0.918
     - +3.140
     - ``sym_ready``
     - ``u_core.u_output.g_entry[2].value[17]``
   * - setup, func
     - +0.964
     - +3.186
     - ``u_core.u_error.g_entry[0].value_i[2]``
     - ``u_core.g_lane[2].u_lane.u_update.product_ii[19]``
   * - setup, func
     - +1.121
     - +3.343
     - ``u_core.g_lane[2].u_lane.fire_select[9]``
     - ``u_core.g_lane[2].u_lane.u_filter.product_qq[23]``
   * - setup, shift (recovery)
     - +18.495
     - +18.495
     - ``core_rst_n``
     - ``u_core.g_lane[3].u_lane.u_dither.state[10]``
   * - hold, both modes
     - +0.095
     - +0.095
     - ``ahb_addr[11]``
     - ``u_ahb_slave.transfer_address[9]``
   * - hold, both modes
     - +0.097
     - +0.097
     - ``ahb_addr[12]``
     - ``u_ahb_slave.transfer_address[10]``

The leading path at 90 MHz is now the symbol output's ready input into
entry 2 of the output queue. Its budget follows the tree: ``sym_ready``
arrives 6.7 ns after the clock reaches the reference register of its
interface (2.91 ns at ss), so 4.4 ns of the 11.111 ns period are left for
the port buffer, the entry's load decision and the fan-out of that decision
to the entry's 32 bits (an ``inv_8`` driving 25 loads and an ``inv_6``
driving 20, then one ``a22o_1`` a bit). The logic takes 2.34 ns, the
capture register's clock arrives 0.24 ns before the reference register's,
and the uncertainty and setup time take 0.83 ns::

   9.6096 ^ input external delay
   11.3406 ^ _41001_/Y (sky130_fd_sc_hd__inv_8)          fanout 25
   12.0298 v u_core.u_output.g_entry[2].value[17]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_1)
   13.7779 ^ u_core.u_output.g_entry[2].value[17]$_DFFE_PP_/CLK
   0.9182   slack (MET)

The path of release 1.3 that led at 90 MHz, the lane's tap select into the
filter product (+0.780 ns in 1.3), has +1.121 ns on this layout. Its cause
is unchanged, and the RTL stays as it is. The select register
``fire_select[9]`` is clocked at 2.903 ns and the product register at
2.518 ns, so the path loses 0.385 ns to skew between launch and capture,
of which 0.091 ns comes back as reconvergence credit. The select's
fan-out of about 33 loads behind an ``inv_2``, an ``inv_8`` and a ``buf_8`` costs
0.80 ns of clock-to-output and 0.73 ns of buffering before the first
gate of the tap multiplexer, and the multiplexer, three full adders at 0.76
to 1.14 ns and the product's carry network take the remaining 7.33 ns. The
figures of this paragraph come from the project's own timing session on
sign-off's ss parasitics with a 5% derate, which gives the same slack as
sign-off's list, 1.120 ns.

Release 1.3
-----------

The worst paths of the release 1.3 closing run (``make signoff`` on a
clean checkout of commit e65d19f), from sign-off's reports of the one
layout at both grades (build/signoff-90 and build/signoff, func at
ss_100C_1v60, hold at ff_n40C_1v95). The grades differ only in the
``clk_core`` period, so the same paths lead at both, 2.222 ns apart.

.. list-table::
   :header-rows: 1

   * - check
     - ``cma_eq_90`` (ns)
     - ``cma_eq`` (ns)
     - from
     - to
   * - setup, func
     - +0.780
     - +3.002
     - ``u_core.g_lane[1].u_lane.fire_select[9]``
     - ``u_core.g_lane[1].u_lane.u_filter.product_qq[24]``
   * - setup, func
     - +0.811
     - +3.033
     - the same tap select
     - ``product_qq[20]`` of the same lane
   * - setup, shift
     - +19.162
     - +19.162
     - (shift mode, 50 ns)
     -
   * - hold, both modes
     - +0.093
     - +0.093
     - ``ahb_addr[12]``
     - ``u_ahb_slave.transfer_address[10]``
   * - hold, both modes
     - +0.096
     - +0.096
     - ``u_core.g_lane[2].u_lane.window_q[5]``
     - a stager entry's scan input (``g_slot[4].value[2]``)

The worst setup path is the lane filter's product stage: the tap select
register drives 18 and then 11 loads (29) through two buffers (about 0.8 ns),
the tap multiplexer and its select tree take 1.5 ns, and three full adders
at 1.0 to 1.15 ns each and the carry network of the product take the
rest, 9.18 ns from the clock pin to the D pin. The capture clock arrives
0.38 ns before the launch clock (2.55 against 2.92 ns), which the path
loses, less 0.08 ns of reconvergence credit. The products
were -0.243 ns at 11.111 ns on the 1.2 layout, built for 13.333 ns; the
release 1.3 build gives every stage at least 0.78 ns (runs/speed.rst).

The worst setup path of the release 1.2 closing run, which the 1.2 records
did not name, was the context control's end power, from ``end_parity``
through the parity select, a 17-bit sum built as a ripple chain of
``fa_2`` cells at 0.75 ns each and the saturation, at +1.768 ns at
13.333 ns (-0.454 ns at 11.111 ns). It is now +3.432 ns at 11.111 ns.

The sections below hold the worst paths of release 1.0 and release 1.1.

Release 1.0
-----------

The paths below are the worst of sign-off's timing reports in the closing
run (build/signoff/timing/MODE/CORNER/setup.rpt and hold.rpt), on its own
extraction of the routed layout: setup at ss_100C_1v60 in each mode, and
hold at ff_n40C_1v95. Clock arrivals include the tree; the uncertainty is
0.4 ns for setup and 0.05 ns for hold.

Setup, func, ss
---------------

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - from
     - to
     - diagnosis
   * - +1.558
     - ``u_core.g_lane[2].u_lane.u_filter.product_qq[0]``
     - ``u_core.g_lane[2].u_lane.u_filter.complex_i[25]``
     - The filter's complex sum: a carry-save tree of full adders (eight ``fa`` cells at 0.4 to 0.8 ns each) and a 26-bit carry chain, 10.8 ns of logic in one stage; the capture clock arrives 0.25 ns before the launch clock, so skew takes that much of the period.
   * - +1.581
     - ``u_core.u_error.y_1_i[1]``
     - ``u_core.u_error.product_i[27]``
     - The error unit's product of the output and its dispersion term: seven full adders and a carry chain in one stage, with 0.26 ns lost to skew the same way.
   * - +1.606
     - ``u_core.g_lane[1].u_lane.delay_line[9][1]``
     - ``u_core.g_lane[1].u_lane.u_update.product_iq[23]``
     - The update's product of a delayed sample and the error: six full adders and a carry chain. The launch flop sits behind the lane's delay-line clock gate, whose branch arrives 0.23 ns after the capture flop's clock.

Setup, shift, ss
----------------

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - from
     - to
     - diagnosis
   * - +17.906
     - ``core_rst_n``
     - ``u_core.u_tap_store.replace_pending[10]`` (recovery)
     - In shift mode ``test_mode`` hands the reset pin straight to the registers, so the reset crosses the whole reset tree (about 20 buffers, 7.3 ns) against its set_max_delay budget; the tree was built for fanout, not speed, and has 18 ns to spare.
   * - +17.909
     - ``core_rst_n``
     - ``u_core.g_lane[0].u_lane.u_dither.state[1]`` (recovery)
     - The same reset tree to the farthest LFSR register of lane 0.
   * - +17.917
     - ``core_rst_n``
     - ``u_core.u_issue.write`` (recovery)
     - The same reset tree. The worst clocked shift path (an SRAM read into its capture register, +21.77 ns) has the whole 50 ns period.

Hold, ff (both modes)
---------------------

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - from
     - to
     - diagnosis
   * - +0.097
     - ``ahb_write``
     - ``u_ahb_slave.transfer_write``
     - An AHB input with a minimum input delay of 0 at the registers' clock arrival reaches its flop through the port buffer and one ``a22o_1`` (0.13 ns). The flow repairs hold to a margin of 0.1 ns on its own extraction, which reads slightly slower than sign-off's, so 97 ps remain.
   * - +0.117
     - ``u_core.g_lane[0].u_lane.delay_line[5][10]``
     - ``g_tap_bank[3].u_bank.write_n`` (scan input)
     - A scan link from a neighbouring flop with no logic between them. The capture clock arrives 0.13 ns after the launch flop's gated branch, and the launch flop's clock-to-output of 0.19 ns covers that and the hold time.
   * - +0.117
     - ``ahb_addr[6]``
     - ``u_ahb_slave.transfer_address[4]``
     - As ``ahb_write``: an AHB address bit through its port buffer and one ``a22o_1``.

Every hold figure is the same in both modes, because the scan links and the
AHB inputs are timed in both. Across the func setup paths the capture clock
comes about 0.25 ns before the launch clock: the tree's skew at ss is 0.27 ns
(integration notes, Clock insertion delay), and it is spent on the paths with
1.5 ns of slack left.

Release 1.1
-----------

The same reports of release 1.1's sign-off run on the ECO layout
(build/signoff-1.1/timing, configuration cma_eq-1.1) in the closing run of
both releases (commit 672d10a); the first sign-off runs on commit 2f8b934's
layout wrote the same reports to the byte. Only the func setup paths changed their order; the shift
setup paths are the same reset tree (+17.889 ns to
``u_core.u_tap_store.replace_pending[10]``) and the hold paths are those
above, with one new scan link among them.

.. list-table:: Setup, func, ss, release 1.1
   :header-rows: 1

   * - slack (ns)
     - from
     - to
     - diagnosis
   * - +0.764
     - ``u_core.u_context.short_count[0]``
     - ``u_core.u_context.short_count[10]``
     - The short-block counter's own loop: the software write-back's subtraction, the floor at zero, the increment and its hold at 16'hFFFF in one stage, 10.7 ns of logic. The launch flop sits behind the new clock gate and its ``clkbuf_16``, which arrive 3.56 ns after the clock edge against 2.3 to 2.6 ns for 1.0 registers; capture shares that branch, so the branch delay itself costs only the reconvergence left after pessimism removal, and the logic depth is what remains.
   * - +0.810
     - ``u_core.u_context.short_count[0]``
     - ``u_core.u_context.short_count[12]``
     - The same loop to a higher bit.
   * - +0.980
     - ``u_core.u_context.short_count[0]``
     - ``u_core.u_context.short_count[14]``
     - The same loop to a higher bit.
   * - +1.156
     - ``u_core.u_combiner.y_i[0]``
     - ``u_core.u_error.dispersion_1[23]``
     - The worst 1.0 path after the ECO (+1.676 ns in 1.0 on the same path, build/flow/eco_nets/table.txt). The full-scale detector's taps on the combiner's output add two pins to ``y_i[0]``, whose ``sdfxtp_1`` now drives 34 fF at 0.51 ns slew (1.03 ns clock-to-output) into the rebuffered multiply of the error unit.

.. list-table:: Hold, ff, release 1.1 (both modes)
   :header-rows: 1

   * - slack (ns)
     - from
     - to
     - diagnosis
   * - +0.097
     - ``ahb_write``
     - ``u_ahb_slave.transfer_write``
     - Unchanged from 1.0.
   * - +0.119
     - ``u_core.u_error.dispersion_1[6]``
     - ``u_core.u_context.full_scale_count[7]`` (scan input)
     - The ECO's scan link into chain 1: a direct wire from a 1.0 flop to a counter flop whose clock arrives 0.35 ns later, behind the new clock gate; the launch flop's clock-to-output of 0.29 ns and the reconvergence credit cover the difference and the hold time.
