cma_eq testbench
================

The testbench drives every port of ``cma_eq`` and checks every output
against a bit-exact reference model. It is written from the specification
and the interface specification, and it never looks inside the design. The
same bench runs in Verilator for the sign-off command and in four states
on the simulator, and a second top runs it at two lanes.

Structure
---------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/cma_eq_tb.sv``
     - ``cma_eq_tb``, the top, which connects the design to ``cma_eq_bench``, the driver and checker of every port (parameter ``LANES``)
   * - ``tb/cma_model_pkg.sv``
     - the reference model: ``cma_model`` (the adaptation order, step control and register map), ``cma_stager`` (splits the accepted samples into blocks as the stager does, short blocks included) and ``cma_source`` (QPSK at two samples a symbol through one multipath profile)
   * - ``tests/cases/sui_profiles.svh``
     - the delays and powers of the SUI-1 to SUI-6 profiles, from "Adaptive equalization in FPGA for WiMax channels", section 3.5.4
   * - ``tests/lanes2_tb.sv``
     - the top at ``LANES`` = 2, which reuses ``cma_eq_bench``
   * - ``tests/xprop_tb.sv``
     - ``cma_eq_xprop_tb``, the four-state start-up check
   * - ``tb/models/``
     - simulation models of the SRAM macro and the clock-gate cell

``clk_core`` runs at the period given by ``+period_ns`` (13.333 ns by
default; the sign-off command gives 13.333 ns for ``cma_eq`` and
11.111 ns for ``cma_eq_90``) and ``hclk`` at 20 ns with a 3.7 ns offset, so the two clocks
drift against each other. The scan inputs and ``test_mode`` are held at 0.
The slave is alone on the bus, so ``ahb_ready`` follows ``ahb_readyout``.

Each run starts with both resets asserted, releases ``core_rst_n`` at
400 ns and ``hresetn`` 37 ns later, and then runs the test that
``+test=NAME`` selects. The outputs of a domain are judged once its reset
has been low for two clock edges.

Sample and symbol streams
~~~~~~~~~~~~~~~~~~~~~~~~~

A test plans a stream of samples, block by block, with the gaps that the
run asks for. Samples are offered at the falling edge of ``clk_core``, and
the cycle in which each sample is accepted is recorded. When a block's
``ch_sob`` sample is accepted, the block is run through the model at once,
so the model sees blocks and completed AHB writes in the order in which
the design accepts them. A block can also be held back behind a gate that
the test opens later, which places an AHB access exactly between two
blocks.

Every symbol is compared with the model's next symbol in tag, I and Q. The
bench also checks that ``sym_valid`` and the symbol stay unchanged until
the symbol is taken, that no symbol arrives which the model does not
expect, and that ``ch_ready`` and ``sym_valid`` are low from the asserting
edge of ``core_rst_n`` and ``ch_ready`` stays low for the 256 cycles of
the initialization.

Every run also checks the lead-in. Once a block has reached position 46,
each of positions 0 to 15 of the next block must be accepted in the first
cycle in which it is offered (specification, Issue and pacing). Position
15 of a block that follows a block of its own carrier may be held until
the fourth drain step after the last issue of the block before
(specification, Update side). The block before first shows its symbol 15
five cycles after that issue, so position 15 is judged only when it is
offered in that cycle or later. A block that follows a short block is not
judged, because the ports do not show when the padding ends, and neither
is a sample offered in the first 264 cycles after ``core_rst_n`` rises.

Where a run enables them, two timing checks apply:

- latency, from the acceptance of a symbol's newest sample (position
  2k + 15) to its first ``sym_valid`` cycle, at most 3G cycles (12 at four
  lanes).
- block period, 72 cycles between consecutive ``ch_sob`` acceptances at
  four lanes. At two lanes it is 16G cycles, and 2G more after a block that
  follows a block of its own carrier.

AHB-Lite master
~~~~~~~~~~~~~~~

