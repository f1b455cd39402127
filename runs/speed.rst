Speed grade at 90 MHz (release 1.3)
===================================

Release 1.3 closes the block at a clk_core period of 11.111 ns with the
same twelve-cycle tap loop, the same L = 8 and the same 72-cycle block, so
every stage must do its work in 2.222 ns less than at 75 MHz. Before any
stage is changed, the release 1.2 closing run (``make signoff`` on a clean
checkout of commit 0f101f9, timed at 13.333 ns) was judged at 11.111 ns, to
find the stages that are short and by how much. Every figure below comes
from that run's sign-off folder, func mode at ss_100C_1v60.

Slack by unit and stage
-----------------------

.. list-table:: Setup slack at 11.111 ns, release 1.2 closing run
   :header-rows: 1

   * - unit
     - stage
     - endpoints
     - failing
     - within 0.1 ns
     - worst (ns)
     - worst endpoint
   * - lane filter
     - window load
     - 160
     - 0
     - 0
     - +0.540
     - ``g_lane[1].u_lane.window_q[5]``
   * - lane filter
     - tap select
     - 96
     - 0
     - 0
     - +3.459
     - ``g_lane[2].u_lane.fire_select[3]``
   * - lane filter
     - products
     - 832
     - 35
     - 39
     - -0.243
     - ``g_lane[3].u_lane.u_filter.product_iq[24]``
   * - lane filter
     - complex sum
     - 432
     - 24
     - 2
     - -0.316
     - ``g_lane[0].u_lane.u_filter.complex_i[25]``
   * - lane filter
     - accumulate
     - 480
     - 6
     - 5
     - -0.158
     - ``g_lane[3].u_lane.u_filter.sum_i[29]``
   * - lane filter
     - control
     - 32
     - 0
     - 0
     - +7.913
     - ``g_lane[3].u_lane.u_filter.valid_1``
   * - lane update
     - tap select
     - 192
     - 0
     - 0
     - +4.769
     - ``g_lane[0].u_lane.update_select[0]``
   * - lane update
     - delay line
     - 1,604
     - 0
     - 0
     - +3.183
     - ``g_lane[2].u_lane.delay_line[3][13]`` (scan input)
   * - lane update
     - product
     - 832
     - 38
     - 27
     - -0.260
     - ``g_lane[2].u_lane.u_update.product_qi[24]``
   * - lane update
     - tap write
     - 3,120
     - 0
     - 2
     - +0.018
     - ``g_lane[2].u_lane.g_set[2].g_tap[1].value[5]``
   * - lane update
     - dither
     - 128
     - 0
     - 0
     - +4.906
     - ``g_lane[2].u_lane.u_dither.state[13]``
   * - error unit
     - squares and dispersion
     - 120
     - 4
     - 0
     - -0.228
     - ``u_error.dispersion_1[23]``
   * - error unit
     - product
     - 160
     - 16
     - 7
     - -0.292
     - ``u_error.product_q[27]``
   * - error unit
     - step and rounding
     - 192
     - 0
     - 0
     - +0.655
     - ``u_error.g_entry[0].value_i[14]``
   * - error unit
     - queue
     - 13
     - 0
     - 0
     - +2.430
     - ``u_error.g_entry[0].u_entry_gate`` (enable)
   * - combiner
     -
     - 64
     - 21
     - 1
     - -0.141
     - ``u_combiner.y_i[5]``
   * - context control
     - error sum
     - 41
     - 2
     - 2
     - -0.214
     - ``u_context.error_sum[18]``
   * - context control
     - end sum
     - 29
     - 2
     - 0
     - -0.058
     - ``u_context.end_sum[16]``
   * - context control
     - end power
     - 32
     - 2
     - 1
     - -0.454
     - ``u_context.end_power[14]``
   * - context control
     - others
     - 553
     - 0
     - 2
     - +0.026
     - ``u_context.short_count[7]``
   * - output queue
     - entry gates
     - 3
     - 1
     - 1
     - -0.171
     - ``u_output.g_entry[0].u_entry_gate`` (enable)
   * - output queue
     - entries and outputs
     - 288
     - 0
     - 0
     - +0.161
     - ``u_output.g_entry[0].value[23]``
   * - stager
     -
     - 1,556
     - 0
     - 0
     - +1.016
     - ``u_stager.ch_ready``
   * - tap store control
     -
     - 356
     - 0
     - 0
     - +1.176
     - ``u_tap_store.next_set[0]``
   * - issue control
     -
     - 270
     - 0
     - 0
     - +0.377
     - ``u_issue.candidate_base[2]``
   * - AHB slave and bridge
     - slave
     - 313
     - 0
     - 0
     - +5.048
     - ``u_ahb_slave.ahb_resp``
   * - AHB slave and bridge
     - bridge
     - 168
     - 0
     - 0
     - +6.335
     - ``u_bridge_core.u_read_gate`` (enable)
   * - SRAM wrappers
     - read capture
     - 576
     - 0
     - 0
     - +2.667
     - ``g_tap_bank[4].u_bank.read_data[24]``
   * - SRAM wrappers
     - macro inputs
     - 414
     - 0
     - 0
     - +7.754
     - ``g_tap_bank[6].u_bank.u_sram`` ``din0[16]``
   * - SRAM wrappers
     - launch and gates
     - 837
     - 0
     - 0
     - +0.276
     - ``g_tap_bank[7].u_bank.data_q[30]``
   * - other
     - top level
     - 2
     - 0
     - 0
     - +3.720
     - ``_33087_`` (reset path from ``core_rst_n``)
   * - other
     - ``u_core_reset``
     - 3
     - 0
     - 0
     - +8.934
     - ``u_core_reset.stage1`` (scan input)
   * - other
     - ``u_ahb_reset``
     - 3
     - 0
     - 0
     - +12.563
     - ``u_ahb_reset.stage1`` (scan input)
   * - total
     -
     - 13,901
     - 151
     - 89
     - -0.454
     -

