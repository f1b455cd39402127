Estimated and extracted wires
=============================

Until a net is routed, the flow prices it from its Steiner tree with
per-micron values: global placement, the clock tree and every timing repair
time the design on these estimates. Sign-off extracts the routed metal with
the kit's rules instead (max at ss, nominal at tt, min at ff) and sets its own
via resistances. The first part of this record is the state before the flow
took the measured values in flow/layer_rc.tcl; the section With the
measured values gives the layout that the flow builds now.

Layer values
------------

The kit's extraction was measured on the routed ECO layout, from the SPEF
files that sign-off's parasitics step wrote for it at each corner. The routed
length on each layer and the via count of every net were read from the same
layout's DEF. For 44,059 signal nets and 804 clock nets, the summed
resistance of each net was fitted by least squares to its lengths on met1 to
met4 and its via counts, and its capacitance to its lengths and its pin
count. The pin term takes up the short wires and stacks at each pin (0.33 fF
at ss). The fitted resistance of every layer is within 0.8% of the rules'
own table, and the fitted vias are within 8% of sign-off's cut values, which
confirms the fit. Nothing is routed on li1 or met5 (the router uses met1 to
met4), so their resistance is the rules' table and their capacitance is left
at the platform's value. via4 has no cut in signal routing and keeps
sign-off's value.

.. list-table:: Resistance per um of wire (ohm)
   :header-rows: 1

   * - layer
     - platform
     - ss (max)
     - tt (nom)
     - ff (min)
   * - li1
     - 71.8
     - 91.0
     - 68.4
     - 51.1
   * - met1
     - 0.893
     - 1.669
     - 1.241
     - 0.939
   * - met2
     - 0.893
     - 1.668
     - 1.240
     - 0.939
   * - met3
     - 0.157
     - 0.231
     - 0.170
     - 0.126
   * - met4
     - 0.157
     - 0.230
     - 0.170
     - 0.126
   * - met5
     - 0.0178
     - 0.0242
     - 0.0189
     - 0.0144

.. list-table:: Capacitance per um of wire (fF)
   :header-rows: 1

   * - layer
     - platform
     - ss (max)
     - tt (nom)
     - ff (min)
   * - met1
     - 0.172
     - 0.185
     - 0.177
     - 0.158
   * - met2
     - 0.136
     - 0.169
     - 0.151
     - 0.136
   * - met3
     - 0.215
     - 0.191
     - 0.178
     - 0.158
   * - met4
     - 0.148
     - 0.193
     - 0.180
     - 0.162

.. list-table:: Via resistance per cut (ohm)
   :header-rows: 1

   * - via
     - platform
     - sign-off
     - fitted ss
     - fitted tt
     - fitted ff
   * - mcon
     - 9.25
     - 9.3
     - 9.48
     - 9.43
     - 9.40
   * - via
     - 4.5
     - 4.5
     - 4.82
     - 4.74
     - 4.68
   * - via2
     - 3.37
     - 3.41
     - 3.61
     - 3.56
     - 3.52
   * - via3
     - 0.377
     - 3.41
     - 3.55
     - 3.51
     - 3.49
   * - via4
     - 0.0058
     - 0.38
     -
     -
     -

Placement estimates use set_wire_rc alone, per um of Steiner length. The
Steiner length of each net was taken from the estimate itself (a session
with 1 ohm and 1 fF per um). The routed nets are 3.6% longer than their
Steiner trees. The values in flow/layer_rc.tcl are the slopes of the
extracted resistance and capacitance against the Steiner length, with the
pin term fitted apart, because the estimate adds the pin stacks from the
via values. The platform prices signal wires as met1 and clock wires as
met3.

.. list-table:: Per um of Steiner length
   :header-rows: 1

   * - wires
     - platform R (ohm)
     - platform C (fF)
     - ss R (ohm)
     - ss C (fF)
     - tt R (ohm)
     - tt C (fF)
     - ff R (ohm)
     - ff C (fF)
   * - signal
     - 0.893
     - 0.172
     - 0.916
     - 0.196
     - 0.712
     - 0.182
     - 0.567
     - 0.163
   * - clock
     - 0.157
     - 0.215
     - 0.595
     - 0.200
     - 0.465
     - 0.181
     - 0.372
     - 0.162