The master drives single word transfers at the falling edge of ``hclk``,
each either after the previous response or pipelined into its data phase,
and holds ``ahb_wdata`` through the data phase. It checks the two-cycle
ERROR response, the zero-wait OKAY of IDLE, BUSY and unselected transfers,
known ``ahb_readyout``, ``ahb_resp`` and read data, and ``ahb_readyout``
high while ``hresetn`` is low, 0.1 ns after its fall and after every
``hclk`` edge until it rises. A transfer held for more than 4,000 wait
states fails. An OKAY write enters the model when its response ends, which
is the completion that the interface specification (Where requests meet)
orders against block acceptance. A transfer in flight when ``hresetn``
falls is recorded as abandoned, and its outcome is checked by the run.

A STATE write that completes while a full, adapting block of its carrier
is still running is stored over by that block's end state (interface
specification, Where requests meet), so the model keeps the end state and
drops the write. The bench takes such a block as running until its
position 46 is accepted, and as ended 3G + 8 cycles after it first shows
its symbol 15, which leaves a wide margin over the few cycles in which the
end state is stored. A STATE write that the slave takes between the two,
or that is in flight when a ``ch_sob`` of its carrier is accepted, fails
the run as a fault of the test.

Running
-------

.. list-table::
   :header-rows: 1

   * - command
     - runs
   * - ``signoff run signoff/cma_eq.toml --only lock,design,bench``
     - every run in Verilator at 13.333 ns, as continuous integration does
   * - ``signoff run signoff/cma_eq_90.toml --only lock,design,bench``
     - every run in Verilator at 11.111 ns, as continuous integration does
   * - ``make bench``
     - the same with coverage and mutants
   * - ``make sim``
     - every run on the simulator in four states, logs in ``build/sim``
   * - ``make lanes2``, ``make lanes2-sim``
     - every run at two lanes, in Verilator and on the simulator
   * - ``make xprop``
     - the four-state start-up check on the simulator

The runs are the ``bench.plusargs`` entries of design.json. A run passes
when its last line is ``BENCH PASS``. Each failed check prints a line
``BENCH FAIL`` with its text, the time and the ``clk_core`` cycle, and the
run stops after 20 of them (``+error_limit=N`` changes that). A watchdog
ends a run after 4 ms of simulated time. Each run takes under 2 s in
Verilator.

Runs
----

Every run compares every symbol with the model and ends by waiting for
the stream to drain and for every transfer to end.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - run
     - stimulus
     - checks beyond the symbols
   * - ``workload``
     - 128 carriers, each configured by AHB, three blocks each in turn, gapless, with the output always ready.
     - Block period and latency. Prints the figures below and fails below 128 ksym/s.
   * - ``sui``
     - Six carriers on the six SUI profiles, 28 blocks each, with ENTER 256, EXIT 512 and BLOCKS 2, so that every carrier reaches tracking.
     - STATE of each carrier against the model, tracking reached, mean dispersion of the last three blocks at most half that of the first, and every word of the carrier read back
   * - ``gaps``
     - Ten carriers, four rounds, random ``ch_valid`` gaps, most often before a block and before odd positions, which are the newest samples of symbols.
     - Latency.
   * - ``stall``
     - Eight carriers, five rounds, ``sym_ready`` low for spells of 20 to 400 cycles, and short input gaps in every other round.
     - Symbols only, since the stalls set the latency.
   * - ``lead_in``
     - Pauses before a block's position 14 or 15, below.
     - The lead-in check, and latency while the output runs.
   * - ``back_to_back``
     - Runs of blocks of one carrier in a fixed order, with and without gaps. One carrier's block end against its next ``ch_sob`` at 24 offsets. A block end held by the output (below).
     - Block period while gapless, latency, and every word of the carriers read back.
   * - ``malformed``
     - Blocks ended by ``ch_eob`` or by the next ``ch_sob`` at several positions, a late ``ch_sob`` in place of position 46, samples outside a block and blocks without ``ch_eob``.
     - Latency, and every word of the carriers read back.
   * - ``ahb_live``
     - Tap and CONFIG writes between blocks, while a set retires, on a live carrier and on a kept set. Freeze set during a block and cleared between blocks, a bin rewritten between blocks, and tap reads while blocks run. STATE writes between and during blocks of one carrier (below). A STATE write of count 15 without tracking, with BLOCKS 15 and ENTER 16'hFFFF, then two blocks of that carrier.
     - A live tap read may return the value before one of the carrier's last two blocks. A frozen carrier's taps and STATE stay as they were. After the block from count 15, STATE reads tracking with count 0, as the model gives (specification, Step control), and the next block runs with the tracking shift. Every word is read back.
   * - ``kept_writes``
     - Every tap of a carrier rewritten while its block runs, then its next block released 0 to 19 or 30 cycles after the block's last sample, on frozen and on adapting carriers.
     - Every write ends OKAY, and every word is read back.
   * - ``registers``
     - Every word after the initialization, the global registers and unused bits, wrong sizes and misaligned addresses, IDLE, BUSY and unselected transfers, unmapped words, pipelined writes and reads, and full-scale taps with the largest radius in traffic.
     - Reset values, ERROR with no effect, zero-wait OKAY with no effect, unmapped words reading zero, and saturation through the model.
   * - ``reset_core``
     - ``core_rst_n`` alone in mid-block and in the lead-in, and swept over one bridge transfer in 6.1 ns steps. Before each swept read its word is written with a value that the last read on the bus did not return. Accesses after the release (below).
     - A read taken 30 to 50 ns into the reset ends in ERROR. A swept read that ends OKAY returns the value written before the reset, and the sweep must both serve and cut reads. After each reset the taps, CONFIG and the global registers read their defaults, and the next blocks start from them.
   * - ``reset_ahb``
     - ``hresetn`` alone, swept over one read and one write in 6.1 ns steps, with gapless traffic running. Accesses after the release, and ``hresetn`` asserted again over a held transfer (below).
     - Block period and latency through every reset. A cut write leaves the old or the new value, a write answered OKAY is never lost, and an untouched reference tap reads unchanged.
   * - ``reset_both``
     - Both resets together in mid-block and swept over one transfer. Accesses after the release (below).
     - As ``reset_core``.

