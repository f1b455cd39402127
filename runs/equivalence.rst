Equivalence of the placed netlist
=================================

The netlist of global placement, with scan flops swapped in and stitched,
buffers removed and added and cells resized, is proved equal to the RTL in
functional mode (scan enable held low, scan outputs left out of both).
``make equivalence`` runs the proof after the flow through global
placement. Both resets are held for four cycles at the start, registers
that no reset sets may take any value after it, and every unknown value of
the RTL must agree with the netlist whatever value it takes.

Earlier jobs
------------

The first jobs found no proof. With both clocks, no reset and the plain
treatment of unknown values the proof ran 11 minutes on 8 threads without
an answer. Pairing the registers one to one by name ended after 53 s on a
difference that rested on an unknown bit of the RTL. Naming both resets in
the free-register mode spent the whole 861 s budget. With both resets,
registers without reset free after it and the RTL's unknown values taken
as don't care, the proof closed in 16 s, and ``make equivalence`` ran that
job until this change.

Unknown values of the RTL
-------------------------

The don't-care treatment was put down to reads past the end of the
three-entry tap-set arrays in the tap store control and the lanes. That
cause does not hold for the frozen RTL (commit 9da6ec3), on which every job
below ran. Both units read the active, next and retiring sets through a
loop that compares the set pointer with each set, or through one-hot select
registers, so a pointer value of 3 reads zero. Synthesis at four lanes
reports no read that can pass the end of an array, and neither does the
reference netlist of the proof at four or at two lanes. The only unknown
values in the reference are the default arms of if and else-if chains whose
registers hold when no arm applies (the tap access counter and busy flag,
the context bank counter, the output registers and the AHB slave's settle
counter), and the proof closes with them held to the netlist. The reference
of the earlier paired job was not kept, so the bit that it named could not
be traced.

No RTL change was needed. The job now holds unknown values of the RTL to
the netlist, and the proof still closes:

.. list-table::
   :header-rows: 1

   * - job
     - proof time
     - result
   * - resets, registers without reset free after it, x as don't care (before)
     - 15 s (16 s in the earlier run)
     - equivalent
   * - the same with x held to the netlist (after, ``make equivalence``)
     - 19 s
     - equivalent
   * - registers paired by name, no reset, x held to the netlist
     - 46 s
     - equivalent

All three ran on 8 threads on the same placed netlist, made from the
synthesis of 36,678 cells (6,612 registers). The times are the proof's own
wall time. The whole ``make equivalence``, with the flow stages from the
synthesized netlist through global placement, took 67 s. The proof compares
832 points, the 67 outputs and 513 SRAM pins among them.

The paired job needs neither the reset nor free registers and makes the
stronger claim. The target runs the reset job.

Damaged inputs
--------------

The new job was run by hand on damaged copies in scratch folders of the
build, and it failed on each (any result but equivalent fails the target):

.. list-table::
   :header-rows: 1

   * - damaged input
     - job
     - time
     - result
   * - one XOR gate of the placed netlist made an XNOR (cell ``_33224_``, on the issue symbol count)
     - reset
     - 53 s
     - not equivalent, ``ch_ready`` differs
   * - an RTL copy whose tap store control reads the active set by index from its three-entry arrays
     - reset
     - 892 s
     - no answer, the 900 s budget spent without a relation between the registers
   * - the same RTL copy
     - registers paired
     - 130 s
     - no answer, a difference rests on an unknown bit of the RTL

Synthesis of that RTL copy reported the three reads (``set_valid``,
``set_tag`` and ``written``) that can pass the end. A read past the end
that only the reset rules out therefore ends the proof without an answer.

What the proof leaves out
-------------------------

- Glitches on clocks and resets, and the crossings between ``clk_core`` and
  ``hclk``, which the crossing check of sign-off judges.
- Scan mode and the scan outputs, which the shift simulation covers.
- Power-up before the reset, and the value that a register without reset
  holds before its first load.
- The SRAM contents, since the nine macros are compared at their pins alone.
- The tap cells, which are ignored.
- Everything after global placement: the clock tree, hold repair, routing
  and the clock-slew ECO.

The AHB slave was proved as frozen, and a change to it needs the proof run
again. The earlier jobs were not run again, and the job with x as don't care
was not run on the damaged RTL copy.
