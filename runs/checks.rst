Checks seen to fail
===================

Each of the project's own checks was run once on a damaged copy of a good
input, in a scratch folder of the build, and failed as it should. The good
inputs pass.

Withdrawn macro
---------------

One SRAM of the placed DEF and of the synthesized netlist was renamed to
sky130_sram_2kbyte_1rw1r_32x512_8. The check found both, and a missing file
fails too::

   check_withdrawn: build/flow/bad/withdrawn.def:72061 names sky130_sram_2kbyte_1rw1r_32x512_8
   check_withdrawn: build/flow/bad/missing.v cannot be read

Linking that netlist against the kit lists stops, since no list holds the
macro: the link names instance g_tap_bank[0].u_bank.u_sram and reports its
LEF master sky130_sram_2kbyte_1rw1r_32x512_8 as not found (the line is in
tools/log_excerpts.rst).

Flow failure conditions
-----------------------

A copy of the global placement had bank 0 unfixed and moved into the notch,
and one cell's power pin disconnected::

   FAIL: macro g_tap_bank\[0\].u_bank.u_sram is PLACED
   FAIL: macro g_tap_bank\[0\].u_bank.u_sram lies in the notch
   FAIL: supply pin _33187_/VPWR is not on a POWER net
   check_flow: 3 failures in func mode

The constraints with one more line naming a port that does not exist, and
without the symbol outputs' delays::

   FAIL: constraint: port 'sym_data' not found (full line in tools/log_excerpts.rst)
   FAIL: constraint: set_false_path does nothing, one of its lists is empty
   FAIL: check_setup in func mode: There are 32 unconstrained endpoints.: sym_i[0]

The grid check runs in the flow itself, after the grid is built
(check_power_grid on both supplies).

Floorplan and scan targets
--------------------------

The same damaged copy against the floorplan script::

   FAIL: bank 0 is R0, not MY
   FAIL: bank 0 lies outside its leg
   FAIL: bank 0 is not flush with the core's outer edges
   FAIL: bank 0's top edge lies 0.10 um above a 6.9 um routing cell line
   FAIL: met5 of VDD at 14.88 2499.2 um lies beyond the SRAMs
   check_floorplan: 12 failures

Its chain tracing first failed on the good layout too, because it did not
follow the repair's buffer and inverter cells (``bufbuf``, ``bufinv``); the
list of cells it follows was widened until all 6,612 scan flops were found
on their chains.

Release 1.6 outline. ``make check-floorplan-faults``, part of
``make check-floorplan`` and so of CI, writes two copies of the 1.6
floorplan database and runs the starting check on each; each must fail on
its own fault, and the target fails otherwise. The notch moved 100 um
north-east, with the die grown so that the notch keeps its size, and a
third of the standard cells removed::

   FAIL: the die is (0.00 0.00 0.00 2382.08 1199.86 2382.08 1199.86 1106.40 2485.56 1106.40 2485.56 0.00), not the outline's (0.00 0.00 2385.56 0.00 2385.56 1006.40 1099.86 1006.40 1099.86 2282.08 0.00 2282.08)
   FAIL: utilization at the floorplan is 54.7%, not 58.5% within 1.5 points

The floorplan stage's strap check (flow/macro_straps.tcl) stops the flow
where a kept met5 strap lies off the chip's tracks counted from the notch's
corner. Run again on the 1.6 floorplan database with the VDD track put
1 um higher in a scratch copy of flow/outline.tcl, it stopped::

   [ERROR FLW-0911] 38 met5 straps lie off the chip's tracks counted from the notch corner at y = 1006.4 um

and with the project's copy it passed (``VDD at 30.72 + k 100 um, VSS at
80.72 + k 100 um``).

The first final check of the 1.6 trial layout failed on the good layout
(``scan_en reaches ANTENNA_43/DIODE``): the router's antenna repair had put
a diode on a scan-enable net. A diode is a load, not logic, so the check
now counts diodes apart and still fails on any other cell that
``scan_en`` reaches.

The congestion record's two readers fail on a report line they cannot
read: the mouth report on a gcell whose capacity was blanked
(``congestion_mouths: FAIL, a bbox line without its capacity``) and the
picture on one whose congestion figure was (``congestion_map: FAIL, 63
bbox lines but 62 read with their congestion``).