flow/layer_rc.tcl holds the ss values. Setup repair and the slew and load
repair are judged at ss, and the clock tree must meet its slew limit at the
slow corner, so the estimate should be right there. At ff the same values
overstate signal wires by about 20% in capacitance and 60% in resistance,
which makes hold read pessimistic (see below).

Correlation
-----------

Each database copy was timed by scripts/correlation.tcl with the three
sign-off corners loaded: worst setup slack at ss, worst hold slack at ff
(both modes), the worst clock-pin slew at tt and ss over the register and
SRAM clock pins, and the mean clock arrival at ss. The routed ECO layout was
also timed on the router's own extraction with the kit's rules
(flow/extract.tcl) and on sign-off's SPEF files. The latter reproduce the
full sign-off within 2 ps (setup +0.8805 against +0.8813 ns, hold +0.0985
against +0.0971 ns, clock slew 127.4 against 127.2 ps). Placement has ideal
clocks.

.. list-table:: Estimated (platform and measured values) and extracted, ns
   :header-rows: 1

   * - database
     - wires
     - setup func
     - setup shift
     - hold func
     - hold shift
     - clock slew tt
     - clock slew ss
     - mean clock arrival ss
   * - placement
     - platform
     - +1.376
     - +15.647
     - +0.146
     - +0.161
     -
     -
     -
   * - placement
     - measured
     - +1.191
     - +15.310
     - +0.152
     - +0.166
     -
     -
     -
   * - clock tree
     - platform
     - +1.146
     - +16.505
     - +0.105
     - +0.105
     - 0.159
     - 0.257
     - 3.438
   * - clock tree
     - measured
     - +0.957
     - +16.031
     - +0.085
     - +0.085
     - 0.172
     - 0.274
     - 3.553
   * - routed (ECO)
     - platform
     - +0.910
     - +15.965
     - +0.105
     - +0.105
     - 0.129
     - 0.195
     - 3.439
   * - routed (ECO)
     - measured
     - +0.672
     - +15.537
     - +0.085
     - +0.085
     - 0.137
     - 0.206
     - 3.554
   * - routed (ECO)
     - router's extraction
     - +0.656
     - +15.741
     - +0.104
     - +0.104
     - 0.129
     - 0.225
     - 3.524
   * - routed (ECO)
     - sign-off's extraction
     - +0.881
     - +15.890
     - +0.099
     - +0.099
     - 0.127
     - 0.219
     - 3.558

The worst slack alone misleads here. Over the 500 worst setup endpoints at
ss, each against sign-off's extraction, the script gives the mean and spread
of the slack error:

.. list-table:: Slack error over the 500 worst endpoints, ns (positive is optimistic)
   :header-rows: 1

   * - wires
     - func mean
     - func sd
     - shift mean
     - shift sd
   * - platform
     - +0.162
     - 0.144
     - -0.038
     - 0.039
   * - measured
     - -0.009
     - 0.149
     - -0.343
     - 0.038
   * - router's extraction
     - -0.202
     - 0.052
     - -0.113
     - 0.020

In the functional mode the platform's values read 0.16 ns optimistic on
average. Their worst slack comes close to sign-off's only because the worst
path runs through the error multiplier, whose short nets happen to be priced
about right, while nets longer than 100 um are priced 15% light. The
measured values are unbiased there. In the shift mode the worst endpoints
are the reset recovery paths, a chain of some 30 buffers whose nets the
measured values price 10 to 20% heavy. They read 0.34 ns pessimistic there,
with 15.9 ns of slack to spare.

