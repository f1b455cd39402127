cma_eq specification
====================

cma_eq is the blind constant-modulus equalizer of the payload demodulator.
It filters each carrier's sample blocks with 16 complex taps spaced at half
a symbol, adapts the taps with the constant-modulus algorithm, and keeps
every carrier's taps and context between blocks. It is one flat hard block
in sky130hd with nine sky130_sram_1kbyte_1rw1r_32x256_8 macros, timed on
``clk_core`` at the ss, 1.60 V, 100 C corner. One layout is signed off as
two speed grades, ``cma_eq`` at 75 MHz and ``cma_eq_90`` at 90 MHz (Speed
grades below). Configuration and readback use a 32-bit AHB-Lite slave on
``hclk``.

The RTL was frozen at commit 9da6ec3, and the outline with it (Floorplan
below). Later RTL changes need a reason from a sign-off report, a review
or a failing test. Since then the AHB slave's transfers during its reset
release changed (review case D6), release 1.1 added the TELEMETRY register
(Telemetry below), first made as an ECO on the 1.0 layout, and release 1.2
folded it into the RTL and clock-gates the SRAM macros and the rarely
loaded registers to save power (Clock gating below). Release 1.2 is laid
out again in the same outline, with the same pins, macro places and grid.
Release 1.3 builds the same function for 90 MHz, with three sums of the
context control rebuilt and the output queue's entries ungated (Speed
grades below). Release 1.4 keeps the 1.3 RTL and adds groups of spare
cells to the layout through the flow alone, so that a later fix can be
made in the metal layers (Spare cells below). Release 1.5 answers ERROR
at the addresses that the register map does not name, made with those
spares as a metal-only ECO on the routed 1.4 layout (Metal-only ECO below).
Release 1.6 folds that change into the RTL, model and testbench by applying
the three patches, and is laid out again on a smaller L whose notch keeps
its size (Floorplan below); its function is release 1.5's. Release 1.7
mends three faults of the 1.6 RTL (a STATE write lost between blocks of
one carrier, a lead-in sample refused after a source pause, and
``ahb_readyout`` low in reset) and is laid out again in the same outline.
Release 1.8 is release 1.7 with its ``clk_core`` tree trimmed on the routed
layout; its function is release 1.7's.

The ports, registers and the outcome of every access that can meet the
datapath are in the interface specification. This
document gives the function, the numerics, the pipeline, the memories, the
floorplan, the clocking and the spare cells. The algorithm, the
accumulator sizing and the rounding rules follow the dissertation
"Adaptive equalization in FPGA for WiMax channels", sections 2.4.1
(constant-modulus update), 4.3.1 (generic saturation level), 4.3.2
(symmetric rounding) and 5.2 (rounding effects, stalling and saturation). Its SUI channel tables (section 3.5.4) give the
multipath profiles used as stimulus.

Parameters and names
--------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - top module, sign-off level
     - ``cma_eq``, one flat level
   * - ``LANES``
     - 4 (built); 2 is supported and tested against the model
   * - groups per symbol, G
     - 16 / LANES (4 at four lanes)
   * - ``clk_core``
     - 13.333 ns (``cma_eq``), 11.111 ns (``cma_eq_90``)
   * - ``hclk``
     - 20 ns, asynchronous to ``clk_core``
   * - resets
     - ``core_rst_n`` (``clk_core`` domain), ``hresetn`` (``hclk`` domain), active low, asserted asynchronously
   * - modes
     - ``func``; ``shift`` (both clocks 50 ns, ``scan_en`` = 1, ``test_mode`` = 1)
   * - carriers
     - 128, tag 0 to 127

Blocks and symbols
------------------

The channelizer delivers each carrier in blocks of 47 samples at twice the
symbol rate. Position 0 carries ``ch_sob`` and position 46 carries
``ch_eob``. Consecutive blocks of one carrier overlap by 15 samples, so
position 32 + i of one block is position i of the carrier's next block.

Symbol k (k = 0 to 15) of a block uses positions 2k to 2k + 15, its window.
Window position t (t = 0 to 15) is position 2k + t and is multiplied by tap
t. Position 46 is accepted and used by no symbol of its block, because the
next block of that carrier repeats it as position 14. The symbols of a block
are output in order, each with the block's carrier tag.

A symbol's newest sample is position 2k + 15. Latency counts from the cycle
in which that sample is accepted to the first cycle in which the symbol's
``sym_valid`` is high.

Numerics
--------

All values are two's complement unless stated. ``symround(v, n)`` is
symmetric rounding by n bits, that is rounding half away from zero
(dissertation, section 4.3.2)::

   symround(v, n) = (v + 2^(n-1) - (v < 0 ? 1 : 0)) >> n        (arithmetic shift)

``satN(v)`` clamps v to the N-bit signed range [-2^(N-1), 2^(N-1) - 1].

.. list-table::
   :header-rows: 1

   * - quantity
     - definition
     - width
   * - sample x
     - ``ch_i``, ``ch_q``
     - 10 bits each
   * - tap w
     - I and Q, two integer bits, 1.0 = 16384
     - 16 bits each
   * - product p\ :sub:`t`
     - p\ :sub:`I` = w\ :sub:`I` x\ :sub:`I` - w\ :sub:`Q` x\ :sub:`Q`, p\ :sub:`Q` = w\ :sub:`I` x\ :sub:`Q` + w\ :sub:`Q` x\ :sub:`I`
     - 27 bits
   * - accumulator a
     - sum of p\ :sub:`t` over t = 0 to 15, exact
     - 30 bits
   * - output y
     - sat12(symround(a, 14)), each component
     - 12 bits
   * - modulus m
     - y\ :sub:`I`\ :sup:`2` + y\ :sub:`Q`\ :sup:`2`, unsigned
     - 24 bits
   * - dispersion d
     - R x 64 - m, with R the carrier's radius (unsigned 16 bits)
     - 25 bits
   * - error e
     - sat16(symround(y x d, 6 + shift)), each component; shift is the step shift of the block
     - 16 bits
   * - update product u\ :sub:`t`
     - e x conj(x\ :sub:`t`): u\ :sub:`I` = e\ :sub:`I` x\ :sub:`I` + e\ :sub:`Q` x\ :sub:`Q`, u\ :sub:`Q` = e\ :sub:`Q` x\ :sub:`I` - e\ :sub:`I` x\ :sub:`Q`
     - 27 bits
   * - tap step
     - (u + r) >> 16, each component, r the dither (unsigned 16 bits)
     - 11 bits
   * - new tap
     - sat16(w + tap step), each component
     - 16 bits