After the resets of the sweeps a read is issued at once, so it is taken in
the first or the second ``hclk`` cycle after the release, depending on
where the release falls. A read taken before the core left reset may end
in ERROR, and it is then repeated.

Accesses after a reset
~~~~~~~~~~~~~~~~~~~~~~

Each reset run ends with eight resets in mid-block. The pins are released
1 ns after a rising edge of ``hclk``, and the master starts a write at the
next falling edge, so the write is taken at the first rising edge after the
release. The matching read of the same word follows in the write's data
phase. In half of these resets the write instead starts one cycle later
and is taken at the second rising edge. The words alternate between a
CONFIG word and a tap word of one carrier, whose next block then runs with
the written value against the model. The core leaves reset on the second
``clk_core`` edge after ``core_rst_n`` rises, so half of the releases are
placed where that edge comes after the first ``hclk`` edge. A write taken
at that first edge then finds the core in reset, and a run that resets the
core fails if no write was taken so.

The bench records, for every transfer, whether the core had left reset
when the transfer was taken, and judges each pair as follows:

- A transfer taken while the core is in reset may end in ERROR, and then
  has no effect. Any other transfer must end OKAY (interface
  specification, Resets).
- The read must return the model's value, that is the written value if
  the write ended OKAY and the old value if it ended in ERROR. A further
  read confirms the write's effect.
- Each transfer may wait any number of cycles up to a bound. With the
  core running the bound is 24 wait states, twice the 12 measured for a
  bridge round trip. After a core reset it is 24 more than the ``hclk``
  cycles that cover the core's reset synchronizer and its initialization
  (258 ``clk_core`` cycles, or 172 ``hclk`` cycles at 13.333 ns), 196 in
  all.
- The bench checks its own timing: the write must be taken in the cycle
  that the test names.

.. list-table::
   :header-rows: 1

   * - reset released
     - write taken
     - wait states, write
     - wait states, read
   * - ``hresetn``
     - first or second cycle
     - 10 to 12
     - 11 to 12
   * - ``core_rst_n``
     - first or second cycle, core running or in reset
     - 175 to 176
     - 11 to 12
   * - both
     - first or second cycle, core running or in reset
     - 175 to 176
     - 11 to 12

The figures come from the sign-off command's bench runs on the slave that
holds a transfer addressed while its reset synchronizer releases. Every
transfer there ended OKAY.

