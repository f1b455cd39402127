cma_eq interface
================

This document states what is seen at the ports and registers of
``cma_eq``, fully enough to verify the block from. Numerics, pipeline and
memories are in the specification. It describes
releases 1.7 and 1.8, whose ports and registers are the same at both
speed grades.
Earlier releases are given as history where they differ: release 1.0 has
no TELEMETRY register, and releases 1.0 to 1.4 answer OKAY at unnamed
addresses. Release 1.6 departs from this document in three cases, which
the integration notes (Releases) list.

Ports
-----

Every input goes to a flip-flop and every output comes straight from a
flip-flop, except ``ahb_readyout``, which is a gate on three flip-flops
(see Resets). No path runs from an input to an output.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - datapath clock, 75 MHz (``cma_eq``) or 90 MHz (``cma_eq_90``)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - datapath reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 50 MHz
   * - ``hresetn``
     - in
     - 1
     - async
     - AHB reset, active low
   * - ``ch_valid``
     - in
     - 1
     - ``clk_core``
     - sample valid
   * - ``ch_ready``
     - out
     - 1
     - ``clk_core``
     - sample accepted when ``ch_valid`` and ``ch_ready`` are high
   * - ``ch_i``, ``ch_q``
     - in
     - 10 each
     - ``clk_core``
     - sample, signed
   * - ``ch_tag``
     - in
     - 7
     - ``clk_core``
     - carrier, read with ``ch_sob``
   * - ``ch_sob``, ``ch_eob``
     - in
     - 1 each
     - ``clk_core``
     - first and last sample of a block
   * - ``sym_valid``
     - out
     - 1
     - ``clk_core``
     - symbol valid; held with its data until taken
   * - ``sym_ready``
     - in
     - 1
     - ``clk_core``
     - symbol taken when ``sym_valid`` and ``sym_ready`` are high
   * - ``sym_i``, ``sym_q``
     - out
     - 12 each
     - ``clk_core``
     - equalized symbol, signed
   * - ``sym_tag``
     - out
     - 7
     - ``clk_core``
     - carrier of the symbol
   * - ``ahb_sel``
     - in
     - 1
     - ``hclk``
     - HSEL
   * - ``ahb_addr``
     - in
     - 14
     - ``hclk``
     - HADDR, byte address
   * - ``ahb_trans``
     - in
     - 2
     - ``hclk``
     - HTRANS
   * - ``ahb_write``
     - in
     - 1
     - ``hclk``
     - HWRITE
   * - ``ahb_size``
     - in
     - 3
     - ``hclk``
     - HSIZE
   * - ``ahb_wdata``
     - in
     - 32
     - ``hclk``
     - HWDATA
   * - ``ahb_ready``
     - in
     - 1
     - ``hclk``
     - HREADY of the fabric
   * - ``ahb_rdata``
     - out
     - 32
     - ``hclk``
     - HRDATA
   * - ``ahb_readyout``
     - out
     - 1
     - ``hclk``
     - HREADYOUT
   * - ``ahb_resp``
     - out
     - 1
     - ``hclk``
     - HRESP, 1 for ERROR
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     - static
     - bypasses the reset synchronizers, 0 in ``func``
   * - ``scan_in``
     - in
     - 9
     - both
     - chain inputs, chains 0 to 7 on ``clk_core``, 8 on ``hclk``
   * - ``scan_out``
     - out
     - 9
     - both
     - chain outputs; no functional data

Port timing
-----------