The accumulator width is the generic saturation level of the dissertation
(section 4.3.1) for b = 10, c = 16 and N = 32 real products:
ceil(log2(2^9 x 2^15 x 32)) + 1 = 30 bits. It cannot overflow, so it is not
saturated.

With x and y read as fractions of 2^9, w as a fraction of 2^14 and R as a
fraction of 2^12, the update is w <- w + 2^-shift x y (R - abs(y)^2)
conj(x), the constant-modulus update of the dissertation (section 2.4.1)
with step size mu = 2^-shift. The centre-spike start (tap 7 = 1.0, every
other tap 0) gives y = x of position 2k + 7.

The tap step is rounded with dither (dissertation, section 5.2.3): adding a
uniform 16-bit value before the shift makes the rounding unbiased, so
updates smaller than a tap LSB still move the tap on average and adaptation
does not stall. The error is rounded symmetrically and carries no dither.
Saturation applies at the output y, at the error e and at every tap.

Dither
~~~~~~

Each lane has a 16-bit Galois LFSR. One step is::

   next = (s >> 1) ^ (s[0] ? 16'hB400 : 16'h0000)

The reset seeds are 16'hACE1, 16'h1D2B, 16'h6F09 and 16'hB3C5 for lanes 0
to 3 (lanes 0 and 1 use the first two at LANES = 2). For every tap update
that a lane applies, r for the I component is the state, the LFSR steps, r
for the Q component is the new state, and the LFSR steps again. Updates are
applied in issue order (blocks in the order accepted, symbols in order,
groups in order), so each lane's LFSR sequence is fixed by the traffic.
A lane's LFSR does not step for an update that is not applied (a frozen
block or a symbol without update).

Lanes and taps
~~~~~~~~~~~~~~

A symbol is issued as G groups. In group c, lane j multiplies tap
t = LANES x c + j by window position t. Lane j therefore holds taps j,
j + LANES, j + 2 LANES and so on, and group 0 uses the oldest samples.

Step control
~~~~~~~~~~~~

Each carrier has an acquisition shift and a tracking shift (AHB word 0 of
its context) and a state (context word 1): the smoothed error power P
(unsigned 16 bits), a block count (4 bits) and the tracking flag. A block
uses the tracking shift if the tracking flag is set at its start, otherwise
the acquisition shift.

At the end of every full-length block of a carrier that is not frozen, the
state is advanced::

   a_k   = abs(d_k) >> 8                       for each symbol k of the block
   S     = a_0 + a_1 + ... + a_15
   P'    = min(65535, P - (P >> 2) + (S >> 6))
   if not tracking:
       count' = (P' < ENTER) ? min(count + 1, 15) : 0
       if P' < ENTER and count' >= BLOCKS: tracking' = 1, count' = 0
   else:
       if P' > EXIT: tracking' = 0, count' = 0

ENTER, EXIT and BLOCKS are global registers. The next block of the carrier
uses the advanced state, also when it follows at once. A frozen block or a
short block leaves the state as it was.

Adaptation order
~~~~~~~~~~~~~~~~

The model below defines every output bit. It is independent of cycle
timing, gaps and stalls, and holds at either LANES value::

   for each block, in acceptance order:
       w = stored taps of the block's carrier
       for k = 0 .. 15:
           if k >= 3: update(k - 3)
           y_k = filter(w, window k); output y_k unless k is suppressed
           e_k = error(y_k) with the block's R and shift
       update(13); update(14); update(15)
       stored taps of the carrier = w

   update(n): unless the block is frozen or symbol n is suppressed,
       for c = 0 .. G-1, for each lane j:
           t = LANES x c + j
           w[t] = sat16(w[t] + ((e_n x conj(x of symbol n, position t) + r) >> 16))

So symbol k uses the errors of symbols up to k - 3 of its own block, and a
block starts from the taps after every update of its carrier's earlier
blocks. AHB tap and context writes enter this order as the interface
specification states.

Short and malformed blocks
~~~~~~~~~~~~~~~~~~~~~~~~~~

A block is open from its ``ch_sob`` sample until position 46 is reached. A
block that ends early, because ``ch_eob`` comes on position L < 46 or
because a new ``ch_sob`` arrives while it is open, is completed inside the
stager with zero samples up to position 46, at the normal pacing. Every
block therefore issues all 16 symbols. A symbol whose window reaches past L
(2k + 15 > L) is suppressed: it is not output, makes no update and returns
its output credit. The block's other symbols behave normally, and its taps
are written back. A short block does not advance the carrier's step state.
A sample that arrives with ``ch_sob`` while a block is open waits in the
stager until the padding is done and then starts the new block. Samples
outside a block (no open block and no ``ch_sob``) are accepted and
discarded. The tag of a sample without ``ch_sob`` is ignored, and so is
``ch_eob`` on a sample that is not in a block. A ``ch_sob`` that arrives
where position 46 would be closes the open block at position 45 as a short
block.

``ch_ready`` is low from the second cycle after the sample that ends a
block early, so one more sample can be accepted after it. That sample waits
for the padding if it carries ``ch_sob``. Otherwise it is position 1 of the
new block when a ``ch_sob`` without ``ch_eob`` ended the block, and it is
discarded when the ending sample carries ``ch_eob``.

Telemetry
~~~~~~~~~

The block counts two kinds of event, so that software can see a carrier
driven into overload and a channelizer that cuts blocks short. The two
16-bit counts are read and cleared through the TELEMETRY register
(interface specification, Register map). The counts came with release 1.1;
release 1.0 has none, and the register reads zero there.

``full_scale`` counts output symbols whose I or Q is at full scale (2047 or
-2048). A symbol counts in the cycle in which the combiner produces it,
unless it is suppressed, and whether or not ``sym_ready`` then holds it.
Symbols of frozen carriers count.

``short_blocks`` counts each short block once, when the stager closes it
early. A block is closed early by ``ch_eob`` before position 46, or by a
``ch_sob`` while it is open, which includes a ``ch_sob`` where position 46
would be. A sample with both ``ch_sob`` and ``ch_eob`` that arrives while a
block is open ends the open block and its own, and counts two. A block
ended by ``ch_eob`` at position 46 is full and is not counted.