Names inside the core drop the prefix ``u_core.``, and a register stands
for its D pin unless noted. An endpoint is a pin with a
setup check, so every scan flip-flop is counted twice (D and scan input),
and the output ports count under the unit that drives them. Within 0.1 ns
means a slack from 0 up to 0.1 ns at 11.111 ns. The table was made by::

   make speed-table SPEED_SIGNOFF=<closing run's build folder>/signoff SPEED_PERIOD=13.333 SPEED_AT=11.111 \
     SPEED_RUN="the release 1.2 closing run (make signoff on a clean checkout of 0f101f9), build/signoff" \
     SPEED_WATCH=runs/speed-watch-1.2.txt

which printed ``stage_slack: 13901 endpoints at 11.111 ns, 151 failing, 89
within 0.100 ns``. scripts/stage_slack.py reads sign-off's endpoint list
(``timing/func/ss_100C_1v60/sta.tsv``), keeps the worst setup row of each
endpoint at the judged period, and sorts it into units and stages by the
register's name. A name that matches no stage is listed under other with
its module, as the reset synchronizers and one cell of the reset path are
here.

Every figure of the plan's table and of the design review's cases S1 and S2
was read again and agrees: 151 failing endpoints (65 in the lane filter, 38
in the lane update, 21 in the combiner, 20 in the error unit, 6 in the
context control and 1 in the output queue), the worst slack of each unit,
the update's tap registers at +0.018 ns, the error unit's step and rounding
stage at +0.655 ns and the window load at +0.540 ns. Two facts are not in
the plan. The error unit's squares and dispersion stage (s+7) fails too, by
0.228 ns at four endpoints, so the product stage cannot hand work back to
s+7 either. The telemetry counters of release 1.1 (``short_count``,
``full_scale_count``, in the context control's others) have +0.026 ns and
+0.083 ns on their software write-back from the bridge's write data, so
they must be watched with the loop stages.

How each path follows the period
--------------------------------

A setup slack falls by exactly the change of its required time, as long as
the layout and its parasitics stay the same. The script applies the rules
below, checks the folder's own max-delay bounds against them, and stops if a
bound has another form.

.. list-table:: Setup rows of the closing run by kind of path
   :header-rows: 1

   * - kind of path
     - rows
     - change at 11.111 ns
   * - clk_core flip-flop, clock-gate enable or SRAM input, launched by clk_core
     - 13,078
     - -2.222 ns
   * - to or from a clk_core port (channelizer, symbol, scan ports)
     - 171
     - -2.222 ns
   * - crossing between clk_core and hclk
     - 80
     - -2.222 ns
   * - SRAM read (``dout0``) to its capture register
     - 288
     - -1.111 ns
   * - reset pin to its synchronizer
     - 2
     - -1.111 ns
   * - hclk to hclk, the AHB ports included
     - 314
     - 0

The port budgets are the neighbours' delays in nanoseconds, at a fixed
clock arrival, so a port path loses the whole 2.222 ns like a register path.
The scan ports were timed with 0.4 of the period (5.3332 ns) in the 1.2 run
and keep 5.333 ns in both grades (review case S4), which the table takes as
the same 2.222 ns. A clock-gate enable is checked against the rising edge of
the gate's clock (``setup_rising`` on ``GATE`` of sky130_fd_sc_hd__sdlclkp),
a full cycle after the launch, so it also loses 2.222 ns. Its gate sits
earlier on the tree than the registers behind it, which costs it slack in
both grades but does not depend on the period. Each crossing is bounded by
the shorter of the two periods with clock latency ignored, which is
13.333 ns in 1.2 and 11.111 ns in 1.3. The SRAM Liberty times ``dout0``
from the falling edge of ``clk0``, so a read has half a cycle and loses
half the change. The reset pins are bounded by half of the clk_core period.
Nothing on hclk changes, because hclk stays at 20 ns.

Logic budget for each kind of flip-flop
---------------------------------------

The worst complex sum (plain scan flip-flops) and the worst end power path
(scan flip-flops with a reset) of ``timing/func/ss_100C_1v60/setup.rpt``
give the terms below. The end power lines read::

   0.1297  0.0019   3.9610 ^ u_core.u_context.end_parity$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_2)
   0.2666  1.0072   4.9681 v u_core.u_context.end_parity$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_2)
   0.0803  0.0001  14.2723 v u_core.u_context.end_power[14]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)
   0.1353  0.0018  16.8089 ^ u_core.u_context.end_power[14]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                  -0.4000  16.4089   clock uncertainty
                   0.2797  16.6886   clock reconvergence pessimism
                  -0.6480  16.0407   library setup time
                            1.7684   slack (MET)

