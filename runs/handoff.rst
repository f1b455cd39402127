Hand-off views
==============

``make handoff`` writes the views that chip integration needs from the final
database (``$(ECO)/6_final.odb``, the closure ECO stage's, or any
``HANDOFF_DATABASE``; at the release 1.5 commit, release 1.5's
``$(METAL)/6_final.odb`` and release 1.4's with ``HANDOFF_RELEASE=1.4``) and the
merged GDS into build/handoff/, and reads each one back with the tool that
uses it. Each session runs on 4 threads (``HANDOFF_THREADS``). A second run
of the slow corner and of the abstract gave byte-identical Liberty, SPEF,
LEF and netlists (release 1.0). The figures below are release 1.2's, from
``make handoff`` after the release 1.2 closing run's ``make signoff``
(commit 0f101f9) on the same clean checkout and its database (6 min 23 s,
beside the release run). It ends in a failure, which stands as a listed
miss (below); ``make -k handoff`` ran every other read-back, and they
pass: 53 passed, 1 failed. Releases 1.0 and 1.1 ended in ``54 passed, 0
failed`` (their views are built at commit c93cdd5).

Release 1.8
-----------

``make handoff`` writes the release 1.8 views from the final database into
build/handoff. It ran on 4 threads in the build of clock trim trial 7
(runs/clock_tree.rst), whose final DEF is byte-identical to that of the
release 1.8 closing run (396848b), after that run's flow, and took 165 s:
``60 passed, 0 failed``. Its LEF is byte-identical to release 1.7's
(written in the 75 um cluster trial's build), since the trim moves no pin
or obstruction. The GDS and netlist read-backs found the database's
254,626 instances and 50,428 nets (254,116 and 50,244 in release 1.7). The SDC read-backs (slack on the netlist and the written SDC, with
the router's reading of the source constraints in parentheses):

.. list-table::
   :header-rows: 1

   * - view
     - setup (ns)
     - hold (ns)
   * - ``cma_eq_func.sdc``
     - +2.6534 (+2.6527)
     - +0.4524 (+0.4527)
   * - ``cma_eq_90_func.sdc``
     - +0.4314 (+0.4307)
     - +0.4524 (+0.4527)
   * - ``cma_eq_shift.sdc``
     - +18.8027 (+18.8035)
     - +0.4524 (+0.4527)

The timing models agree with the flat netlist within 0.0070 ns at ss,
0.0027 ns at tt and 0.0014 ns at ff over 644 port slacks each.

Release 1.7
-----------

``make handoff`` writes the release 1.7 views from the final database into
build/handoff, with the LEF of the 1.6 outline. It ran on 4 threads in the
build of the 75 um cluster trial, whose final DEF is byte-identical to
that of the release 1.7 closing run (73fd65e), beside that run's sign-off,
and took 3 min 13 s: ``60 passed, 0 failed``.

The LEF read-back gives a BLOCK with 178 pins, 176 signal pins on met2 and
met3 in their places, and antenna areas on every input and output. The
notch pins and the ``sym_*`` pins stand where release 1.6 had them; the
``ahb_*``, clock, reset and scan pins moved within their regions on the
south edge (integration notes, Releases). The GDS and netlist read-backs
found the database's 254,116 instances and 50,244 nets. The SDC
read-backs (slack on the netlist and the written SDC, with the router's
reading of the source constraints in parentheses):

.. list-table::
   :header-rows: 1

   * - view
     - setup (ns)
     - hold (ns)
   * - ``cma_eq_func.sdc``
     - +2.7618 (+2.7618)
     - +0.3246 (+0.3255)
   * - ``cma_eq_90_func.sdc``
     - +0.5398 (+0.5398)
     - +0.3246 (+0.3255)
   * - ``cma_eq_shift.sdc``
     - +18.7739 (+18.7747)
     - +0.3246 (+0.3255)

The timing models agree with the flat netlist within 0.0062 ns at ss,
0.0027 ns at tt and 0.0014 ns at ff over 644 port slacks each.

Release 1.6
-----------

``make handoff`` writes the release 1.6 views, with a new LEF for the new
outline, from the final database into build/handoff. It ran on 4 threads,
beside the closing run's flow, in a working build of the same scripts whose
final DEF is byte-identical to that of the release 1.6 closing run, and
took 6 min 29 s: ``60 passed, 0 failed``.

The LEF read-back gives a BLOCK of 2385.56 x 2282.08 um, 178 pins (176
signal pins on met2 and met3 in their places, VDD with 79 met4 and 18 met5
shapes, VSS with 80 and 20), antenna areas on every input and output, and
obstructions on li1 and met1 to met4 of 3,803,897 um2 in two boxes each,
the L itself, with 43 met5 obstructions and no shape outside the L. The
GDS and netlist read-backs found the database's 250,427 instances (397,043
in 1.4 and 1.5; the smaller core holds fewer fill cells) and 48,389 nets.
The SDC read-backs (slack on the netlist and the written SDC, with the
router's reading of the source constraints in parentheses):

.. list-table::
   :header-rows: 1

   * - view
     - setup (ns)
     - hold (ns)
   * - ``cma_eq_func.sdc``
     - +2.8949 (+2.8942)
     - +0.3800 (+0.3800)
   * - ``cma_eq_90_func.sdc``
     - +0.6729 (+0.6722)
     - +0.3800 (+0.3800)
   * - ``cma_eq_shift.sdc``
     - +18.4643 (+18.4625)
     - +0.3800 (+0.3800)

The timing models agree with the flat netlist within 0.0061 ns at ss,
0.0026 ns at tt and 0.0013 ns at ff over 644 port slacks each, so the 45 ps
of pessimism that release 1.5's model had on ``ahb_addr[5]`` is gone with
the decode now synthesized with the rest.

Release 1.5
-----------

``make handoff`` writes the release 1.5 views from the ECO database
(``$(METAL)/6_final.odb``) and the ECO's merged GDS into build/handoff, and
``make handoff HANDOFF_RELEASE=1.4`` the release 1.4 views from the final
database into build/handoff-1.4. Both ran on 4 threads in the build of a
clean checkout of commit c7fadfe whose final DEF of each release is
byte-identical to that of the c7fadfe closing run (the build's own
sign-off was cut short by a stop of the session, so the closing run was
made again on a second clean checkout). Release 1.5 took 6 min 28 s and
ended in ``60 passed, 0 failed``; release 1.4 took 6 min 54 s and ended in
``60 passed, 0 failed``.

The 1.5 netlist read-back found 397,043 instances, as in 1.4, and 47,251
nets against 47,242: the nine new nets of the decode. The SDC read-backs
give the same slacks as in 1.4 (``cma_eq_func.sdc`` +2.9921 ns setup,
``cma_eq_90_func.sdc`` +0.7701 ns, ``cma_eq_shift.sdc`` +18.3332 ns, hold
+0.4757 ns, each within 1.3 ps of the router's reading). The timing
models agree with the flat netlist as in 1.4 above it (0.0124, 0.0045 and
0.0016 ns at ss, tt and ff). Below it the 1.5 model reads up to 0.0453 ns
less slack at tt and 0.0257 ns at ff, on the setup of ``ahb_addr[5]``,
whose input now feeds the decode's spares (1.4: 0.0032 and 0.0013 ns), so
the model is the more pessimistic there.

Release 1.4
-----------

Release 1.4 writes the same views as release 1.3, now with the 105 spare
groups in the netlists, the abstract's obstructions and the GDS. ``make
handoff`` after the release 1.4 closing run (clean checkout of commit
1845f50, its database; 11 min 27 s, beside the two release runs) ended in
``60 passed, 0 failed``. The netlist read-back found the database's 397,043
instances and 47,242 nets, the spare cells among them. The SDC read-backs
(slack on the netlist and the written SDC, with the router's reading of
the source constraints in parentheses):

.. list-table::
   :header-rows: 1

   * - view
     - setup (ns)
     - hold (ns)
   * - ``cma_eq_func.sdc``
     - +2.9921 (+2.9909)
     - +0.4757 (+0.4761)
   * - ``cma_eq_90_func.sdc``
     - +0.7701 (+0.7689)
     - +0.4757 (+0.4761)
   * - ``cma_eq_shift.sdc``
     - +18.3332 (+18.3345)
     - +0.4757 (+0.4761)

The timing models agree with the flat netlist within 0.0124 ns at ss,
0.0045 ns at tt and 0.0016 ns at ff.

Release 1.3
-----------

Release 1.3 writes one functional SDC for each grade, ``cma_eq_func.sdc``
at 13.333 ns and ``cma_eq_90_func.sdc`` at 11.111 ns, beside the shift
SDC, and reads each back. ``make handoff`` after the release 1.3 closing
run (clean checkout of commit e65d19f, its database; 6 min 14 s, beside
the two release runs) ended in ``60 passed, 0 failed``. The SDC read-backs
(slack on the netlist and the written SDC, with the router's reading of
the source constraints in parentheses):

.. list-table::
   :header-rows: 1

   * - view
     - setup (ns)
     - hold (ns)
   * - ``cma_eq_func.sdc``
     - +2.8596 (+2.8579)
     - +0.4394 (+0.4396)
   * - ``cma_eq_90_func.sdc``
     - +0.6376 (+0.6359)
     - +0.4394 (+0.4396)
   * - ``cma_eq_shift.sdc``
     - +18.9956 (+18.9962)
     - +0.4394 (+0.4396)

The shift read-back passes on this layout: its worst shift path no longer
runs through the reset synchronizer's multiplexer whose held select the
two timers treat differently (see the release 1.2 figures below). That difference in the
timers is still there, so a later layout whose worst shift path runs
through that multiplexer can miss the bound again. The timing models serve
both grades, since their arcs do not depend on the period. The sections
below are release 1.2's.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - file
     - written by
   * - GDS, cells and SRAMs merged, pin shapes drawn as metal
     - ``cma_eq.gds`` (99 MB)
     - a copy of build/flow/final.gds
   * - abstract
     - ``cma_eq.lef``
     - the router's abstract, with obstructions and supply pins replaced (below)
   * - netlist without and with supply pins
     - ``cma_eq.v``, ``cma_eq.pg.v``
     - ``write_verilog``, fill and tap cells included
   * - timing model of the ``func`` mode
     - ``cma_eq_ss_100C_1v60.lib``, ``cma_eq_tt_025C_1v80.lib``, ``cma_eq_ff_n40C_1v95.lib``
     - ``write_timing_model``, one router session for each corner
   * - parasitics
     - ``cma_eq_<corner>.spef`` for the same three corners
     - the flow's extraction (max rules at ss, nom at tt, min at ff, with the kit's via resistances)
   * - constraints
     - ``cma_eq_func.sdc``, ``cma_eq_shift.sdc``
     - ``write_sdc`` after reading constraints/cma_eq.sdc in the mode with the clock tree built

Each timing model comes from a session that holds its corner alone, with
that corner's extracted parasitics and the ``func`` constraints less the
``set_driving_cell`` line, so that the chip's driver is not counted twice.
The SDCs are what the timer holds after reading the block's constraints with
the clock tree built. Port delays therefore count from a ``-reference_pin``
at the registers' mean clock arrival, and the driving cell and the 10 fF
load stay in, as sign-off timed the block.

Abstract
--------

The router's ``write_abstract_lef -bloat_occupied_layers`` gives each pin
on its layer and place with its antenna data. Its obstructions, however,
cover the whole bounding box on all layers from nwell to met5, notch
included, and its supply pins carry only the met4 straps. The notch holds
the channelizer's output buffer, and the ``ch_*`` pins on its two inner
edges can only be reached from inside it. Obstructions over the notch would
make those 31 pins unreachable, so the notch stays open. The technology LEF
has no OVERLAP layer, so no polygon outline can be given either. The LEF
SIZE is the bounding box. Obstructions on li1 and met1 to met4 cover the L
exactly, as two rectangles. On met5 the block's straps over the SRAMs join
the VDD and VSS pins, and obstructions fill the rest of each SRAM's strap
area, kept one met5 spacing (1.6 um) off the straps. The chip's straps on
the same tracks then overlap the block's straps of the same net, and no
other chip met5 can cross an SRAM.

.. list-table::
   :header-rows: 1

   * - abstract
     - router's
     - handed off
   * - obstructions, li1 and met1 to met4
     - bounding box, notch included
     - the L, 4,920,425 um2 each
   * - obstructions, nwell, pwell, met5
     - bounding box
     - 45 bands over the SRAMs, on met5 only
   * - VDD, VSS pin shapes
     - 83 met4 each
     - 83 met4 and 20 met5 each

The block's met5 straps put VSS on y = 50 + 100k um and VDD on
y = 100 + 100k um. The integration notes (Power) first gave the two nets the
other way round, and were corrected; the abstract follows the layout.

Read-back
---------

.. list-table::
   :header-rows: 1

   * - view
     - read by
     - figures (database in brackets)
   * - LEF
     - the router, after the kit's technology LEF
     - BLOCK 2571.4 x 2551.36 um, 178 pins (178), 176 signal pins on met2 and met3 at their database
       boxes, obstructions on li1 and met1 to met5, none outside the L, met5 obstructions clear of the
       straps, gate area on 99 pins and diffusion area on 153, none missing
   * - netlist
     - the router (LEF, ``read_verilog``, ``link_design``)
     - 396,380 instances (396,380) in 211 cells, all counts equal, 176 ports, 46,170 nets,
       170,235 connected pins (170,235)
   * - netlist with supplies
     - the router
     - the same, with 178 ports, 46,172 nets and 1,503,332 supply pins (1,503,332)
   * - GDS
     - KLayout
     - one top cell ``cma_eq``, 2571.400 x 2551.360 um at the origin, no empty cell among 384,
       396,380 placements in 211 cells (each count equal), 176 port labels inside their pins,
       each pin covered by drawn metal
   * - SPEF, each corner
     - OpenSTA, onto the netlist
     - 46,173 nets, no driver with a load unannotated or partly annotated, 483 drivers without a
       load (unused SRAM read port 1, carry outputs, tie and antenna load cells)
   * - Liberty, each corner
     - OpenSTA, in a wrapper with the netlist's ports
     - nominal PVT as named (100 C 1.60 V, 25 C 1.80 V, -40 C 1.95 V), 176 of 176 ports on model pins
   * - SDC, each mode
     - OpenSTA, onto the netlist with the ss parasitics
     - both clocks at the mode's period and propagated, ``check_setup`` as for the source constraints
       (resets bounded by ``set_max_delay`` without input delay, the SRAMs' unused clk1),
       worst slack as the router read the source

The SDC read-back gave these slacks at ss, with the router's reading of the
source constraints in brackets:

.. list-table::
   :header-rows: 1

   * - mode
     - setup (ns)
     - hold (ns)
   * - func
     - +1.6554 (+1.6556)
     - +0.5406 (+0.5412)
   * - shift
     - +17.3989 (+17.4140), FAIL
     - +0.5406 (+0.5412)

The shift setup read-back misses its 10 ps bound by 5 ps. Both timers
report the same worst path, the recovery check from ``core_rst_n`` through
the reset synchronizer's ``test_mode`` multiplexer (``_33087_``,
sky130_fd_sc_hd__mux2i_1) to the reset pins of the tap store's written
flags, which release 1.2's larger reset tree made the worst shift path. The
two readings part at that multiplexer's output: the router takes its slew
from the data input alone (97 ps), while OpenSTA also merges the slew of the
arc from ``S``, which ``set_case_analysis 1`` holds on ``test_mode`` in both
readings (``report_dcalc`` gives that arc's driver slew as 126 ps), and the
15 ps stay to the endpoint. The written SDC holds the same case analysis
as the source, so the difference lies in the timers, not in the view; the
read-back is left as it is and fails. The chip reading the shift SDC sees
its timer's figure, 15 ps on a slack of 17.4 ns.

The SPEF is the router's extraction with the kit's rules. With it the worst
``func`` setup slack at ss is +1.655 ns, where sign-off's extraction read
+1.768 ns, so timing on the handed-off parasitics is pessimistic against
sign-off (runs/correlation.rst).

In release 1.0, each corner session printed the block's worst slack under the hand-off
constraints, which leave out the input driving cell: setup +1.360, +4.116
and +4.925 ns and hold +0.047, -0.026 and -0.010 ns at ss, tt and ff. Sign-off,
with the driver, reads +0.097 ns of hold at ff. The short hold paths in those
sessions run from the channel inputs into the stager's input registers
(``u_core.u_stager.in_entry``, 26 ps short at tt), whose input transition is
ideal without the driver. The models' hold arcs carry that requirement at
the ``ch_*`` ports to the chip, which supplies the driver.

Timing model against the flat netlist
-------------------------------------

For each corner, the flat netlist with its SPEF and the model in a wrapper
are timed alike in OpenSTA 3.1.0 (scripts/handoff/ports.sdc): both clocks ideal at
their ports, each data port at delay 0 against its clock, the block's 5%
derates, ``test_mode`` and ``scan_en`` at 0, no hold check from the resets
and no check to ``scan_out``. The worst setup and hold slack from each input
and to each output are compared, which covers the checks at the port
registers and the clock-to-output delay, at 0 ns input slew with 10 fF loads
and at 0.5 ns with 50 fF. The model may read at most 20 ps more slack than
the flat netlist and at most 50 ps less. The first bound was 10 ps; on the
closing layout the ss model read 13.7 ps above the flat netlist on
``ch_i[3]``, which is the difference between the router's delay calculation,
from which the model is written, and OpenSTA's (up to 29 ps on one cell in
the first layout). The bound is now 20 ps, and the integration notes ask the
chip for that margin at the block's ports.

.. list-table::
   :header-rows: 1

   * - corner
     - slacks
     - model above flat, worst
     - model below flat, worst
   * - ss_100C_1v60
     - 644
     - 5.0 ps (``ch_i[5]`` setup)
     - 4.5 ps (``sym_tag[1]`` setup)
   * - tt_025C_1v80
     - 644
     - 1.3 ps (``ch_tag[6]`` setup)
     - 2.4 ps (``sym_tag[3]`` hold)
   * - ff_n40C_1v95
     - 644
     - 0.6 ps (``ch_tag[6]`` setup)
     - 1.9 ps (``sym_i[3]`` setup)

Each model keeps the clock-to-output of its corner. In the first layout the
largest differences were on the hold of ``ahb_ready``, ``ahb_sel`` and
``ahb_trans[1]`` (30, 15 and 9 ps pessimistic at ss, tt and ff), where one
``a22o_1`` reads 29 ps faster in the router than in OpenSTA on the early
path; in the closing layout the worst lie on the channel inputs and stay
within 14 ps.

The model's setup and hold arcs carry the block's derates, and its delay
arcs do not. A model written without derates has the same clock-to-output
tables, within rounding, but other check tables. The comparison above
therefore applies the 5% cell derate in the wrapper too, as the chip will
for any cell.

Two comparisons were set up wrongly at first. With the loads changed after
the SPEF was read, the flat netlist read up to 205 ps more setup slack at
50 fF than the model (``ch_ready``), because the timer keeps the old load
until the parasitics are read again. The flat session now reads them again
for each load, and ``ch_ready`` agrees within 2 ps. With the block's
``set_max_delay -ignore_clock_latency`` on the reset pins in both, the
model read 3.39 ns more slack on ``core_rst_n``, which is the clock latency
that the model folds into its reset arc. The resets are now compared as
recovery checks on their clocks.

Checks on bad inputs
--------------------

Each read-back was run once on a damaged copy of the first layout's views
and failed:

.. list-table::
   :header-rows: 1

   * - view
     - damage
     - result
   * - LEF
     - met3 obstruction over the notch, ``ch_i[0]`` moved 5 um, gate area of ``ahb_addr[0]`` removed
     - FAIL on placement (175 of 176), antenna (1 missing), met3 area and shapes outside the L
   * - netlist
     - one ``inv_2`` removed
     - FAIL on instances and connected pins (one instance and two pins below the database's counts)
   * - GDS
     - one ``inv_2`` placement and the ``ahb_addr[0]`` label removed
     - FAIL on instances and port labels (175 of 176)
   * - SPEF
     - one net's parasitics removed
     - FAIL, 1 driver unannotated
   * - Liberty
     - the ss model under the tt name
     - FAIL, 100 C 1.60 V for 25 C 1.80 V
   * - Liberty
     - ``ch_ready`` delay tables raised by 50 ps
     - FAIL, 54.7 ps below the flat netlist in setup and 46.6 ps above in hold
   * - SDC
     - ``hclk`` at 25 ns, input delays of ``ch_sob`` removed
     - FAIL on the period and on ``check_setup`` (3 inputs without delay)

The first full run also failed, on the typical model's temperature: the
check read ``025`` in the file name as an octal number. It now reads it as
decimal.

Not checked
-----------

- No chip has yet placed or routed the abstract. Access to the ``ch_*`` pins
  from the notch and the chip's met5 over the block's straps are untried.
  Placers are expected to take the SIZE box as the block's area, so the
  notch may take cells only where the chip places them there itself.
- The models' pulse-width, minimum-period and insertion-delay arcs were not
  compared. Their ``scan_out`` arcs stay in, because the writer leaves out
  exceptions with ``-to``, so the chip must keep the ``func`` false path to
  ``scan_out``. There is no model of the ``shift`` mode.
- Ports were compared at two slews and loads only, with clocks of zero slew.
- The SDCs were read at ss only, and the SPEF values were not compared with
  sign-off's extraction. In release 1.2 the shift SDC's setup read-back
  fails by 5 ps over its bound, from the timers' treatment of a constant
  multiplexer select (above).
- The netlists were not simulated, and the GDS was not run through DRC or
  LVS again (it is the signed-off file).
- The SRAMs have a typical view only, so every figure through them is an
  estimate.