A write subtracts each field of its data from that count, stopping at
zero. Events that reach a count in the cycle of the write are added after
the subtraction, and each count holds at 16'hFFFF. In a cycle without a
write the field is zero::

   count' = min(16'hFFFF, max(0, count - field) + events)

Software that writes back what it read therefore clears what it saw, and
as long as the count stays below 16'hFFFF no event between the read and the
write is lost. At the hold value events are lost, so 16'hFFFF reads as at
least that many. A read returns both fields from the same ``clk_core``
cycle. ``core_rst_n`` clears both counts, and ``hresetn`` alone leaves
them as they are.

Each event is detected and registered beside its source, the full-scale
flag beside the combiner's output registers and the short-block flag
beside the stager. Only the registered flags travel to the counters, which
sit with the global registers in the context and step control. An event
therefore reaches its count a few ``clk_core`` cycles after it occurs
(interface specification, Where requests meet). Each counter is clocked
only in a cycle with an event or a write.

Data flow and units
-------------------

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - place
   * - stager
     - accepts samples, tracks the block position, paces ``ch_ready``, pads short blocks, fills the lanes' windows, and flags short blocks
     - inner corner of the notch
   * - lane (x LANES)
     - tap slice (active, next and retiring registers of its taps, each set with a valid bit), filter lane, update lane, regressor delay line, LFSR
     - beside its own banks
   * - combiner
     - sum of the lane accumulators, symmetric rounding, saturation to 12 bits, and the full-scale flag
     - elbow of the L
   * - error unit
     - squares, dispersion, error multiply, step shift, symmetric rounding and saturation of e
     - elbow
   * - tap store control
     - set rotation, next-set load, write-back, same-carrier wait, initialization, AHB arbitration
     - elbow
   * - context and step control
     - radius, step shifts, error power, step state, bin and freeze, global registers, and the telemetry counters
     - elbow, beside bank 8
   * - output queue
     - four credits, a queue bypassed when empty, output registers
     - near the west edge
   * - AHB slave and bridge
     - AHB-Lite on ``hclk``, four-phase bridge to ``clk_core`` with held address, data and read data
     - by the south edge

Issue and pacing
~~~~~~~~~~~~~~~~

A sample accepted in cycle a is in its lane's window in cycle a + 2. Group c
of symbol k issues in the first cycle in which its samples are in the
windows, the previous group has issued, the symbol holds an output credit
(taken at group 0) and, for group 0 of a block's first symbol, the carrier's
taps are ready. One group issues a cycle at most. In a gapless stream the
groups of a symbol issue in consecutive cycles. Issue never runs ahead of
the input.

``ch_ready`` is a register. Positions 0 to 15 of a block are accepted as
they come, once the previous block has reached position 46, except for
the hold of position 15 described under Update side. Position p from
16 to 46 is accepted no earlier than the cycle in which symbol
max(0, floor((p - 15) / 2) - 1) issues its group 0. With ``sym_ready``
high, the newest sample of symbol k from 1 on is therefore accepted no
earlier than G cycles before the symbol's first issue, and every symbol's
latency is between 7 and 3G cycles. ``ch_ready`` is also low during core
reset, during initialization and while padding a short block.

With four lanes a block takes 64 issue cycles. The next block's 16 lead-in
samples can only follow position 46, which the pacing holds back, so in a
gapless stream the filter issues nothing for 8 cycles a block and the block
period is 72 cycles: 16.67 Msym/s, or 130.2 ksym/s for each of 128
carriers against the 128 required. No input cycle and no issue cycle is
lost at a carrier switch: ``ch_ready`` is never low for want of a tap set or
context, and a block issues as soon as its samples are present.

Tap loop at four lanes
~~~~~~~~~~~~~~~~~~~~~~

s is the symbol's first issue cycle; the table is for consecutive groups.
With gaps between groups, the lane steps follow each group's own issue and
the steps from s + 6 on follow the last group.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - s + c, c = 0..3
     - group c: tap and sample to the multipliers, partial products
   * - s + c + 1
     - complex products completed
   * - s + c + 2
     - lane accumulate
   * - s + 6
     - lane sums added (four operands), rounded, saturated: y
   * - s + 7
     - y into the output registers (``sym_valid`` from s + 8); squares with R folded in, dispersion d
   * - s + 8, s + 9
     - error multiply, step shift, symmetric rounding, saturation: e, registered and sent to the lanes
   * - s + 10 + c
     - e reaches the lane; e x conj(x) for group c, partial products reduced to two rows
   * - s + 11 + c
     - carry-propagate add, dither, tap plus step, saturation, written at the end of the cycle
   * - s + 12 + c
     - symbol n + 3 reads group c

L, the cycles from a symbol's first issue to ``sym_valid``, is 8. The loop
closes in exactly twelve cycles with no spare stage. The two long wires,
lane accumulators to the combiner (into s + 6) and e to the lanes (into
s + 10), each start at a flip-flop.

Tap loop at two lanes
~~~~~~~~~~~~~~~~~~~~~

G is 8 and the symbol period is 8 cycles. The lane steps are as above for
c = 0 to 7, y is formed in s + 10, ``sym_valid`` rises in s + 12 (L = 12),
e is registered in s + 13, and group c of symbol n is multiplied in
s + 22 + c and written at the end of s + 23 + c, just before symbol n + 3
reads it in s + 24 + c.

Update side
~~~~~~~~~~~

The filter side (products, accumulation, combiner, output, error) runs in
real time. The update side (update lanes, e queue and regressor delay
lines) advances in issue steps, so that the adaptation order above holds
wherever gaps and output stalls fall. Counting a block's issue steps from
0, the update of symbol n's group c is multiplied in step G n + c + 3G - 2
and written at the end of step G n + c + 3G - 1, the step just before
symbol n + 3 reads group c. The regressor delay line is therefore 3G - 2
steps (ten at four lanes). e of up to three symbols can wait for its steps,
so the lanes take it from a three-entry queue.