and those of the complex sum::

   0.1235  0.0016   3.8379 ^ u_core.g_lane[0].u_lane.u_filter.product_ii[0]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_2)
   0.0807  0.6975   4.5354 v u_core.g_lane[0].u_lane.u_filter.product_ii[0]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_2)
   0.0867  0.0001  14.2175 v u_core.g_lane[0].u_lane.u_filter.complex_i[25]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
   0.1208  0.0026  16.8731 ^ u_core.g_lane[0].u_lane.u_filter.complex_i[25]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                  -0.4000  16.4731   clock uncertainty
                   0.0942  16.5673   clock reconvergence pessimism
                  -0.4442  16.1231   library setup time
                            1.9056   slack (MET)

.. list-table:: Time left for logic at 11.111 ns (ns)
   :header-rows: 1

   * - term
     - plain scan flip-flops (complex sum)
     - reset scan flip-flops (end power)
   * - period
     - 11.1110
     - 11.1110
   * - capture clock less launch clock
     - 3.5401 - 3.8379 = -0.2978
     - 3.4759 - 3.9610 = -0.4851
   * - clock reconvergence credit
     - +0.0942
     - +0.2797
   * - setup uncertainty
     - -0.4000
     - -0.4000
   * - setup time of the capture flip-flop
     - -0.4442 (sdfxtp_1)
     - -0.6480 (sdfrtp_1)
   * - clock-to-output of the launch flip-flop
     - -0.6975 (sdfxtp_2, 13 fF)
     - -1.0072 (sdfrtp_2, 47 fF)
   * - left for logic, derated
     - 9.3657
     - 8.8504
   * - logic of the path, derated (D arrival less Q arrival)
     - 9.6821
     - 9.3042
   * - slack at 11.111 ns
     - -0.3164
     - -0.4538