The clock tree tells the same story. The platform's values put the mean
clock arrival at ss 119 ps early, and the measured values within 4 ps of
sign-off's. Clock-pin slews at ss read 1 ps low on average with the
platform's values and 9 ps high with the measured ones, but one leaf reads
60 to 70 ps low with either. That leaf (clknet_leaf_3__00619_, the tap-set
gate in lane 3 that failed the first sign-off) is routed over 425 um, out of
its pins' bounding box, against a Steiner tree of 247 um. It extracts at
91 fF at ss against 48 fF estimated with the measured values (43 fF with the
platform's). On the layout before the ECO its pin value[25] read 97 ps at tt on
the platform's values, 106 ps on the measured ones and 158 ps on the
router's extraction. No per-micron value covers such a detour, so the tree's
slew target still needs a margin. The per-pin figures in this paragraph come
from separate sessions that read the same parasitics, whose script is not
kept.

The router's own extraction with the kit's rules is 0.20 ns pessimistic on
functional setup against sign-off's, on the same layout and the same
timer. At ss it finds 5.6% more capacitance in total, much of it at the pins
(0.55 fF a pin against 0.33 fF), and 2.9% less resistance. That accounts
for the gap between the flow's routed report (+0.656 ns) and sign-off
(+0.881 ns) in Routing and the first sign-off, Extraction.

The worst hold slack at ff reads 14 ps pessimistic with the measured
values, which are the ss values. Over the 500 worst hold endpoints of
clk_core, though, both estimates read 11 ps optimistic on average (sd
18 ps), and over those of hclk 19 ps (platform) and 32 ps (measured). These
hold figures also come from separate sessions whose script is not kept.

With the measured values
------------------------

The flow now reads flow/layer_rc.tcl in every stage (LAYER_PARASITICS_FILE,
and again in the detailed-placement hook, since that stage reads the
platform's file itself), as do the ECO and the project's timing reports.
The same script timed the new flow's databases in the functional mode, with
sign-off's SPEF files of the same layout from a run of the slack, clocks,
electrical, power and ir checks.

.. list-table:: Estimated and extracted on the new layout, func, ns
   :header-rows: 1

   * - database
     - wires
     - setup ss
     - hold ff
     - clock slew tt
     - clock slew ss
     - mean clock arrival ss
   * - placement
     - platform
     - +1.611
     - +0.127
     -
     -
     -
   * - placement
     - measured
     - +1.464
     - +0.131
     -
     -
     -
   * - clock tree
     - platform
     - +1.401
     - +0.104
     - 0.114
     - 0.182
     - 2.475
   * - clock tree
     - measured
     - +1.314
     - +0.108
     - 0.122
     - 0.195
     - 2.572
   * - routed
     - flow's extraction
     - +1.360
     - +0.102
     - 0.106
     - 0.171
     - 2.525
   * - routed
     - sign-off's SPEF
     - +1.557
     - +0.099
     - 0.114
     - 0.182
     - 2.566

Over the worst setup endpoints of the routed layout, the measured values read
on average 44 ps pessimistic against sign-off's SPEF (sd 71 ps, 448
endpoints), the platform's 86 ps optimistic (sd 79 ps) and the flow's
extraction 219 ps pessimistic. The mean clock arrival at ss estimated with the
measured values (2.572 ns at the tree) lies 6 ps from sign-off's (2.566 ns);
the platform's values read it 91 ps early. The tree was built on the measured
values and its worst clock-pin slew at tt is 106 to 114 ps, so the ECO that
upsized five clock drivers in the first layout now finds none to change.

Commands
--------

The measurement sessions and the fit ran outside the repository. The
correlation ran on copies of the base flow's databases (3_5_place_dp,
4_1_cts, 6_final) and the ECO's 6_final, one mode at a time, with PNR the
router's command line from tools/tools.mk set to 4 threads::

   KIT=build/kit DATABASE=build/flow/results/sky130hd/cma_eq/eco/6_final.odb \
     SDC_MODE=func CLOCK_TREE=1 ROUTED=1 SPEF_DIR=build/correlation/spef \
     SIGNOFF_PARASITICS=build/signoff/parasitics REPORT=build/correlation/eco_6_final_func.txt \
     $PNR scripts/correlation.tcl

Placement runs leave out CLOCK_TREE and ROUTED, and the tree run leaves out
ROUTED. The routed layout before the ECO was also run (6_final of the base
flow), without sign-off's extraction, which exists only for the ECO layout.
Its figures match the ECO's except for clock slew, where the SRAM clock pins
read worst (0.176 ns at tt extracted, 0.172 estimated on the platform's
values).

Not checked
-----------

The capacitance of li1 and met5 and
the resistance of via4 were not measured. The fit rests on one layout, and
its per-layer capacitance carries the pin density and routing crowding of
this block. The clock-pin slews here include the SRAM clock pins, which
sign-off's clock check leaves out.