After a block's last issue the update side advances one step a cycle
(drain) until the next block's first issue. From that issue on it advances
only on issue steps again, the old block's remaining entries with it. When
a block follows a block of the same carrier, its first group waits until the
update side has drained 2G steps, so that the previous block's symbol 15
has written group 0. At four lanes the eight cycles a block in which the
filter does not issue hide this wait, so in a gapless stream it costs no
cycle. At two lanes the lead-in leaves no idle issue cycle, so a block that
follows a block of the same carrier starts 2G = 16 cycles later. At
either LANES value the stager holds position 15 of a block whose carrier
is in the active set until the update side has drained four steps past
the previous block's last issue, so that the block's symbol 0 stays within
three symbol periods of latency. In a gapless stream at four lanes this
hold never binds.

Tap sets
~~~~~~~~

Each lane holds three register sets of its taps: active, next and retiring.
Each set has a carrier tag and a valid bit, cleared by reset. When a block
starts, its carrier's taps are read from the banks into the next set. A
block starts when its ``ch_sob`` sample is accepted, or, if that sample
waited behind a padding, when the padding ends. At the block's first issue
the sets rotate by pointer: next becomes active, active becomes retiring
and retiring becomes next. The retiring set is written back to its banks
once its last update has landed. If the block's carrier is the one in the
active set (valid, same tag) the sets do not rotate: the active set is
kept, and its taps are written back after the previous block's last update.
Updates always go to the set of the symbol that made them.

Memories
--------

The eight tap banks follow the lanes, so a lane only uses its own banks.
Every word holds one complex tap, I in bits 31:16 and Q in bits 15:0, at
address {carrier[6:0], w}. With four lanes, bank 2j + h word w holds tap
j + 8h + 4w; with two lanes, bank 4j + h word w holds tap j + 4h + 2w. The
centre spike (tap 7) is bank 6 word 1 at four lanes. Initialization, load,
write-back and the AHB decode use this one map. Bank 8 is the context
store, two words per carrier at {carrier[6:0], word}.

Each macro sits behind the wrapper ``sram_bank``, which holds the launch
registers of every macro input and captures the read data in a register at
the rising edge after the macro's falling-edge output. A request in cycle n
is seen by the macro in cycle n + 1 and its read data is in the wrapper's
output register in cycle n + 3. Only port 0 is used; port 1 is deselected
with its clock held low.

The macro's clock pin is driven by a ``clock_gate`` beside the macro, whose
enable is the inverted select register. The select register loads the
request in every cycle, so the gate opens for exactly the edge at which the
macro samples an access and closes again after it. A tap bank is selected
in about 6% of the workload's cycles and the context bank in about 5%, and
Liberty charges the macro's clock pin on every edge that reaches it. The
address, data, mask and write registers load behind a second gate, enabled
by the request, and the read-data register behind a third, enabled by a
flip-flop that marks the cycle after an access. The read data still appears
after the gated clock's falling edge and is captured at the next rising
edge. The initialization sequencer requests every bank in each of its 256
cycles, so every gate is open for the whole pass.

After ``core_rst_n`` is released, the initialization sequencer writes every
tap word to the centre-spike value (32'h4000_0000 for tap 7, zero
otherwise) and every context word to its default, all banks in parallel, in
256 cycles. ``ch_ready`` stays low and AHB accesses wait until it ends.

The kit set-up, made by script at build time from the installed kit, copies
every library and LEF list that the flow reads without
sky130_sram_2kbyte_1rw1r_32x512_8. A build that instantiates that macro
fails at link, and a check on the final netlist and DEF confirms that no
instance of it exists.

Floorplan
---------

The outline is an L, the bounding box less a north-east notch that holds
the channelizer's output buffer. The notch is 1285.70 x 1275.68 um in every
release, because that buffer, which abuts the block's two inner edges, does
not change.

Release 1.6 has an outline of its own. The 45% starting utilization of
release 1.0 left most of the L empty (outside the nine SRAMs the cells
covered about 15% of the core), and the payload ASIC carries four
instances of the block, so release 1.6 keeps the notch and makes only the
legs thinner. Each leg is its 2 x 2 bank block (1019.56 x 859.8 um), flush
with the leg's outer edges, the core margins and a strip on the notch
side: a channel of 60.06 um in the west leg, at least 60 um so that the
SRAMs' met5 straps reach past a block strap of each net, and a strip of
124.84 um in the south leg, chosen from global-route trials on the 1.6
floorplan (runs/outline-1.6.rst). The widths fall on the sites (0.46 um)
and rows (2.72 um), and the west banks' top edges sit 1.10 um above a
6.9 um line of the global routing grid. The notch is then 30% of a box of
5.444 mm2, within the 5.50 mm2 that the specification allows, and the
starting utilization over the L core, by the formula below with the
cells of the 1.6 RTL (S = 0.419 mm2), is 58.5% instead of 45%.
flow/outline.tcl holds the outline, and the flow, the grid scripts and
the floorplan check take it from there.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.6 (um)
     - releases 1.0 to 1.5 (um)
   * - die polygon
     - (0, 0) (2385.56, 0) (2385.56, 1006.40) (1099.86, 1006.40) (1099.86, 2282.08) (0, 2282.08)
     - (0, 0) (2571.40, 0) (2571.40, 1275.68) (1285.70, 1275.68) (1285.70, 2551.36) (0, 2551.36)
   * - core polygon
     - (10.12, 10.88) (2375.44, 10.88) (2375.44, 995.52) (1089.74, 995.52) (1089.74, 2271.20) (10.12, 2271.20)
     - (10.12, 10.88) (2561.28, 10.88) (2561.28, 1264.80) (1275.58, 1264.80) (1275.58, 2540.48) (10.12, 2540.48)
   * - bounding box
     - 2385.56 x 2282.08 (5.444 mm2)
     - 2571.40 x 2551.36 (6.561 mm2)
   * - notch
     - 1285.70 x 1275.68, 30% of the box
     - 1285.70 x 1275.68, a quarter of the box
   * - legs (west width, south height)
     - 1099.86, 1006.40
     - 1285.70, 1275.68
   * - strip beside the bank block on the notch side (core edge to block)
     - 60.06 (west), 124.84 (south)
     - 245.90 (west), 394.12 (south)
   * - L-shaped die; core area of the L
     - 3.804 mm2; 3.706 mm2
     - 4.920 mm2; 4.813 mm2
   * - starting utilization over the L core
     - 58.5%
     - 45.0% (45.2% after the RTL grew to 6,612 flops)

