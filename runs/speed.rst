Speed grade at 90 MHz (release 1.3)
===================================

Release 1.3 runs ``clk_core`` at 11.111 ns with the twelve-cycle tap loop,
L = 8 and the 72-cycle block of release 1.2, so every stage has 2.222 ns
less than at 75 MHz. To find the short stages, the release 1.2 closing run
(``make signoff`` on a clean checkout of commit 0f101f9, timed at
13.333 ns) was judged at 11.111 ns from its endpoint list at ss in func
mode (``timing/func/ss_100C_1v60/sta.tsv``)::

   make speed-table SPEED_SIGNOFF=<closing run's build folder>/signoff SPEED_PERIOD=13.333 SPEED_AT=11.111 \
     SPEED_RUN="the release 1.2 closing run (make signoff on a clean checkout of 0f101f9), build/signoff" \
     SPEED_WATCH=runs/speed-watch-1.2.txt

scripts/stage_slack.py sorts the endpoints into units and stages by
register name and moves each worst setup slack by the change of its
required time. Register, clock-gate enable, port and crossing paths of
``clk_core`` lose 2.222 ns. SRAM reads (``dout0`` is timed from the falling
edge of ``clk0``) and the reset pins (bounded by half the period) lose
1.111 ns, and ``hclk`` paths do not change. The script printed
``stage_slack: 13901 endpoints at 11.111 ns, 151 failing, 89 within 0.100 ns``.

Cause
-----

The failing endpoints lie in the loop arithmetic and the context control:
65 in the lane filter, 38 in the lane update, 21 in the combiner, 20 in the
error unit, 6 in the context control and 1 in the output queue. The worst
is the context control's end power at -0.454 ns. Its sum was a chain of
``fa_2`` cells at 0.75 ns each, built by synthesis for 13.333 ns. The output
queue's failure is entry 0's clock-gate enable, which depends on
``sym_ready`` in the same cycle (review case S3).

No neighbouring stage can take the carry work. The error unit's squares and
dispersion stage (s + 7) fails by 0.228 ns at four endpoints, and only the
error unit's step and rounding stage (s + 9, +0.655 ns) and the window load
(+0.540 ns) have slack. The lane update's tap write keeps +0.018 ns, and
the telemetry counters of release 1.1 (``short_count`` and
``full_scale_count``) keep +0.026 ns and +0.083 ns on their write-back from
the bridge. runs/speed-watch-1.2.txt lists the 89 endpoints within 0.1 ns
of failing, and later trials were judged against it.

Logic budget
------------

The worst end power path of the 1.2 closing run's
``timing/func/ss_100C_1v60/setup.rpt`` gives the terms for scan flip-flops
with a reset::

   0.1297  0.0019   3.9610 ^ u_core.u_context.end_parity$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_2)
   0.2666  1.0072   4.9681 v u_core.u_context.end_parity$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_2)
   0.0803  0.0001  14.2723 v u_core.u_context.end_power[14]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)
   0.1353  0.0018  16.8089 ^ u_core.u_context.end_power[14]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                  -0.4000  16.4089   clock uncertainty
                   0.2797  16.6886   clock reconvergence pessimism
                  -0.6480  16.0407   library setup time
                            1.7684   slack (MET)

At 11.111 ns this path leaves 8.8504 ns for derated logic and uses
9.3042 ns (slack -0.4538 ns). The worst complex sum, between plain scan
flip-flops (``sdfxtp``), leaves 9.3657 ns and uses 9.6821 ns (slack
-0.3164 ns). Net of skew, the 5% derate and the reconvergence credit, the
clock costs 0.07 to 0.29 ns on the five register paths of the report, the
most on the error product. With that worst 0.29 ns, a stage has about
11.111 - 0.400 - 0.29 - 0.70 - 0.44 = 9.28 ns between plain scan
flip-flops and 11.111 - 0.400 - 0.29 - 1.01 - 0.65 = 8.76 ns between scan
flip-flops with a reset. The budgets are therefore 9.3 ns and 8.8 ns of
derated logic, or 8.86 ns and 8.38 ns of Liberty delay for a synthesis
estimate without derate.

Fix
---