Held block end
~~~~~~~~~~~~~~

The last part of ``back_to_back`` sends two blocks of one carrier back to
back and holds ``sym_ready`` low from the moment the first block's symbol 10
is taken until six cycles after the second block's position 14 is
accepted. The first block's symbols 11 to 14 take the four output credits,
so its symbol 15 cannot issue while the second block's lead-in arrives.
The stager must then hold position 15 until the update side has drained
four steps past the first block's last issue (specification, Update side),
and the second block's symbol 0 is checked against the latency limit. The
first block's own latency is not checked, because the held output sets
it.

Lead-in pauses
~~~~~~~~~~~~~~

``lead_in`` is the third part of ``gaps_stall`` and can be run alone by
its name. Each of its 80 cases sends a full block of carrier 46 and, right
after its position 46, a full block of carrier 46 or 47 whose samples come
without a gap except for a pause of 1, 2, 3, 5 or 8 cycles before position
14 or before position 15. In half of the cases the first block itself
follows a block of carrier 46. Every case is sent once with ``sym_ready``
high and once with ``sym_ready`` low for 40 to 80 cycles from the cycle in
which the first block shows its symbol 12, so that its symbols 12 to 15
hold every output credit while the lead-in of the second block arrives.
The stream drains between cases. The lead-in check judges every case, and
latency is checked in the cases without the stall.

On the release 1.6 RTL, which counts a cycle with ``ch_ready`` high and
``ch_valid`` low as an acceptance, the lead-in check fails at both lane
counts. At four lanes position 15 of the other carrier's block is refused
after pauses of 1, 3 and 5 cycles with the output stopped. At two lanes
the same happens, and position 14 of a block of the same carrier is also
refused after pauses of 1 and 3 cycles, with and without the stop, and
position 15 after a pause of 8 cycles with the output running.