The outline of release 1.0 was fixed from the first full synthesis at four
lanes (36,091 cells, 0.357 mm2 of standard cells). With S the cells after
the scan swap (0.398 mm2), M the nine SRAMs (1.716 mm2) and taps at 1.66%
of the rows, a starting utilization of 45% over the L-shaped core gives
0.45 A = S + M + 0.0166 (A - M), so A = 4.81 mm2. The grids of rows
(2.72 um) and sites (0.46 um) and the SRAMs' offsets from the global
routing grid then fixed the sizes; that derivation is recorded in
runs/outline.rst, and release 1.6's in runs/outline-1.6.rst.

Banks 0 to 3 lie in the outer (north-west) corner of the west leg and
banks 4 to 7 in the outer (south-east) corner of the south leg, two by two,
flush with the outer edges, unrotated, with 60 um between columns and
64.8 um between rows, so that every SRAM's top edge sits 0.8 to 1.5 um
above a 6.9 um line of the global routing grid (1.28 um in the south leg,
1.10 um in the west leg of release 1.6). Bank 8 lies in the elbow's
south-west corner, near the west and south pins. Each bank is oriented so
that its port-0 pins face the channel that opens toward the elbow. Soft
keep-outs 30 um deep cover the channels' mouths. The launch and capture
registers of each bank are placed beside their macro. With the two bank
blocks beside the elbow instead, port 0 facing it, the bank nets were a
third shorter, but routed length, buffers and hold repair at global route
did not improve (runs/closure.rst), so the banks stay at the legs' far
ends. In release 1.6 the bank blocks keep their distance from the notch's
inner corner along the legs, so the bank paths are about as long as
before.

The standard cells are placed freely around the fixed macros. In release
1.6 the elbow (1.10 x 1.01 mm, 0.92 mm2 beside bank 8) cannot hold the
logic at the placement density of 0.55, so the lanes, the combiner, the
error unit, the control, the output queue and the AHB slave spread over
the elbow and the bands between it and the bank blocks: 405 um south of
the west block and 256 um west of the south block. Lanes fenced into the
strips beside their banks, as first planned, could not be routed on four
layers: about 7,800 nets cross between the strips and the elbow (tap loads
and write-backs, sample windows, e and the lane sums), and a third of the
die was over its routing capacity (runs/placement.rst). The tap loads and
write-backs cross the distance from the banks to the elbow in the
register-to-register paths that the wrappers' capture and launch
registers start and end.

Pins: the channelizer input (``ch_*``) lies on the notch's two inner
edges at fixed offsets from its inner corner, the symbol output
(``sym_*``) on the west edge, and the AHB ports, scan ports, clocks and
resets on the south edge, west of the south bank block. flow/pins.tcl
gives the order on each edge and finds the regions from the SRAMs' places.

Signals route on met1 to met4. The grid has met1 rails and met4 straps
(1.6 um wide, 54.4 um pitch for each net) over the logic. Each SRAM's vccd1
ring lies inside its vssd1 ring on met3 and met4 with obstructions around
it, so it can only be reached from met5: the block puts met5 straps (1.6 um
wide, 100 um pitch, VDD and VSS 50 um apart) over each SRAM, on the tracks
of the chip's met5 grid, and extends them 60 um to each side, past the
nearest block strap of each net. No other met5 is used. The chip's tracks
are counted from the notch's inner corner, which keeps its place on the
chip when the legs are thinned: VDD lies 24.32 um above the corner and VSS
74.32 um above it, modulo the pitch, which in release 1.6's block
coordinates is VDD on y = 30.72 + 100 k um and VSS on y = 80.72 + 100 k um
(releases 1.0 to 1.5: 100 and 50 + 100 k um). The whitespace
holds 1.9 nF of decap cells, ten times the capacitance that the logic
switches in a cycle (45.5 mW at 1.8 V and 75 MHz is 187 pF a cycle), placed
before detailed routing where the grid's static drop is largest. The static IR
analysis feeds each rail at the crossings of the block's met4 straps with
the chip's met5 tracks and at the macro straps.

Release 1.1 was placed and routed as an ECO on the signed-off 1.0 database
(runs/eco.rst). Release 1.2 is placed and routed again from its RTL with the
1.0 outline, pins, macro places, grid and scan plan, and so are releases
1.3 and 1.4; release 1.5 is a metal-only ECO on the 1.4 layout. Release
1.6 is placed and routed again from the RTL of release 1.5 on its own
outline. The clock tree builder
balances each gated macro clock pin with the select, launch and capture
registers beside it, because hold at the macro's pins depends on it; each
clock gate is placed at the centre of its sinks' clock pins before the tree
is built, so the macro gate sits beside the macro's clock pin.

Speed grades
------------

The same RTL and the same layout are signed off as two grades. Only the
``clk_core`` period differs. The layout is built for the faster grade:
synthesis, placement, repair and the closure ECO stage all read 11.111 ns,
and the constraints take the period from the grade (``CORE_PERIOD``), with
11.111 ns when none is given.

.. list-table::
   :header-rows: 1

   * - item
     - ``cma_eq``
     - ``cma_eq_90``
   * - ``clk_core`` in ``func``
     - 13.333 ns (75 MHz)
     - 11.111 ns (90 MHz)
   * - sign-off configuration
     - signoff/cma_eq.toml
     - signoff/cma_eq_90.toml
   * - design description
     - design.json
     - designs/cma_eq_90.json
   * - symbol rate for each of 128 carriers (72-cycle block)
     - 130.2 ksym/s (at least 128)
     - 156.3 ksym/s (at least 153.6)
   * - SRAM allowance at full access
     - 5 mW each
     - 6 mW each
   * - workload power goal
     - 90 mW
     - 108 mW

``hclk``, the shift mode, the uncertainties, the port budgets in ns, the
drivers and loads, the outline, the cell count and the IR limit are the
same in both grades. The latencies and the block period are counted in
cycles and do not change: the tap loop keeps its twelve cycles, L stays 8
and the block 72 cycles. The scan ports have a fixed 5.333 ns in ``func``
mode in both grades (0.4 of the 75 MHz period), since they carry no data
there.

At 11.111 ns a stage leaves about 9.3 ns of logic between plain scan
flip-flops and 8.8 ns between scan flip-flops with a reset, after the
uncertainty, the 5% derate, the clock tree's share, clock-to-output and
setup (runs/speed.rst). Three sums of the context control were rebuilt to
meet that with room:

- The end power is summed for both carrier slots, each as one carry-save
  row and one parallel-prefix adder with its saturation, and
  ``end_parity`` selects the finished result, so that the parity's fan-out
  is no longer ahead of the carry chain.
- The error sum and the end sum take the 20-bit addition through a
  parallel-prefix adder.
- The error magnitude (``|d| / 256``) is taken from its own copy of the
  dispersion register and a registered flag for ``d[7:0] = 0``, both
  loaded in the same cycle as the dispersion, so that the error multiply's
  fan-out and the zero test are off the path. A negative dispersion is
  complemented and raised by one only when the flag is set.

Each of these is a module of its own (``context_power``, ``context_sum``,
``error_magnitude`` on ``prefix_adder``), proved equal to the release 1.2
expression it replaces. The adders' inner nets are kept through synthesis,
which otherwise rebuilds them into carry chains sized to the clock. The
lane filter, the lane update, the error multiply and the combiner keep
their 1.2 form: a Booth and carry-save form of the lane arithmetic placed
no faster (runs/speed.rst).

Clocks and resets
-----------------

``clk_core`` clocks the datapath, the banks and the core side of the bridge.
``hclk`` clocks the AHB slave. Each domain's reset is asserted
asynchronously and released through a two-stage reset synchronizer, which
``test_mode`` bypasses. Synchronizers are the two-stage wrapper
``synchronizer``.

The ``clk_core`` tree is built from clock inverters and clock buffers of
2x to 16x, because the tree builder keeps to one buffer family unless it
is given a list, and that family's deeper stages made the 1.2 tree about
1 ns later (runs/clock_tree.rst). After routing, the closure ECO stage
replaces the leaf driver of every clock sink whose pin slew at typical is
over 140 ps with the strongest clock buffer (clkbuf_16), and then trims
the ``clk_core`` tree in up to five rounds (flow/clock_trim.tcl), because
the routed wires move the sinks that the tree builder balanced on its
placement estimate. In each round, on the flow's extraction at ss, the
subtrees whose earliest sink lies more than 0.24 ns before the latest
take a smaller size of their highest tree cell that can take the delay,
or a 1x or 2x clock buffer or a clock delay cell in front of it, and
sinks past 2.92 ns take a larger driver on their path. The new and
resized cells take the room of nearby decoupling cells, are legalized
alone and routed, and the next round reads the layout extracted again.
On the release 1.8 layout the skew at ss is 0.265 ns on sign-off's
parasitics, within the 0.3 ns target, with the latest sink at 2.966 ns
(runs/clock_tree.rst).

Clock gating
~~~~~~~~~~~~

Register groups that load in few cycles are clocked through the wrapper
``clock_gate`` on sky130_fd_sc_hd__sdlclkp, whose test enable is
``scan_en``, so scan shift clocks every register and macro. A register
group of eight bits or more is gated when the workload run shows it loaded
in a small share of the cycles, since its clock pin costs about 3.5 uW at
75 MHz whether it loads or not and a gate costs about 2.9 uW. Groups loaded
in most cycles keep a multiplexer, and so do registers that drive an output
port or take an input port, because their clock arrival must stay near the
mean of their interface's registers. A gated group with an asynchronous
reset also opens its gate while the reset is asserted.

.. list-table::
   :header-rows: 1

   * - unit
     - gated groups
     - gate enable
   * - lanes
     - each tap set's tap registers; the regressor delay line
     - load, arrival or update of that tap; update step
   * - stager
     - sample entries; the two hold entries; end positions
     - entry write; hold push or pop; block start or early close
   * - bank wrappers
     - macro clock; address, data, mask and write registers; read data
     - registered select; request; the cycle after an access
   * - tap store control
     - set tags, valid and written flags; pending replacements; tap read data
     - block start or tap write; block start or a pending replacement; tap read answer
   * - error unit
     - each of the three error entries
     - entry fill or queue pop
   * - context control
     - carriers and state tag; CONFIG and STATE registers; error sums; end
       state; access read data; ENTER and EXIT levels; each telemetry count
     - block start; the read's return; dispersion; block end; answer; write;
       event or write
   * - init sequencer
     - word address
     - initialization
   * - bridge, core side
     - access address, write flag and data; read data
     - request taken; read answered
   * - AHB slave
     - bridge address and write flag
     - request raised

Left with multiplexers: the lanes' accumulators and dither generators and
the issue tags (loaded in about 80% of cycles), the output symbol registers
and ``ahb_rdata`` (output ports), the slave's transfer address and write
data registers (input ports), the output queue's three entries, and groups
below eight bits. The queue's entries load on a pop, which depends on
``sym_ready`` in the same cycle: a gate would clock them earlier than their
neighbours and take that time from the symbol budget, and registering the
enable would send a symbol twice when an entry sends and loads in one
cycle. runs/power.rst
lists each group with its activity in the workload run.

The bridge is a four-phase handshake. The AHB side loads the address, write
flag and write data into registers without reset, only while the handshake
is idle, and then raises req. The core side sees req through a
synchronizer, performs the access once, loads the read data into registers
without reset and raises ack. Each side resets its copy of the other side's
handshake signal to busy and starts a new transfer only after it reads
idle. The core drops a request whose req falls before its ack, so no
request is replayed or answered by a stale acknowledge. The core's reset
state reaches the AHB side through a synchronizer; while the core is in
reset, the AHB slave answers core accesses with ERROR.

The AHB slave leaves its reset two ``hclk`` edges after ``hresetn`` rises.
Two flops take an address phase in those two cycles, hold
``ahb_readyout`` low until the slave has left reset, and let the slave take
the transfer from its idle state. The ``hresetn`` pin clears them, so
``ahb_readyout`` is high while the pin is low, from power-up on. Their
inputs are low when the pin rises, because the fabric drives ``ahb_trans``
IDLE throughout the reset, so their release needs no synchronizer.

Each reset must be held low for at least 200 ns. That covers the other
domain's synchronizer and a whole handshake round trip (two ``hclk`` and two
``clk_core`` synchronizer stages and the access itself), so a pending
transfer is ended cleanly whichever reset falls.

Scan
----