The capture clock is counted from its own edge (16.8731 - 13.3330). The
clock arrivals are derated like the logic, the launch branch late by 1.05
and the capture branch early by 0.95. Taken back to Liberty delay, the
complex sum's launch clock arrives at 3.655 ns and its capture clock at
3.726 ns, so the tree itself gives that path 0.071 ns. The derate takes
0.369 ns from it, and the credit returns 0.094 ns, the derate on the branch
that both clocks share (up to ``clkbuf_2_0_0_clk_core``, 0.942 ns). The
end power path shares the tree as far as ``clkbuf_leaf_38_clk_core``
(2.797 ns) and gets 0.280 ns back, but its capture register sits 0.114 ns
earlier on the tree than its launch register. Net of skew, derate and credit,
the clock costs between 0.07 and 0.29 ns on the five register paths of the
report (0.29 ns on the error product, whose launch flip-flop drives 22 fF
with 0.82 ns clock-to-output).

With the clock's worst 0.29 ns, a stage has about 11.111 - 0.400 - 0.29 -
0.70 - 0.44 = 9.28 ns between plain scan flip-flops and 11.111 - 0.400 -
0.29 - 1.01 - 0.65 = 8.76 ns between scan flip-flops with a reset, so the
budgets are 9.3 ns and 8.8 ns of derated logic. Because the logic is
derated by 1.05, these are 8.86 ns and 8.38 ns of Liberty delay, which is
what a synthesis estimate without derate must be held to.

Endpoints near failing
----------------------

runs/speed-watch-1.2.txt lists the 89 endpoints with 0 to 0.1 ns of slack at
11.111 ns, with their slack at both periods, unit, stage and startpoint.
Endpoints that already fail are in the table above and not in the list.
Each trial of release 1.3 is judged against it.

.. list-table:: Endpoints within 0.1 ns of failing at 11.111 ns
   :header-rows: 1

   * - unit
     - stage
     - endpoints
     - nearest (ns)
     - nearest endpoint and its startpoint
   * - lane filter
     - products
     - 39
     - +0.001
     - lane 2, ``u_filter.product_qq[21]`` from ``fire_select[0]``
   * - lane filter
     - accumulate
     - 5
     - +0.020
     - lane 0, ``u_filter.sum_q[29]`` from ``u_filter.first_2``
   * - lane filter
     - complex sum
     - 2
     - +0.024
     - lane 3, ``u_filter.complex_q[24]`` from ``u_filter.product_iq[0]``
   * - lane update
     - product
     - 27
     - +0.011
     - lane 3, ``u_update.product_qq[21]`` from ``u_error.g_entry[0].value_q[0]``
   * - lane update
     - tap write
     - 2
     - +0.018
     - lane 2, ``g_set[2].g_tap[1].value[5]`` from ``u_dither.state[2]``
   * - error unit
     - product
     - 7
     - +0.008
     - ``product_i[24]`` from ``y_1_i[1]``
   * - context control
     - error sum
     - 2
     - +0.015
     - ``error_sum[17]`` from ``u_error.dispersion_1[2]``
   * - context control
     - end power
     - 1
     - +0.080
     - ``end_power[15]`` from ``end_parity``
   * - context control
     - others
     - 2
     - +0.026
     - ``short_count[7]`` from ``u_bridge_core.access_write_data[16]``
   * - output queue
     - entry gates
     - 1
     - +0.033
     - entry 1's gate enable from ``sym_ready``
   * - combiner
     -
     - 1
     - +0.000
     - ``y_q[1]`` from lane 3, ``u_filter.sum_q[12]`` (0.4 ps)
   * - total
     -
     - 89
     -
     -

Most of the list lies in the stages that already fail, so the rebuilt
products, complex sums, update products and error product take it with
them. The lanes' tap write (+0.018 ns), the telemetry counters, entry 1's
gate enable and the combiner's ``y_q[1]`` sit in stages that the plan does
not rebuild. The next stages outside the list are the output queue's
entries (+0.161 ns, from ``sym_ready``), the SRAM wrappers' launch
registers (+0.276 ns) and the issue control (+0.377 ns).

Not checked
-----------

