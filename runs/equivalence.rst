Equivalence of the placed netlist
=================================

The netlist of global placement, with scan flops swapped in and stitched,
buffers removed and added and cells resized, is proved equal to the RTL in
functional mode (scan enable held low, scan outputs left out of both).

The first job gave both clocks, no reset and the plain treatment of the
RTL's unknown values. It ran 11 minutes on 8 threads and ended without an
answer::

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the
   reset, which may be core_rst_n=0, hresetn=0

Pairing the registers one to one by name ended after 53 s on a difference
that rests on an unknown value of the RTL: reads past the end of three-entry
arrays in the tap store control and the lanes give x in simulation and any
value in a netlist::

   Verdict: INCONCLUSIVE (exit 2): golden-x a difference at _4319_[3]:data rests on an open bit of the golden

Naming both resets (held four cycles) in the free-register mode still ran
out of its 861 s budget, as registers without a reset start anywhere. With
both resets, those registers allowed any value after the reset, and the
RTL's unknown values allowed to take any value, the proof closed in 16 s:

.. list-table::
   :header-rows: 1

   * - job
     - time
     - verdict
   * - two clocks, no reset
     - 11 min
     - inconclusive, no relation found
   * - registers paired
     - 53 s
     - inconclusive, rests on an x of the RTL
   * - resets named
     - 15 min
     - inconclusive, budget spent
   * - resets, registers without reset free after it, x as don't care
     - 16 s
     - equivalent

The last job is the one that ``make equivalence`` runs. It leaves out
glitches on clocks and resets and the crossings, which sign-off's crossing
check judges, and scan-mode behaviour, which the shift simulation covers.
The unknown values in the RTL should be removed (arrays of four entries, or
an index that cannot pass the end); the proof could then drop the
don't-care setting.