Full scan covers both domains. Chains 0 to 7 are on ``clk_core`` and chain
8 on ``hclk``. No chain crosses a domain or ends on a synchronizer's first
stage. The scan ports stand in the RTL with ``scan_out`` tied low. The
chains are stitched by location after the first global placement, and
taken apart and ordered again on the legal placement before the clock tree,
in the shortest of serpentine orders over bands of 10 to 100 um. In
``func`` mode ``scan_out`` carries no functional data. The spare
flip-flops stand on no chain (Spare cells below).

Spare cells
-----------

From release 1.4 the layout carries groups of spare cells, so that a late
functional fix can go into the metal layers while the base layers stay as
they are. The RTL, the testbench and the limits are those of release 1.3.
The flow creates the groups (flow/spares.tcl), so they are not in the
synthesized netlist. How an ECO uses them is in the integration notes
(Spare cells).

Groups
~~~~~~

A group holds one of each cell below, enough for a small decode, a
multiplexer, a comparison or a delay, and one bit of state. The cells
stand in one row with the tie cell in the middle, and take 43.7 um of row
with a site of padding on each side of the tie cell. A cell is named
``spare_g<NNN>_<role>`` (``spare_g017_nand4``, for example) and the group's
tie net ``spare_g<NNN>_low``. The list is in flow/spare_cells.tcl.

.. list-table::
   :header-rows: 1

   * - role
     - cell (sky130_fd_sc_hd)
     - per group
     - use in an ECO
   * - ``inv``
     - inv_2
     - 1
     - polarity
   * - ``buf``
     - buf_2
     - 1
     - drive, splitting a load
   * - ``buf_strong``
     - buf_8
     - 1
     - long wires and large loads
   * - ``nand2``
     - nand2_2
     - 1
     - decode
   * - ``nor2``
     - nor2_2
     - 1
     - decode
   * - ``nand4``
     - nand4_1
     - 1
     - four-input decode
   * - ``aoi``
     - a21oi_2
     - 1
     - AND-OR select
   * - ``mux``
     - mux2_2
     - 1
     - select
   * - ``xor``
     - xor2_1
     - 1
     - compare
   * - ``delay``
     - dlygate4sd3_1
     - 1
     - hold repair
   * - ``flop``
     - sdfrtp_1
     - 1
     - a state bit with reset
   * - ``tie``
     - conb_1
     - 1
     - low level for the group's inputs

The flip-flop is the scan flip-flop with asynchronous reset that the
design's registers use, because full scan admits no other flip-flop. An
ECO that takes it stitches it into its domain's chain in metal.

Grid
~~~~

The groups follow the logic of the legal placement, which the flow reads
by query. The core is divided into 170 um squares from its lower-left
corner. Every square that holds at least ``SPARE_MIN_CELLS`` logic cells
(10, flow/config.mk) gets a group at the free row span nearest its centre.
Further groups are then added one at a time while a logic cell or a pin
lies more than 140 um from every group. Each goes to the row span nearest
the centre of the cells left out in the square that holds most of them.
Pins count here because repair later draws buffers toward them. Logic
cells are the standard cells other than tap, fill, decap and diode cells,
and on the final layout the report also leaves out cells whose outputs
drive no net, such as the load inverters of the antenna repair.
A distance runs from a cell's centre to the far corner of a group, so that
the whole group lies within it. No two groups stand in the same or
adjacent rows within four sites of each other.

The spare report's bound is 150 um (Spare report below). Every cell of a
square lies within 170 / sqrt(2) = 120.2 um of the square's centre, and
a group's far corner adds at most half the group's length (21.9 um).
That gives 142.1 um and leaves about 8 um for the row grid and for
legalization, where a 200 um pitch would give 163 um. The added groups
are placed to 140 um, 10 um inside the bound, for the same reason. They
cover squares below the threshold and squares whose nearest free row span
lies far from their centre, such as those over an SRAM.

The release 1.4 closing run (a clean ``make signoff`` of commit 1845f50),
the release 1.6 closing run (commit 58a0161), on its smaller outline and
by the same rule, and the release 1.7 closing run (commit 73fd65e) gave
the figures below (runs/spares.rst, runs/outline-1.6.rst,
runs/signoff.txt).

.. list-table::
   :header-rows: 1

   * - item
     - release 1.4
     - release 1.6
     - release 1.7
   * - groups on the grid
     - 87
     - 71
     - 75
   * - groups added for reach
     - 18
     - 11
     - 10
   * - groups
     - 105
     - 82
     - 85
   * - spare cells
     - 1,260
     - 984
     - 1,020
   * - share of the synthesized cells
     - 3.3% of 37,742
     - 2.5% of 39,066
     - 2.5% of 41,014
   * - nearest whole group on the final layout, worst
     - 141.5 um
     - 139.6 um
     - 140.3 um
   * - nearest whole group on the final layout, mean
     - 82.3 um
     - 82.5 um
     - 81.5 um

Creation and protection
~~~~~~~~~~~~~~~~~~~~~~~

The groups are created at the end of the placement legalization stage
(flow/place_legalize.tcl), after the scan chains are stitched again on the
legal cells. The stitch traces every scan flip-flop's clock to a port, and
its sweep deletes buffers, inverters and delay cells that drive nothing,
so a spare met by either would stop the stage or be lost. Both skip every
instance whose name begins with ``spare_``, so that no later run of them
takes a spare.