Every budget is the outside's share of the path, in ns, counted from the
mean clock arrival at the block's registers. The budgets are the same in
both grades, so the time left inside the block is smaller at 90 MHz.
Minimum delays are 0. Every input is driven by sky130_fd_sc_hd__buf_4 and
every output carries 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output budget
     - left inside, ``cma_eq`` (13.333 ns)
     - left inside, ``cma_eq_90`` (11.111 ns)
   * - ``ch_*``
     - ``clk_core``
     - 4.7
     - 8.233
     - 6.011
   * - ``sym_*``
     - ``clk_core``
     - 6.7
     - 6.233
     - 4.011
   * - ``ahb_*``
     - ``hclk`` (20 ns)
     - 11.0
     - 8.4
     - 8.4
   * - ``scan_in``, ``scan_out`` in ``func``
     - their chain's clock
     - 5.333
     -
     -
   * - every port in ``shift``
     - 50 ns on both clocks
     - 20.0
     - 29.6 or 29.4
     - 29.6 or 29.4

The time left is the period less the budget and the setup uncertainty
(0.4 ns on ``clk_core``, 0.6 ns on ``hclk``). In ``func`` mode ``scan_out``
carries no data and is not timed.

Sample stream
-------------

A sample is accepted in a cycle in which ``ch_valid`` and ``ch_ready`` are
both high. ``ch_valid`` may fall before its sample is accepted. Block
structure, pacing, padding of short blocks and the handling of samples
outside a block are given in the specification (Blocks and symbols; Short
and malformed blocks; Issue and pacing). In a sustained stream with
``ch_valid`` and ``sym_ready`` always high, consecutive ``ch_sob``
acceptances are 72 cycles apart at four lanes. At two lanes they are 128
cycles apart, and 144 after a block that follows a block of its own
carrier, except that the first two blocks of the stream are 124 cycles
apart. Every symbol's latency is at least 7 cycles and at most three symbol
periods, which is 12 cycles at four lanes and 24 at two.

Symbol stream
-------------

``sym_valid`` stays high, with ``sym_i``, ``sym_q`` and ``sym_tag`` stable,
until ``sym_ready`` is high. Symbols leave in issue order. At most four
symbols are between their first issue and the output handshake; when all
four credits are taken, issue stops and, through the pacing, so does
``ch_ready``. Symbols that the specification calls suppressed never appear.
Nothing is lost or reordered by a stall.

AHB-Lite slave
--------------