The figures are the 13.333 ns slacks moved by arithmetic. No sign-off run
has timed this layout at 11.111 ns, so repair and any change of the clock
tree are not in them. Only setup at ss in func mode was read. Hold, the
other corners, the shift mode (whose clocks stay at 50 ns) and the recovery
and removal checks were not judged, although the worst recovery row
(+6.215 ns, ``u_core_reset.stage2`` to ``u_tap_store.written[30]``) would
keep about 3.99 ns. The SRAM paths rest on the macros' typical-only Liberty
and are estimates.

Changes and their gain
----------------------

Flow alone
~~~~~~~~~~

The first trial kept the RTL of release 1.2 and ran the flow for the
faster grade: synthesis, placement, repair and the closure ECO stage all
read the 11.111 ns clock (commit 0e2be5a, ``make final``). Synthesis then
builds the sums that were ripple chains at 13.333 ns (the end-power sum of
the context control was a chain of ``fa_2`` cells at 0.75 ns each) with
carry networks, and repair works to the shorter period. Synthesis gave
38,565 cells against 36,652 and met its own estimate with 8 ps to spare.
After the tree, repair started from +0.047 ns and ended at +0.222 ns, its
worst endpoint the output queue's entry gate enable of review case S3.

Both grades were then signed off on that layout (whole runs, own output
folders). Every check passed but ``record``, which has no figures yet for
the layout or the new grade:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 closing run at 75 MHz
     - flow alone, ``cma_eq``
     - flow alone, ``cma_eq_90``
   * - setup slack at ss (ns)
     - +1.768
     - +2.907
     - +0.685
   * - hold slack at ff (ns)
     - +0.110
     - +0.104
     - +0.104
   * - workload power (mW)
     - 86.57
     - 87.74
     - 105.16
   * - synthesized cells
     - 36,643
     - 38,556
     - 38,556
   * - latest clk_core sink at ss (ns)
     - 4.011
     - 3.780
     - 3.780

The flow alone therefore closes the 90 MHz grade with 0.685 ns to spare
and keeps the 75 MHz grade's power under its goal, at 1.2 mW more than 1.2.
The stages that the RTL changes below make faster are judged against it.

Lane filter and lane update in Booth form
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan's rewrite of the lane arithmetic was built and placed on the
RTL of commit 0e2be5a. Radix-4 Booth rows of the two products of each
complex component were reduced to two rows by one carry-save tree in the
product stage (s + c), and a Sklansky prefix adder finished the sum in the
complex-sum stage (s + c + 1); the update's e x conj(x) was reduced to two
rows in s + 10 + c, and s + 11 + c took the tap and dither operand, one
3:2 level, a 33-bit prefix add and the saturation. The bench passed at
both periods and the placed netlist was proved equal to that RTL. A
gate-level print of each new piece, written by Yosys, was proved equal to
its 1.2 expression by the equivalence checker, and a copy whose sign
constant was changed from 342 to 343 failed (exit 1). ABC's ``cec`` ran
out its ten minutes on the same miters. Since the rewrite was dropped,
neither it nor these proofs are in the project.

One placement varies by 0.2 to 0.4 ns from seed to seed, so each variant
was placed five to eight times with other placer seeds. Worst slack at
detailed placement, ss, 11.111 ns, ideal clocks (the default seed, then
the mean and the least over the seeds):

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.2 RTL (8 seeds)
     - Booth filter and update (5 seeds)
     - Booth update only (8 seeds)
   * - filter products, or rows
     - +0.841; +0.80 / +0.65
     - +0.515; +0.58 / +0.49
     - +0.62 / +0.41 (1.2 filter)
   * - filter complex sum
     - +0.880; +0.89 / +0.76
     - +0.780; +0.77 / +0.58
     - +0.78 / +0.55 (1.2 filter)
   * - filter accumulate
     - +0.917; +0.87 / +0.51
     - +0.848; +0.83 / +0.69
     - +0.81 / +0.67 (1.2 filter)
   * - update product, or rows
     - +0.817; +0.74 / -0.09
     - +0.705; +0.65 / +0.45
     - +0.838; +0.76 / +0.56
   * - update tap set
     - +1.289; +1.37 / +1.03
     - +1.488; +1.17 / +0.71
     - +1.664; +1.30 / +1.11