Every input of a group is on its tie cell's ``LO`` output and every output
is open. The groups are legalized with the rest of the placement and then
fixed (placement status FIRM). The logic spares and the tie nets are
dont_touch, so that repair leaves them as they are. The flip-flop is not,
because the clock tree builder stops on a dont_touch flip-flop. Its
``CLK``, ``RESET_B``, ``D``, ``SCD`` and ``SCE`` are all on the tie net, so
it is held in reset and stands in no clock tree and on no chain. The scan
checks (the floorplan check and the scan shift simulation's chain reader)
list it apart as a spare. A spare switches nothing and draws leakage only.
The power by group (scripts/power_groups.py) gives the spare cells a row
of their own.

A tie cell legalized against some of its neighbours breaks the kit's
npc.2 rule, and no metal change can mend that once the base layers are
made. Every tie cell therefore gets one site of placement padding on each
side before each legalization: in placement, in the clock tree stage, in
the global routing stage (repair and antenna diodes), before the decap
cells go in ahead of detailed routing, and in the closure ECO stage.

Creation writes the count of spares by cell type into the flow's results
(spares.txt). After every stage from legalization to the final database,
and after both steps of the closure ECO stage, make compares the stage's
database with that count and checks that every spare is still fixed
(scripts/spare_count.tcl). Where either check fails, make deletes the
stage's database and stops.

Spare report
~~~~~~~~~~~~

``make spare-report`` reads a final database (by default the closure ECO
stage's) and writes three tables: each group's cells, their places and
whether the group is whole (groups.txt); each logic cell's distance to the
far corner of its nearest whole group (distances.txt); and the net on
every spare pin (pins.txt). A group is whole when it holds all twelve
cells, none of them is used and none of its pins is on a logic net. A used
spare is one named on the list that an ECO writes (``USED_SPARES``, format
in the integration notes), and it counts as logic. The report fails when:

- on a layout without a used-spare list, a logic cell lies more than
  150 um from a whole group;
- a spare pin is neither open nor on its group's tie net, and its spare is
  not on the used-spare list;
- the used-spare list names an instance that is not a spare of the layout;
- a spare is not the cell of its role, or no group is whole.

On a layout with a used-spare list (an ECO layout) the distances are
reported but the bound is not applied, because the groups that the ECO
used are no longer whole. ``make signoff`` runs the report.
``make spare-report-faults`` runs it on two copies of the final database.
The copy without the group nearest the centre of the logic must fail on
distance. The copy with that group's NAND input moved from its tie onto
the nearest logic net must fail on the pin, and must pass once that spare
is on a used-spare list.

Metal-only ECO
--------------

Release 1.5 answers the two-cycle ERROR at the unnamed addresses
16'h2400 to 16'h2FFF and 16'h3010 to 16'h3FFF (interface specification,
AHB-Lite slave). The RTL, model and testbench of release 1.4 stay as they
are, and the change is three patches in eco/ that make applies to a copy
under build/eco (the RTL patch, the model patch and the bench patch).
This section describes that release; from release 1.6 the three patches
are applied to the RTL, model and testbench themselves, the ECO's stage and
scripts have left the tree, and the release 1.5 commit rebuilds it. In
the RTL the slave decodes the two ranges from ``ahb_addr[13:4]`` in the
address phase and adds the result to its malformed term, so no state is
added::

   unnamed = ahb_addr[13] & (ahb_addr[12] ? ahb_addr[11:4] != 0 : ahb_addr[11:10] != 0)

Gates
~~~~~

In the layout the decode is built from nine spares of the two groups
nearest the slave's address logic. The malformed term of the 1.4 netlist
has one four-input gate that checks ``ahb_size[0]``, ``ahb_size[2]`` and
``ahb_addr[1:0]``; its output (high for a well-formed transfer) is cut from
its loads and passes through a multiplexer that forces it low at an
unnamed address. The gates are listed in flow/eco_decode.tcl, and the
layout stage and the logical ECO netlist both apply that list.

.. list-table::
   :header-rows: 1

   * - spare
     - inputs
     - output net
   * - g092 mux
     - S ``eco_named``, A1 the well-formed term, A0 the tie
     - ``eco_well_formed_named``, to the former loads of the well-formed term
   * - g092 nand2
     - ``ahb_addr[13]``, ``eco_page_unnamed``
     - ``eco_named``
   * - g092 nor2
     - ``ahb_addr[11]``, ``ahb_addr[10]``
     - ``eco_zero_11_10``
   * - g092 aoi
     - ``ahb_addr[7]`` on A1 and A2, ``ahb_addr[6]``
     - ``eco_zero_7_6``
   * - g026 inv
     - ``eco_zero_11_10``
     - ``eco_any_11_10``
   * - g026 nand4
     - ``eco_zero_11_10``, ``eco_zero_9_8``, ``eco_zero_7_6``, ``eco_zero_5_4``
     - ``eco_any_11_4``
   * - g026 mux
     - S ``ahb_addr[12]``, A0 ``eco_any_11_10``, A1 ``eco_any_11_4``
     - ``eco_page_unnamed``
   * - g026 nor2
     - ``ahb_addr[9]``, ``ahb_addr[8]``
     - ``eco_zero_9_8``
   * - g026 aoi
     - ``ahb_addr[5]`` on A1 and A2, ``ahb_addr[4]``
     - ``eco_zero_5_4``

The AND-OR-invert with both AND inputs on one address bit serves as a
second NOR. The gates that meet the slave's logic stand in the nearer
group (g092, beside the four-input gate), and the wires between the groups
are driven by the two-fold NOR, AND-OR-invert and multiplexer rather than
by the four-input NAND. The address bits are taken after the port buffers,
on the nets that already carry them into the slave.

Layout stage
~~~~~~~~~~~~

``make metal`` runs on the final 1.4 database:

#. flow/eco_edit.tcl finds the groups by query, clears dont_touch on the
   used spares and their tie nets, takes their used inputs off the tie,
   joins them to the logic nets, moves the well-formed term's loads to the
   new multiplexer, and cuts the wires of every net whose pins changed
   (13 nets: ten address bits, the well-formed term and two tie nets). It
   writes the patched DEF, the used-spare list and the list of touched and
   new nets (9 new).
#. flow/eco_route.tcl reads the patched DEF into a scratch session, makes
   every other signal net a special net whose wire shapes become special
   wires, and routes the 22 listed nets alone, without timing and with
   antenna violations mended by metal bridges. Markers on a listed net, or
   a cell added, stop the stage.
#. scripts/eco_splice.py puts the routed nets' wiring into the patched
   DEF, which becomes the ECO database, and the flow's final report and GDS
   merge run on it.

No cell is added, removed, moved or resized, and no fill or decap cell
changes, so every base layer is that of release 1.4. ``make eco-nets``
compares the 1.4 and 1.5 DEF and fails where a net outside the list, or a
clock net, has other wiring, or where any section other than the nets
differs. ``make mask-list`` compares the two GDS layer by layer and fails
where a layer below the contact from local interconnect to metal 1
changes.

The logical ECO netlist is the 1.4 synthesized netlist with the same nine
spares and their group tie cells put in by the same procedure
(scripts/eco_reference.tcl). The equivalence check proves it equal to the
patched RTL, and fails on a copy with the page multiplexer's inputs
swapped. Sign-off's equivalence compares the ECO layout with it, and its
RTL comparison with the patched RTL.