STATE writes between blocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last part of ``ahb_live`` writes STATE around blocks of carriers 110
to 114. Their CONFIG words set the acquisition shift to 2 and the tracking
shift to 14 (32'h6EE2_0400 for carrier 110), so a block that starts from
the wrong tracking flag departs from the model within a few symbols.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - carrier
     - sequence
     - outcome
   * - 110
     - A block, 100 idle cycles, a STATE read, a write of 32'h0017_A96C (tracking set), and 50 cycles later two blocks back to back.
     - The first of the two starts from the written state, the second from its advance.
   * - 111
     - Eight rounds of a block, a STATE write started 3G + 8 cycles after the block shows its symbol 15, the next block released 0 to 3 cycles after the write's response, and a third block at once. The tracking flag alternates between rounds.
     - The next block starts from the written state, and the third from the end state of the next.
   * - 112
     - Four rounds in which the write completes while a block waits 150 cycles before its position 30. Full blocks alternate with blocks ended by ``ch_eob`` at position 40.
     - The end state of a full block replaces the written state. After a short block the written state stays.
   * - 113, 114
     - A write after a block of carrier 113 that a block of carrier 110 follows, and a write between two blocks of the frozen carrier 114.
     - The next block starts from the written state.

Every word of each carrier, STATE included, is read back and compared
with the model at the end of its part. On the release 1.6 RTL, where a
block that follows a full, adapting block of its own carrier always takes
that block's end state, the run fails at both lane counts at symbol 3 of
the block after the write to carrier 110, and carrier 111 fails in its
first round. Carriers 112 to 114 pass there.

hresetn over a held transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``reset_ahb`` ends with 18 releases of ``hresetn`` shorter than three
``hclk`` cycles, with traffic running. Each release comes 1 ns after a
rising edge of ``hclk``, and a read or a write of CONFIG of carrier 122
is addressed in the first or the second cycle after it, so that the slave
holds it with ``ahb_readyout`` low. ``hresetn`` then falls again 1, 9 or
18 ns after the first edge (transfers of the first cycle) or the second
edge (either cycle). ``ahb_readyout`` must be high from the fall on, the
transfer must be abandoned, and the word must read its old value, or the
written one after a write. After 200 ns ``hresetn`` is released again
1 ns after an ``hclk`` edge, and a write and a read of CONFIG of carrier
123 in the first or second cycle are judged as under Accesses after a
reset. On the release 1.6 RTL, whose two flops of the release window have
no reset, ``ahb_readyout`` stays low after the fall and the run fails at
both lane counts.

Four-state start-up
-------------------

``cma_eq_xprop_tb`` runs the design on the simulator in four states, with
every register and memory unknown at power-up (``make xprop``). Both
resets are low from time 0 and rise at 200 ns, the sample and symbol
inputs are idle with ``sym_ready`` high, and after the initialization a
read of tap 7 of carrier 0 must return 32'h4000_0000. ``ch_ready`` and
``sym_valid`` are sampled 0.5 ns after every edge of ``clk_core`` from its
first rising edge, and ``ahb_readyout`` and ``ahb_resp`` 0.5 ns after
every edge of ``hclk`` from its first rising edge, 10 ns after power-up.
A sample fails when one of them is unknown, and while the reset of its
domain is low also when ``ch_ready`` or ``sym_valid`` is high or
``ahb_readyout`` is low. The check passes with 1,251 samples. On the
release 1.6 RTL ``ahb_readyout`` is unknown at 10.5 and 20.5 ns, before
the second ``hclk`` edge, and the check fails.

Figures
-------

The ``workload`` run prints two lines that the sign-off command records as
``bench_carrier_ksps`` and ``bench_latency_symbols``.

.. list-table::
   :header-rows: 1

   * - line
     - definition
     - required
     - measured
   * - ``FIGURE carrier_ksps``
     - the slowest carrier's symbol rate, 16 (n - 1) symbols over the time from the output of symbol 0 of its first block to that of its last, with n = 3 blocks
     - at least 128 (``cma_eq``), 153.6 (``cma_eq_90``)
     - 130.2, 156.3
   * - ``FIGURE latency_symbols``
     - the worst latency of the run in cycles, divided by G
     - at most 3
     - 3.000 (12 cycles)

The measured values come from the sign-off command's bench runs in
Verilator at four lanes, at 13.333 and 11.111 ns (release 1.3 closing
run). The latency is the same number of cycles at both periods. At two lanes the same run prints 146.5 and 2.500
on the simulator (``make lanes2-sim``).

Mutants
-------

The sign-off command draws single-bit mutants from the RTL and reruns the
bench against each (``make bench``). A mutant counts as caught when a run
fails or hangs. In the release 1.7 closing run (commit 73fd65e) the draw gives 29 of 30 over all
modules and 18 of 20 in control logic (sign-off's mutants check at
13.333 ns), and ``make bench`` with the bench of commit b1926f8 gives the
same draw and the same score. Four more mutants of the draw are proved equivalent by the
command, and one is set aside by its rule for idle RAM pins and unused
reads. The three survivors are the saturation comparison and the lost
resets of ``valid_2`` and ``access_valid``, which cannot be told from the
design at the ports, for the reasons below. The ``end_done`` mutant is caught, because a block that
follows a full, adapting block of its own carrier reads ``end_done`` to
choose between the bank and the end-state register.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - place
     - change
     - verdict
   * - ``issue_control``, ``lead_ok``
     - ``!drain_next || (drained_next >= 5'd4)`` stuck at 1
     - caught by ``back_to_back`` (held block end): symbol 0 of the second block takes 16 cycles against 12
   * - ``combiner``, saturation of ``rounded_i``
     - bit 2 stuck at 1 at the input of ``value < -16'sd2048``
     - equivalent
   * - ``context_control``, ``end_done``
     - bit 0 stuck at 1 in the OR that sets ``end_done[end_parity]``
     - caught by ``ahb_live``: STATE of carrier 42 differs from the model
   * - ``context_control``, ``bank_request``
     - request forced high in every cycle with no init, block start, state read or end write
     - equivalent
   * - ``lane_filter`` of lane 1, ``valid_2``
     - reset lost
     - equivalent
   * - ``bridge_core``, ``access_valid``
     - reset lost
     - equivalent

Saturation comparison
~~~~~~~~~~~~~~~~~~~~~

Forcing bit 2 high can only raise a value, by at most 4, so the comparison
can change only for a value from -2052 to -2049. Those are 16'hF7FC to
16'hF7FF, whose bit 2 is already 1. The comparison therefore gives the same
result for every input, which an exhaustive check over all 65,536 values
confirms.

Idle context reads
~~~~~~~~~~~~~~~~~~

The mutant reads context word 0 in every cycle that requests nothing, with
the write enable low. A read changes no memory word. Every user of the
context bank's read data takes it exactly three cycles after its own
request: the CONFIG and STATE loads at a block start (``config_delay[2]``
and ``state_delay[2]``) and an AHB read (``bank_count`` equal to 1). An
idle read is never issued in the cycle of such a request, so no user sees
its data.

Lost resets of valid_2 and access_valid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without its reset, each register loads its normal next value at every
``clk_core`` edge, also during reset. ``valid_2`` loads ``valid_1``, which
the reset holds at 0, and ``access_valid`` loads the bridge's start
condition, which is 0 while the reset holds the bridge in RELEASE. The
core's reset synchronizer releases the core only on the second
``clk_core`` edge after ``core_rst_n`` rises, and both edges come while the
core is still in reset, so both registers are 0 when the core leaves
reset, as in the design. Between the assertion of the reset and the next
clock edge, ``access_valid`` is read only by ``context_control``, whose
registers are held in reset, and ``valid_2`` only enables the lane sum,
which is restarted by the first group of every symbol before it is used.
With ``test_mode`` high the synchronizer is bypassed, but that mode loads
every register through the scan chains.

Faults of one line
~~~~~~~~~~~~~~~~~~

Two faults of one RTL line each, outside sign-off's draw, are caught by
the checks below. Each was run through the sign-off command's bench
(Verilator, design and bench) on a copy of the RTL with the line changed,
at 13.333 and 11.111 ns with the bench of commit b1926f8: the named run
fails at both periods and the other eleven pass. On the design every run
passes.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - place
     - change
     - caught by
   * - ``context_control``, the count of a carrier that is not tracking
     - a count of 15 becomes 14 at the block's end, in place of staying 15
     - ``ahb_live``: STATE after the block from a written count of 15 at BLOCKS 15 reads 16'h000E in its upper half, tracking clear and count 14, against the model's 16'h0010
   * - ``ahb_slave``, a bridge request when the core enters reset
     - ``ahb_resp`` not raised, so the transfer ends OKAY without being served
     - ``reset_core``: the read with the core reset 12.2 ns into it ends OKAY with 32'h4000_0000, the last read's data, where the word held 32'h0005_0013

The datapath never stores a count of 15 without tracking: a count that
reaches 15 is at least BLOCKS, whatever its 4-bit value, so the carrier
starts tracking with a count of 0. Only a STATE write puts a count of 15
without tracking into the bank, and only BLOCKS at 15 tells a count of 14
from one of 15 after the next block; ENTER at 16'hFFFF keeps every power
below it. The ``ahb_live`` run therefore writes that STATE.

A transfer whose request has reached the bridge when the core enters
reset gets no acknowledge, and the slave ends it once it sees the reset
state. Unless its response is ERROR, a read then returns whatever
``ahb_rdata`` held from the last read, so the sweep of ``reset_core``
writes its word with a new value before each swept read, one that the
read-back after the previous reset did not return. A swept read that ends
OKAY must return that value. In the sweep, 8 reads are served and 32 end
in ERROR at 13.333 ns, 9 and 28 at 11.111 ns, and the run fails unless
both kinds occur. A write cut in the same way cannot be judged at the
ports: the core's reset rewrites every word to its default, so whether
the write was served cannot be seen, and the bench does not judge its
response.

Telemetry
---------

The TELEMETRY register came with release 1.1, whose testbench change was
first a patch on the 1.0 bench and is now part of tb/. The design
description lists twelve runs, the limit of the sign-off command.
To make room for ``telemetry``, ``gaps`` and ``stall`` run as one run,
``gaps_stall``: both send plain traffic on the first ten carriers with the
same CONFIG, and differ only in handshake timing. The stream drains and the
latency check is switched off between the two parts, so every check of
both is kept, and each part can still be run alone by its own name. The
run ends with ``lead_in`` once the stream has drained again. The
``registers`` run uses 16'h3014 as its unmapped word in place of 16'h300C,
and the ``workload`` run reads TELEMETRY at its end and compares it with
the model.

The model counts both events as the interface specification gives them.
Its stager reports how many short blocks each sample closes: none, one,
or two for a sample with ``ch_sob`` and ``ch_eob`` in an open block.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - run
     - stimulus
     - checks beyond the symbols
   * - ``telemetry``
     - Ten directed blocks on a frozen carrier whose taps make each output an exact sum of chosen samples (2047, 2046, 2048 saturated, -2047, -2048, -2049 and beyond, on I and Q). A carrier driven into overload while it adapts. ``ch_eob`` at positions 1 to 45, ``ch_sob`` in an open block and where position 46 would be, ``ch_sob`` with ``ch_eob`` in an open block and at position 46, single-sample blocks, and blocks that are full or outside any block. Write-back rounds in traffic and with ``sym_ready`` low. Writes swept over 16 ``hclk`` offsets and 3 start phases against the events. 4,097 gapless saturated blocks to drive ``full_scale`` to 16'hFFFF. Each reset alone and both together, each followed by a read in the first ``hclk`` cycle.
     - Exact counts once the stream has drained; a read in traffic lies between the events seen at the ports and those planned. The zero floor, the hold at 16'hFFFF, a write-back there, ERROR and no effect for wrong sizes and misaligned accesses, counts kept by ``hresetn`` alone and cleared by ``core_rst_n``, and counts of frozen carriers and of symbols held by ``sym_ready``.

On the 1.0 RTL the run fails at its first exact check (``TELEMETRY
short_blocks 0 full_scale 0, expected short_blocks 0 full_scale 16``), and
the other eleven runs pass. On the RTL with the counters every run passes. The
telemetry run takes 2.4 to 5.3 s in Verilator, most of it in the
16'hFFFF phase, and all runs together 8.9 s. Its watchdog is 2 ms for
each group of lanes.

The order of a TELEMETRY write and an event in the same cycle, and the
hold at 16'hFFFF, are checked for both counts by a property proof
(``make formal``, in formal/) rather than by the testbench. The proof runs
on ``context_control`` with a behavioural model of the
clock-gate cell, and shows by k-induction that each count follows
min(16'hFFFF, max(0, count - field) + event) after every ``clk_core`` edge
and is zero during a core reset. A write is taken from the access
signals (a write to word 16'h300C followed by ``access_done``), not from
the RTL's own write strobe, so the write decode is proved too. Its twelve
covers reach, for each count, a write with an event in the same cycle at
the zero floor (field equal to or above the count), at the hold value
(write of 0 and of 1) and in between, and an event in the cycle after
such a write, which is how the two short blocks of one sample reach the
counter. The target fails unless the same proof fails on three copies: the
event added before the subtraction for each count, and ``short_blocks``
wrapping past 16'hFFFF. Each copy failed its own assertion at the hold
value, and the proof, covers and faulty copies take 14 s together.

These are not covered. The covers start from a free register state, not
from reset, because the hold value is 65,535 events away, so the rest of
their start state is not shown to be reachable. The proof assumes a clock
edge at every solver step and leaves every other input free, and it rests
on the cell model. The stager's generation of ``short_flag``, including the
two closes of one sample falling in different cycles, is tested by the
``telemetry`` run alone, and the combiner's full-scale detection, the read
path and the AHB bridge are outside the proof. ``short_blocks`` is never
driven to 16'hFFFF in simulation, since 65,535 short blocks would take
about 63 ms of simulated time. That both fields of a read come from one
``clk_core`` cycle is bounded, not proved. The ``workload`` run has no
overload and no short blocks, so its TELEMETRY check only rules out false
counts. The check of symbols held by ``sym_ready`` assumes exactly four
output credits.

In release 1.1 the mutants of the patched copy fell nowhere in the new
logic (28 of 30 and 17 of 20 caught), and the survivors were those of
release 1.0 argued above.

Clock gates
-----------

The clock gates of release 1.2 leave the function unchanged, so the bench
cannot see a gate that opens too often. A gate that never closes again is
the fault of review case P1: a bank wrapper whose select register loads
only on a request keeps its macro's gate open, and the macro is clocked in
every cycle. A second property proof (``make formal``) runs on
``sram_bank`` with the same clock-gate model and a port-only stand-in for
the macro whose read data is free. It shows by k-induction, from any
register state, that with ``scan_en`` low the macro clock rises exactly at
the ``clk_core`` edges whose preceding cycle held a request with the reset
released, at no other edge, and never outside a high phase of
``clk_core``; that with ``scan_en`` high it follows ``clk_core``; and that
the read-data register loads only at the edge after an access. Five covers
reach a pulse after a request, no pulse in the cycle after one without a
request, back-to-back requests, a pulse in scan shift and a capture after
an access. The target fails unless the proof fails on a copy whose select
register loads only on a request; it fails there on ``macro_pulse``. The
macro clock's activity in the workload run is in runs/power.rst: 0.059
edges per cycle at each tap bank and 0.051 at the context bank.

The proof rests on the zero-delay model of the gate cell and on half-cycle
solver steps, so glitches, the enable's setup and hold at the gate, and
reset recovery are left to static timing. The macro's own read timing is
not modelled.

Unnamed addresses
-----------------

Release 1.5 answers ERROR at the words that the register map does not
name, 16'h2400 to 16'h2FFF and 16'h3010 to 16'h3FFF. In release 1.5 its
bench and model changes were patches in eco/, applied with the RTL patch to
a copy under build/eco; release 1.6 applies them to tb/ and rtl/ themselves,
so the runs below are the ordinary bench's, at both grades' ``clk_core``
periods in sign-off's bench check, and the word "patched" below names
release 1.5's copy. The model gives the response from the register map (``named`` and
``answers_error`` in ``cma_model``).

The patched ``registers`` run writes and reads the ends of every range of
the map, one word for each address bit of the decode and a word inside
each unnamed range, then reads all 1,788 unnamed words back to back. A
named word must answer OKAY with the model's value. An unnamed transfer
must end in ERROR after exactly one wait cycle, which the master accepts
only as ``ahb_readyout`` low with ``ahb_resp`` high, then both high. Named
and unnamed transfers are also sent pipelined in turn. After the run's
traffic, with TELEMETRY counting, every unnamed sample word is written, and
the named words beside the ranges (16'h23FC, 16'h3000, 16'h300C) must read
unchanged.

The core reset that a read probes in mid-block (``reset_core`` and
``telemetry``) queues the 16 unnamed sample words behind that read and is
held until they are answered, so each is taken with the core in reset. The
words are sent again as soon as the reset is released, while the core
initializes. ``reset_both`` sends the same words from the first ``hclk``
edge after both resets rise, with the core still in reset. The first word
is held until the slave has left reset, so its ERROR may start up to two
cycles late. Every other word must end in ERROR after one wait cycle, and
each must be taken before the initialization has ended.

In release 1.5, ``make bench-1.5`` built the patched copy and ran
``registers``, ``reset_core``, ``reset_ahb`` and ``reset_both`` at both
grades' ``clk_core`` periods; from release 1.6 ``make bench`` (in CI) runs
every run of the bench, these among them, at 13.333 ns and at 11.111 ns,
and the separate target is gone. With the patched model and bench on the
release 1.4 RTL, ``registers``, ``reset_core``, ``reset_both`` and
``telemetry`` fail at both periods (``write of unnamed word 00002400 not
ERROR``, and ``ERROR at unnamed word 00002400 after 7 wait cycles, expected
1``). Three hand changes of the decode each fail ``registers``,
``reset_core`` and ``reset_both``: bits 11:5 in place of 11:4 in the upper
page, ``ahb_addr[13]`` held at 1, and ``ahb_addr[11]`` alone in place of
bits 11:10 in the lower page.

``reset_ahb`` sends no unnamed word, so a held unnamed transfer over an
``hresetn`` release with the core running is not tested. The patched
bench trusts the model's ``named`` for the expected response, so a wrong
range there would be wrong on both sides; the ranges were checked by hand
against the register map. The probed core reset of ``reset_core`` and
``telemetry`` lasts about 0.85 us, estimated from the cycle counts; every
other core reset keeps the 200 ns minimum.