The slave takes a transfer in a cycle in which ``ahb_sel``, ``ahb_ready``
and ``ahb_trans[1]`` are high (NONSEQ or SEQ; bursts are taken as single
transfers). IDLE and BUSY get a zero-wait OKAY. A transfer must be a word
(``ahb_size`` = 2) at an aligned address; any other gets ERROR. A
transfer to an address that the register map does not name (16'h2400 to
16'h2FFF and 16'h3010 to 16'h3FFF) also gets ERROR, which the slave decodes
in the address phase from ``ahb_addr[13:4]`` (releases 1.5 to 1.8; in
releases 1.0 to 1.4 it went through the bridge, read zero and got OKAY). Every other
transfer goes through the bridge to the core and is answered after the
core has done it, with wait states (``ahb_readyout`` low) meanwhile.
Outside reset and initialization its data phase lasts at most 17
``clk_core`` periods plus 6 ``hclk`` periods, which is 17 ``hclk`` cycles
with ``clk_core`` at 75 MHz and 15 at 90 MHz.
ERROR is the usual two-cycle response: ``ahb_readyout`` low with
``ahb_resp`` high, then both high. A transfer that gets ERROR changes
nothing in the core.

While the core is in reset every transfer to a named address gets ERROR.
While the core is initializing after reset, such transfers wait. A
malformed transfer, and a transfer to an unnamed
address, never reaches the bridge and gets its two-cycle ERROR at once in
either case. While ``hresetn`` is low the slave takes no transfer and
``ahb_readyout`` is high.

Register map
------------

Byte addresses; every register is a 32-bit word.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 16'h0000 + 64 c + 4 t
     - TAP[c][t]
     - read, write
     - tap t of carrier c: I in bits 31:16, Q in bits 15:0
   * - 16'h2000 + 8 c
     - CONFIG[c]
     - read, write
     - carrier configuration, below
   * - 16'h2004 + 8 c
     - STATE[c]
     - read, write
     - carrier step state, below
   * - 16'h3000
     - ENTER
     - read, write
     - bits 15:0, error power below which a block counts toward tracking; reset 16'h0040
   * - 16'h3004
     - EXIT
     - read, write
     - bits 15:0, error power above which tracking ends; reset 16'h0080
   * - 16'h3008
     - BLOCKS
     - read, write
     - bits 3:0, blocks below ENTER that start tracking; reset 4
   * - 16'h300C
     - TELEMETRY (release 1.1)
     - read, write (subtracts)
     - event counts, below; in release 1.0 reads zero and ignores writes
   * - any other
     -
     - read, write
     - ERROR, writes are ignored (releases 1.5 to 1.8); releases 1.0 to 1.4: reads zero, writes are ignored, OKAY

Unused bits read zero. c is the carrier tag 0 to 127 and t the tap 0 to 15.

CONFIG[c], owned by software:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - default
     - function
   * - 15:0
     - radius
     - 16'h0400
     - R, unsigned; the target modulus is R x 64 in y units squared
   * - 19:16
     - acquire
     - 8
     - step shift while acquiring
   * - 23:20
     - track
     - 11
     - step shift while tracking
   * - 30:24
     - bin
     - c
     - channelizer bin of the carrier, stored for software
   * - 31
     - freeze
     -
     - 0; when set, the carrier's blocks are filtered and never adapted

STATE[c], owned by the datapath:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - default
     - function
   * - 15:0
     - power
     - 16'hFFFF
     - smoothed error power P
   * - 19:16
     - count
     - 0
     - blocks below ENTER
   * - 20
     - tracking
     - 0
     - the carrier uses its tracking shift

TELEMETRY, counted by the datapath (release 1.1):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - reset
     - function
   * - 15:0
     - full_scale
     - 0
     - output symbols whose I or Q is at full scale
   * - 31:16
     - short_blocks
     - 0
     - short blocks

The specification (Telemetry) defines the events, the hold at 16'hFFFF and
the subtraction by a write.

Defaults are written by the initialization after every core reset. The
global registers ENTER, EXIT and BLOCKS and the TELEMETRY counts reset with
the core.

Where requests meet
-------------------

An AHB access reaches the core at one point in the sample stream. The
outcomes below are stated against the start of each block, which is the
acceptance of its ``ch_sob`` sample. A block whose ``ch_sob`` sample waits
in the stager behind a padding (specification, Short and malformed blocks)
starts when that padding ends, which is before ``ch_ready`` rises again.
An access that is still in flight (from its address phase to its response)
while a block of the same carrier starts may fall before or after that
block; the order is free there, and the outcome is one of the two below.
TELEMETRY accesses are stated against the ``clk_core`` cycle in which the
core performs them.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - TAP write and blocks of that carrier
     - The write completes once the bank holds the value. Every block of the carrier that starts after the write completes starts with the written tap and the carrier's other taps as adapted. Blocks started before it run on with their own value of that tap, and their updates of that tap are not stored, also when the set is retiring or is kept for a back-to-back block.
   * - TAP read and blocks of that carrier
     - Returns the tap as of the end of the carrier's last block whose taps have been written back, or a written value that came later. A block's taps are written back two to five cycles after the update side's step in which its last update is multiplied, 3G - 2 steps after its last issue (specification, Update side). A read before then returns the value before that block.
   * - CONFIG write and blocks of that carrier
     - Read by a block at its start. A block that starts after the write completes uses the new radius, shifts and freeze; a block already started uses the old.
   * - freeze set or cleared
     - As a CONFIG write. A frozen block filters and outputs as usual, changes no tap, leaves STATE as it was and does not step the LFSRs.
   * - bin rewritten (re-tune to a neighbouring bin)
     - As a CONFIG write. Taps and step state are kept; the bin is stored and read back only.
   * - STATE write and blocks of that carrier
     - Stored in the bank. If a full, non-frozen block of the carrier that started before the write completes is still running, its end state is stored over the written one and the carrier's next block starts from that end state. Otherwise the next block starts from the written state. A full block runs until its end state is stored, at most 8 cycles after the later of the acceptance of its position 46 and the first ``sym_valid`` cycle of its symbol 15.
   * - ENTER, EXIT or BLOCKS write
     - Used from the next block end on; the order against a block end in flight is free.
   * - back-to-back blocks of one carrier
     - The second block starts from every update of the first, including its symbol 15, with no idle cycle in a gapless stream.
   * - malformed blocks
     - As the specification states under Short and malformed blocks.
   * - TELEMETRY write and an event that reaches the count in its cycle
     - The write's field is subtracted first, stopping at zero, and the event is then counted. A write-back of the value read therefore loses no event while the count is below 16'hFFFF.
   * - TELEMETRY write of more than the count
     - The count stops at zero. The excess is not taken from later events.
   * - TELEMETRY read and events in flight
     - Both fields are the counts in the cycle of the read. An event reaches its count at most four ``clk_core`` cycles after the combiner produces the symbol or the stager closes the block. A read in that window may or may not include it, and an event still in its detector's register appears in a later read.
   * - two short blocks closing on one sample
     - A sample with ``ch_sob`` and ``ch_eob`` while a block is open ends the open block and its own, and ``short_blocks`` grows by two. A ``ch_sob`` where position 46 would be counts one, and a ``ch_eob`` at position 46 counts none.
   * - TELEMETRY write-back at the hold value
     - Events are lost. If a field reads 16'hFFFF, 200 more events arrive and 16'hFFFF is written back, the count is 0. A field that reads 16'hFFFF means at least that many events.
   * - TELEMETRY and the two resets
     - ``core_rst_n`` clears both counts, and accesses get ERROR while the core is in reset, as for every core register. ``hresetn`` alone leaves the counts and the counting as they were. A write cut by ``hresetn`` is subtracted in full or not at all.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - effect
   * - ``core_rst_n``
     - 200 ns
     - Clears the datapath, the tap sets, the LFSRs, the queue, the global registers, the TELEMETRY counts and the core side of the bridge. ``ch_ready`` and ``sym_valid`` are low from the asserting edge. AHB transfers get ERROR until the core reset has ended, then wait for the 256-cycle initialization, which rewrites every tap and context word to its default. ``ch_ready`` first rises 257 cycles after the core leaves reset.
   * - ``hresetn``
     - 200 ns
     - Clears the AHB slave and its side of the bridge. A transfer in flight is abandoned: a write reaches the core intact or not at all, and no later transfer takes its response. The sample and symbol streams run on, and the TELEMETRY counts go on counting.

Both resets may be asserted together. Each domain leaves reset on the
second rising edge of its clock after its reset pin rises, because the
release passes a two-stage synchronizer. The fabric may start a transfer in
the first ``hclk`` cycle after ``hresetn`` rises. A transfer addressed in
that cycle or the next is held with ``ahb_readyout`` low until the slave
has left reset, and is then taken as usual. While ``hresetn`` is low the
fabric must drive ``ahb_trans`` IDLE, as AHB-Lite requires of every master;
an address phase still on the bus at the first ``hclk`` edge after
``hresetn`` falls is ignored, and ``ahb_readyout`` stays high throughout
the reset.

The AHB side sees the core's reset state through a synchronizer, 35 to
90 ns late. A transfer to a named address taken while the core is in reset
gets ERROR after about seven ``hclk`` cycles, unless ``core_rst_n`` rises in
that time, when it may be served instead (the order is free). A transfer
to a named address taken after the core's reset has ended waits for the
initialization and is served. A transfer to an unnamed address gets
the two-cycle ERROR at once, in reset and during the initialization too
(releases 1.5 to 1.8; in releases 1.0 to 1.4 it behaved as a named one
and then read zero). A transfer held over the release of ``hresetn`` starts its ERROR once
the slave has left reset.