The notch pins' order is checked on the final database too. With
``ch_valid`` moved 10 um north along the notch's west edge in a scratch
copy of the final database, the check fails::

   FAIL: port ch_valid is not on the notch's inner edges
   FAIL: port ch_valid lies 35.02 um along the notch's west edge, not 20.0 um
   check_floorplan: 2 failures

Telemetry counter proof
-----------------------

``make formal`` holds its own damaged copies: the patched
``context_control`` with the event added before the subtraction (once for
each count) and with ``short_blocks`` wrapping past 16'hFFFF. The target
fails unless each fails its own assertion, and they do (commit f5a86a4)::

   formal: patched prove PASS, successful proof by k-induction
   formal: patched cover PASS, 12 of 12 covers reached
   formal: reversed_full_scale prove FAIL on full_scale_next (required)
   formal: reversed_short prove FAIL on short_next (required)
   formal: unsaturated_short prove FAIL on short_next (required)

The target also failed when the proof tool could not run and when the
expected assertion's name was wrong. Taking the write out of the
``short_count`` clock gate's enable, by hand, failed ``short_next`` too.

Logical ECO netlist
-------------------

In a scratch copy of the logical ECO netlist's database, the cone gate
``eco_cell_34004_`` (a NAND2 in the ``short_count`` adder) was made a NOR2.
``make equivalence`` on that copy against the patched RTL failed (exit 2,
13 min). The proof saw paired registers differ in its runs but found no
port that showed the difference within its budget, so it ended without a
verdict rather than as not equivalent, and the target fails on that
(the tool's lines are in tools/log_excerpts.rst).

Macro clock proof
-----------------

``make formal`` also proves the bank wrapper's macro clock and holds a
damaged copy of ``sram_bank`` whose select register loads only on a
request. The target fails unless that copy fails ``macro_pulse`` in the
base case, and it does (commit 9d0c2cd, and every later run)::

   formal: rtl macro clock prove PASS, successful proof by k-induction
   formal: rtl macro clock cover PASS, 5 of 5 covers reached
   formal: gated_select prove FAIL on macro_pulse (required)

On scratch copies the target also failed on an RTL with the gated select,
with the proof depth cut to 2 (an undecided proof), with a checker that
does not elaborate, with the proof tool missing, with the wrong expected
assertion, with one cover too many demanded and with a sed edit that
matches nothing. By hand, the scan enable taken off the macro gate failed
``macro_scan``, a capture enable held high failed ``read_capture``, and a
gate enabled by the request itself (one edge early) and a select register
reset low each failed ``macro_pulse``.

SRAM bank clocks
----------------

``make bank-clocks`` was run on two scratch copies of the release 1.2 final
database: one with tap bank 3's SRAM instance removed, read with the
closing run's sign-off parasitics, and one with a capture register of the
context bank renamed, read with the kit's extraction. Each failed at its
first corner::

   bank_clocks: 8 SRAM banks in the database, 9 expected
   bank_clocks: u_context_bank has 31 read_data clock pins with an arrival at ss, 32 expected

Both ended with make's error, exit 2. The script also stops on a clock pin
whose arrival the timer does not give as a number, and make stops when a
corner's table does not hold nine banks.

Power by group
--------------

``make power-groups`` on a sign-off folder that does not exist, and on a
copy of the trial's folder with one line of the activity file replaced::

   power_groups: FAIL cannot read build/nothing/power/instances.tsv: [Errno 2] No such file or directory: 'build/nothing/power/instances.tsv'
   power_groups: FAIL activity/activity.tcl line 100 unread: set "::so::activity(x)" {garbage}

Both ended with make's error, exit 2.

Slack by unit and stage
-----------------------

``make speed-table`` on a sign-off folder that does not exist, on a copy of
the release 1.2 closing run's endpoint list with the slack of one setup row
replaced, and on a copy without its setup rows::

   stage_slack: FAIL cannot read build/nothing/timing/func/ss_100C_1v60/sta.tsv: [Errno 2] No such file or directory: 'build/nothing/timing/func/ss_100C_1v60/sta.tsv'
   stage_slack: FAIL build/speed/bad/timing/func/ss_100C_1v60/sta.tsv line 3619 unread: slack	max	setup	0	2.2x5	u_core.g_lane[0].u_lane.u_filter.complex_q[25]$_DFF_P_/D	u_core.g_lane[0].u_lane.u_filter.product_qi[1]$_DFF_P_/Q
   stage_slack: FAIL build/speed/empty/timing/func/ss_100C_1v60/sta.tsv holds no setup rows

Each ended with make's error, exit 2. The script also stopped on the same
row with its flag field replaced, on an endpoint whose clock it could not
find, and on the closing run's folder given as timed at 11.111 ns. An
endpoint renamed into a module that no stage names was counted under other
with that module.

Spare cells
-----------

``make spare-report-faults`` runs the spare report on two damaged copies of
the final database in every ``make signoff``. In the release 1.4 closing
run (commit 1845f50) it read, for the copy without group g051 and the copy
with that group's NAND input moved onto a logic net::

   spare_report: FAIL 300 logic cells lie beyond 150.0 um of a whole group, the furthest u_core.g_lane\[1\].u_lane.u_update.product_ii\[3\]$_DFF_P_ at 176.4 um
   spare_report: FAIL spare_g051_nand2/A is on _11205_, which is neither its tie nor open, and spare_g051_nand2 is on no used-spare list

The spare count check (scripts/spare_count.tcl), on the first copy of a
trial build whose final database is byte-identical to the closing run's,
stopped with exit 1::

   spare_count: FAIL at group: sky130_fd_sc_hd__a21oi_2 104 (placed 105), ... sky130_fd_sc_hd__xor2_1 104 (placed 105)

The scan chain trace (scripts/scan_chains.tcl) on a copy of that build's
final netlist with one spare flip-flop's clock moved from its tie onto
``clk_core`` counted it as a scan flip-flop on no chain, exit 1::

   scan_chains: 1 of 6678 scan flops are on no chain, such as spare_g000_flop
   SCAN FAIL: 1 fault in the chains of build/bad/spare_clocked.v

The floorplan check (scripts/check_floorplan.tcl) on a copy of that
build's final database with the same flip-flop's clock pin moved onto a
leaf net of the ``clk_core`` tree counted it among the scan flip-flops,
exit 1::

   chain spares: 104 spare flops with their clock tied low, on no chain
   FAIL: 6677 of 6678 scan flops are on a chain

Metal-only ECO (release 1.5)
----------------------------

``make signoff-1.5``, run by ``make signoff``, runs five checks of the ECO
on damaged copies. In the release 1.5 closing run (commit c7fadfe):

- The equivalence proof of a logical ECO netlist whose page multiplexer
  (``spare_g026_mux``) has its A0 and A1 inputs swapped ended without a
  proof of equality, as it must (``make equivalence-eco``); on the trial
  build it ended ``NOT-EQUIVALENT (exit 1)``, naming the malformed term's
  gate as the suspect.
- The DEF comparison of the 1.4 layout and a copy of the 1.5 DEF with one
  wire of the untouched net ``_00261_`` moved failed (``make eco-nets``)::

     eco_nets: FAIL, 1 untouched and 0 clock nets rerouted (touched 13, new 9, untouched 1, clock 0)

- The spare report on the ECO database with the used-spare list emptied
  failed on the used spares' pins, which are on logic nets
  (``make spare-report-1.5``).
- The mask list of the 1.5 GDS against a copy with one poly shape moved by
  0.5 um failed, and against a copy with one met1 wire moved and one via
  cut added passed (``make mask-list-fault``)::

     mask_list: FAIL, 1 layers changed, 1 not metal (poly.drawing 66/20)
     mask_list: PASS, 2 layers changed, all metal

  A copy with one standard cell moved by 0.5 um, made by hand on the trial
  build, failed on 18 base layers.

The patched bench (``make bench-1.5``) was run with the model and bench
patches on the release 1.4 RTL: ``registers``, ``reset_core``,
``reset_both`` and ``telemetry`` failed at both periods, with
``BENCH FAIL edge of the register map: write of unnamed word 00002400 not
ERROR`` and ``BENCH FAIL unnamed words during core reset: ERROR at unnamed
word 00002400 after 7 wait cycles, expected 1`` (doc/testbench.rst,
Unnamed addresses).

Two stops of the ECO stage were provoked on damaged inputs in a scratch
folder. The splice (scripts/eco_splice.py) with a net list that names a net
the scratch DEF lacks stopped with exit 1::

   eco_splice: FAIL, missing ['eco_no_such_net'], unrouted []

and the RTL patch, applied as make applies it (``patch -p1 -F0``) to a copy
whose context line in the slave's address phase was changed, stopped with
``1 out of 2 hunks FAILED``. The stage's stops on router markers on its own
nets and on a change of the cell count were not provoked.

SRAM pin slews
~~~~~~~~~~~~~~

``make macro-pin-slew-faults``, run by ``make signoff``, copies the fast
corner's sign-off parasitics, adds 1 pF at the pin of the first net that
reaches an ``addr0`` pin, and runs the check on the copy at ff in the
functional mode. It must fail on that pin, and the target fails
otherwise. On the release 1.6 layout (rebuilt from commit 7704d00, with
the parasitics of ``signoff run --only parasitics``)::

   pin g_tap_bank[0].u_bank.u_sram/addr0[1] net *36417 load_pf 1.0
   over g_tap_bank[0].u_bank.u_sram/addr0[1] rise 4.5065 fall 2.0402 driver rebuffer1446/Y sky130_fd_sc_hd__inv_2 fanout 1
   macro-pin-slew: FAIL, 1 pin slews over 0.15 ns, counted at each corner and mode

A missing parasitics folder and a pin count other than 180 each stopped
the check too (``no parasitics at ...``; ``180 address and mask pins on 9
macros, 181 expected``). The release 1.6 layout itself fails the check, on
a pin that a tie cell 400 um away drives (routing.rst, SRAM pin slews)::

   ss      func   180   0.1681    rise  1     g_tap_bank[7].u_bank.u_sram/addr1[0]  72
   macro-pin-slew: FAIL, 2 pin slews over 0.15 ns, counted at each corner and mode

Clock skew bound
~~~~~~~~~~~~~~~~

``make clock-report`` fails where ``clk_core`` at ss, in either mode, has
more skew than 0.3 ns or a sink later than 3.0 ns, or where a row is
missing. Run on the release 1.7 final database (the rebuild whose final
DEF is byte-identical to the 73fd65e closing run's) with sign-off's
parasitics of that release's release run, it fails on the skew in both
modes; its first version, with release 1.6's 0.319 ns as the bound (commit
b9fd722), failed there too::

   clock-report: FAIL, clk_core skew at ss in func mode 0.4743 ns, over 0.3
   clock-report: FAIL, clk_core skew at ss in shift mode 0.4743 ns, over 0.3

On the release 1.8 layout it passes (runs/signoff.txt). Copies of that
run's session reports, one with the latest ``clk_core`` sink at ss in the
functional mode set to 3.1 ns and one with its shift-mode row removed,
fail on both::

   clock-report: FAIL, clk_core latest sink at ss in func mode 3.1000 ns, over 3.0
   clock-report: FAIL, 1 clk_core rows at ss where func and shift are due

Start-up and lead-in
~~~~~~~~~~~~~~~~~~~~

The four-state start-up check (``make xprop``), which now judges every
control output from the first edge of its clock, fails on the release 1.6
RTL (commit 7704d00), where the check that judged from 30 ns passed::

   unknown AHB (ahb_readyout, ahb_resp) control output at 10.5 ns: x0
   XPROP FAIL: 2 unknown and 0 wrong in reset of 1251 samples

The bench's new tests fail on the same RTL at four and at two lanes, and
at both periods, in the three runs that hold them (doc/testbench.rst)::

   BENCH FAIL carrier 47 block 191 position 15 refused in the first cycle it was offered
   BENCH FAIL symbol mismatch carrier 110 block 27 (carrier's block 1) k 3: expected tag 110 (-166, 93), got tag 110 (-175, 94)
   BENCH FAIL ahb_readyout low while hresetn is low

At two lanes the first line reads ``carrier 46 block 101 position 14``.

Faults of one line
~~~~~~~~~~~~~~~~~~

The bench of commit b1926f8, through the sign-off command's design and
bench checks in Verilator, on copies of the RTL with one line changed
(testbench document, Faults of one line). A count of 15 that becomes 14
at a block's end in ``context_control`` fails ``ahb_live``, and
``ahb_resp`` left low when the core enters reset during a bridge request
in ``ahb_slave`` fails ``reset_core``; the other eleven runs pass on each
copy, at 13.333 and at 11.111 ns. At 13.333 ns::

   BENCH FAIL STATE after a block from a written count of 15 at BLOCKS 15: read 000e00d7 from 0000239c, expected 001000d7
   BENCH FAIL read with core reset 12.2 ns into it ended OKAY with 40000000, the word held 00050013

On the design every run passes at both periods, in Verilator, on the
simulator in four states (``make sim``, 13.333 ns) and at two lanes
(``make lanes2``).