The rewrite does not gain. Its product stage holds five levels of full
adders at about 1.15 ns each at ss and loses about 0.2 ns, and synthesis
rebuilds the hand-written prefix adders into chains sized to the clock, so
the complex sum gains nothing. The update form is level with 1.2 within
the spread. Synthesis fills every stage up to its own estimate whatever
structure the RTL gives it, and with the 11.111 ns clock it already meets
these stages at placement. The 1.2 forms therefore stay. The rewrite would
have saved about 2,500 placed cells (36,186 synthesized against 38,565),
which was not pursued, since power meets both goals without it. Moving
the samples' Booth recoding into the window load was not tried: paths from
the window registers have 0.15 ns more slack than those from the tap
selects, so the sample is not the late operand.

Context control sums
~~~~~~~~~~~~~~~~~~~~

The end power, the error sum and the end sum were rebuilt (Speed grades
in the specification): the end power is summed for both carrier slots and
``end_parity`` picks the finished result, the 20-bit sums go through a
parallel-prefix adder, and the error magnitude reads its own copy of the
dispersion register and a registered low-zero flag. Synthesis rebuilt the
first hand-written adders into chains sized to the clock and they gained
nothing; the gain held once the adders' inner nets were kept. Placed
worst slack at ss and 11.111 ns (``make place``, scripts/report_timing.tcl)
before and after, with the cells of each stage's input cone:

.. list-table::
   :header-rows: 1

   * - stage
     - before (ns)
     - after (ns)
     - cells before, after
   * - end power
     - +1.331
     - +3.740
     - 99, 306
   * - error sum
     - +1.224
     - +2.584
     - 186, 243
   * - end sum
     - +1.493
     - +2.850
     - 149, 212
   * - error product (1.2 form kept)
     - +0.921
     - +1.194
     - 1,498, 1,468
   * - combiner (1.2 form kept)
     - +0.881
     - +1.344
     - 638, 649

The placed design's worst slack went from +0.706 to +1.011 ns and
synthesis from 38,565 to 39,565 cells in that trial. One placement varies
by 0.3 to 0.46 ns from run to run, so only the three context stages
gained for certain; the moves of the error product and the combiner are
within that spread. Four forms of the combiner and a Booth form with a
4:2 tree for the error product were placed as well and gained nothing
beyond the spread, and the error product in Booth form could not be
proved against its 1.2 expression in 15 minutes, so both keep their 1.2
form. No work was moved into the error unit's s + 9 stage.

Release 1.3 closing run
~~~~~~~~~~~~~~~~~~~~~~~

The closing run (``make signoff`` on a clean checkout of commit e65d19f)
timed the final layout at 11.111 ns. Every stage now has at least
0.78 ns, and no endpoint lies within 0.1 ns of failing
(runs/speed-watch-1.3.txt, from ``make speed-table``):

.. list-table:: Setup slack by stage at 11.111 ns, ss, func
   :header-rows: 1

   * - unit
     - stage
     - release 1.2 (ns)
     - release 1.3 (ns)
   * - lane filter
     - products
     - -0.243
     - +0.780
   * - lane filter
     - complex sum
     - -0.316
     - +1.044
   * - lane filter
     - accumulate
     - -0.158
     - +1.103
   * - lane filter
     - window load
     - +0.540
     - +1.249
   * - lane update
     - product
     - -0.260
     - +0.909
   * - lane update
     - tap write
     - +0.018
     - +1.284
   * - error unit
     - squares and dispersion
     - -0.228
     - +1.072
   * - error unit
     - product
     - -0.292
     - +0.847
   * - error unit
     - step and rounding
     - +0.655
     - +1.657
   * - combiner
     -
     - -0.141
     - +0.867
   * - context control
     - error sum
     - -0.214
     - +2.174
   * - context control
     - end sum
     - -0.058
     - +2.508
   * - context control
     - end power
     - -0.454
     - +3.432
   * - output queue
     - entry 0's gate enable, now entries
     - -0.171
     - +0.893
   * - whole block
     -
     - -0.454 (151 failing, 89 within 0.1 ns)
     - +0.780 (0 failing, 0 within 0.1 ns)

Most of the gain is the flow's, which builds every stage for 11.111 ns;
the RTL changes added margin to the context control and removed the
output queue's gate. The 75 MHz grade reads +3.002 ns on the same layout.
