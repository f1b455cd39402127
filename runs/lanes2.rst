Two-lane build in simulation
============================

The block is built at four lanes, and the specification supports two. At
``LANES`` = 2 a symbol issues as eight groups, the symbol period is eight
cycles, and each lane holds eight taps in four banks. The block then serves
64 carriers at 128 ksym/s each. The two-lane testbench
(``cma_eq_lanes2_tb``) puts ``cma_eq`` and the main testbench's bench module
together at two lanes, so that every bench run is checked against the
reference model at that lane count. At two lanes the bench expects a block
period of 128 cycles, a latency of at most 24 cycles, and 27 for symbol 0 of
a block that follows its own carrier.

Both entry points run the twelve bench runs of the main testbench with seed
1 and a 13.333 ns clock, and judge each by its exit status, by the absence
of failure lines and by a last line of ``BENCH PASS``::

   make lanes2-sim
   make lanes2

``make lanes2-sim`` runs them on the simulator of the tool layer, in four
states, compiling for each run. ``make lanes2`` builds the same files once
with Verilator and runs them in two states with random start values.

Results
-------

Both targets passed every run on the frozen RTL, and again after the AHB
slave's change for transfers during its reset release, with the bench's new
first-cycle accesses (``make lanes2-sim`` 12 of 12, ``make lanes2`` 12 of
12). The run times below come
from a second pass of the same commands, run by hand one at a time. The
simulator's times include its compile, and the Verilator build itself took
about two minutes. The whole of ``make lanes2-sim`` took 7 s and
``make lanes2`` 2 min 10 s with its build.

.. list-table::
   :header-rows: 1

   * - run
     - symbols checked
     - worst latency (cycles)
     - simulator
     - time (s)
     - Verilator
     - time (s)
   * - workload
     - 3,072
     - 20
     - pass
     - 0.6
     - pass
     - 0.9
   * - sui
     - 2,688
     - 20
     - pass
     - 0.6
     - pass
     - 0.8
   * - gaps
     - 640
     - 20
     - pass
     - 0.5
     - pass
     - 0.2
   * - stall
     - 640
     - not measured
     - pass
     - 0.5
     - pass
     - 0.7
   * - back_to_back
     - 1,488
     - 24
     - pass
     - 0.5
     - pass
     - 0.5
   * - malformed
     - 249
     - 24
     - pass
     - 0.5
     - pass
     - 0.2
   * - ahb_live
     - 416
     - 24
     - pass
     - 0.4
     - pass
     - 0.2
   * - kept_writes
     - 2,528
     - not measured
     - pass
     - 0.5
     - pass
     - 1.3
   * - registers
     - 112
     - 20
     - pass
     - 0.5
     - pass
     - 1.5
   * - reset_core
     - 2,865
     - 20
     - pass
     - 0.9
     - pass
     - 1.8
   * - reset_ahb
     - 768
     - 20
     - pass
     - 0.4
     - pass
     - 0.2
   * - reset_both
     - 2,827
     - 20
     - pass
     - 0.8
     - pass
     - 1.7

The two simulators agree on every run summary (blocks, symbols checked,
AHB transfers and worst latency). The workload run gives 146.5 ksym/s for
each of its 64 carriers and a worst latency of 2.5 symbol periods, against
130.2 ksym/s and 3.0 at four lanes. The bench does not measure latency in
the stall and kept-writes runs at either lane count.

Damaged input
-------------

``make lanes2-sim`` was run once with a copy of the dither LFSR whose
feedback constant was 16'hB401 in place of 16'hB400, given through
``LANES2_RTL`` and a scratch ``LANES2_DIR``. Every run failed, and the
target with them. The workload run's first lines::

   BENCH FAIL symbol mismatch carrier 2 block 2 (carrier's block 0) k 12: expected tag 2 (-188, 245), got tag 2 (-187, 245) (24039.4 ns, core cycle 1803)
   BENCH FAIL symbol mismatch carrier 4 block 4 (carrier's block 0) k 10: expected tag 4 (-80, 230), got tag 4 (-81, 230) (27239.3 ns, core cycle 2043)

The damaged dither only changes how a tap step rounds, so the first output
that differs comes several symbols into a carrier's first block. ``make
lanes2`` was not run on this copy.

Not covered
-----------

The two-lane build was simulated at RTL only. It was not synthesized,
placed or checked for equivalence, and neither coverage nor mutants were
measured at two lanes.