Most of the gain comes from the flow. On the RTL of release 1.2, with
synthesis, placement, repair and the closure ECO stage all reading
11.111 ns (the trial on 0e2be5a, ``make final``), synthesis built the
former ripple chains as carry networks and gave 38,565 cells against
36,652. Both grades were signed off on that layout, and every check passed
except ``record``, which had no figures yet. Setup was +0.685 ns at 90 MHz
and +2.907 ns at 75 MHz, hold +0.104 ns, and the workload power 105.16 mW
at 90 MHz and 87.74 mW at 75 MHz.

The RTL then changed inside stages only (Speed grades in the
specification):

* The end power is summed for both carrier slots and ``end_parity``
  selects the finished result.
* The error sum and the end sum take their 20-bit addition through a
  parallel-prefix adder.
* The error magnitude reads its own copy of the dispersion register and a
  registered low-zero flag.
* The output queue's entries keep multiplexer enables in place of entry
  0's clock gate (review case S3).

The hand-written adders first gained nothing, because synthesis rebuilt
them into chains sized to the clock. The gain held once their inner nets
were kept. At detailed placement (``make place``, scripts/report_timing.tcl,
ss, 11.111 ns) the end power went from +1.331 to +3.740 ns, the error sum
from +1.224 to +2.584 ns and the end sum from +1.493 to +2.850 ns. The
placed design's worst slack went from +0.706 to +1.011 ns, and synthesis
from 38,565 to 39,565 cells.

Before and after
----------------

Setup slack by stage at 11.111 ns, ss, func mode, in the 0f101f9 closing
run judged as above and in the e65d19f closing run of release 1.3
(``make signoff`` on a clean checkout, read by ``make speed-table`` into
runs/speed-watch-1.3.txt).

===============  ==================================  ================  ================
unit             stage                               release 1.2 (ns)  release 1.3 (ns)
===============  ==================================  ================  ================
lane filter      products                            -0.243            +0.780
lane filter      complex sum                         -0.316            +1.044
lane filter      accumulate                          -0.158            +1.103
lane filter      window load                         +0.540            +1.249
lane update      product                             -0.260            +0.909
lane update      tap write                           +0.018            +1.284
error unit       squares and dispersion              -0.228            +1.072
error unit       product                             -0.292            +0.847
error unit       step and rounding                   +0.655            +1.657
combiner                                             -0.141            +0.867
context control  error sum                           -0.214            +2.174
context control  end sum                             -0.058            +2.508
context control  end power                           -0.454            +3.432
output queue     entry 0's gate enable, now entries  -0.171            +0.893
whole block                                          -0.454            +0.780
===============  ==================================  ================  ================

Every stage now keeps at least 0.78 ns. The failing endpoints went from 151
to 0, and those within 0.1 ns of failing from 89 to 0. The 75 MHz grade
reads +3.002 ns on the same layout.

Failed or not checked
---------------------

A Booth and carry-save form of the lane filter and lane update was built on
the RTL of commit 0e2be5a, passed the bench at both periods and was proved
equal to its 1.2 expressions, but placed no faster over five to eight
placer seeds each (filter products +0.515 ns against +0.841 ns at the
default seed, the update level within the 0.2 to 0.4 ns seed spread). It
would have saved about 2,500 placed cells (36,186 synthesized against
38,565), which was not pursued because power meets both goals. A Booth form
with a 4:2 tree for the error product and four forms of the combiner were
placed too and gained nothing beyond the run-to-run spread, and the Booth
error product could not be proved against its 1.2 expression in 15 minutes.
These units keep their 1.2 form, and the lane rewrite and its proofs are
not in the project.

The error product (+0.921 to +1.194 ns) and the combiner (+0.881 to
+1.344 ns) moved within the placement spread in the context sums' trial,
so only the three context stages gained for certain. Moving the samples'
Booth recoding into the window load was not tried, because paths from the
window registers have 0.15 ns more slack than those from the tap selects.
No work was moved into the error unit's s + 9 stage.

The release 1.2 figures at 11.111 ns are the 13.333 ns slacks moved by
arithmetic and include no repair or change of the clock tree. Only setup at
ss in func mode was read there. Hold, the other corners, the shift mode and
the recovery and removal checks were not judged, although the worst
recovery row (+6.215 ns, ``u_core_reset.stage2`` to
``u_tap_store.written[30]``) would keep about 3.99 ns. Every path through
the SRAMs rests on the macros' typical-only Liberty and is an estimate.
