Tap store on eight 256x32 banks
===============================

The tap store was planned on four 512x32 macros. The current memory
release withdraws that shape, so the store is built from eight
sky130_sram_1kbyte_1rw1r_32x256_8 macros, with a ninth for the carrier
context. This note lists what the rebanking changes and the latencies it
keeps.

Organization
------------

Each 32-bit word holds one complex tap, and each carrier takes two words
of a bank at addresses {carrier[6:0], w}. With four lanes, lane j owns
banks 2j and 2j + 1, and bank 2j + h word w holds tap j + 8h + 4w. A lane
therefore reads and writes only its own two banks, which sit beside it in
the floorplan, and all eight banks work in parallel. Loading or writing
back a whole tap set of 16 taps takes two bank cycles, the same as with
four 512x32 macros holding four words per carrier.

The specification (Memories) gives the map at two lanes. The
initialization, the next-set load, the write-back and the AHB decode use
the one map. Every build copies the kit's library and LEF lists without
sky130_sram_2kbyte_1rw1r_32x512_8, so an instance of the withdrawn macro
fails at link. scripts/check_withdrawn.tcl looks for it in the synthesized
netlist, the final netlist and the final DEF; in the closing run it found
none in any of the three.

Latencies kept
--------------

.. list-table::
   :header-rows: 1

   * - latency
     - value at four lanes
     - how it is kept
     - measured in the closing run (bench ``workload``)
   * - error of a symbol to that carrier's taps
     - by its third following symbol (twelve cycles)
     - the update of symbol n's group c is written at the end of s + 11 + c, the cycle before symbol n + 3 reads group c
     - 6,144 symbols of 384 blocks equal the model's bit for bit, and the model adapts symbol n + 3 with symbol n's error
   * - cycles lost between blocks
     - none at the input or the issue
     - the next tap set is loaded into registers in the four cycles between the block's ``ch_sob`` and its first group, and the retiring set is written back after its last update; ``ch_ready`` is never low for want of a tap set or context
     - every ``ch_sob`` accepted exactly 72 cycles after the last, 130.2 ksym/s for each of 128 carriers
   * - acceptance of a symbol's last sample to its output
     - 7 to 12 cycles (at most three symbol periods)
     - L = 8 from first issue to ``sym_valid``, and the pacing accepts a symbol's newest sample no earlier than four cycles before the symbol's first issue
     - at most 12 cycles (3.0 symbol periods)
   * - output stall
     - none in the sustained stream
     - four output credits cover the eight cycles from issue to output
     - none: ``sym_ready`` stays high and every symbol leaves within the latency bound

The read path of each macro ends at a register beside the macro at the
rising edge after the macro's falling-edge output, and every macro input
comes from a register beside it. A bank request therefore returns its
data three cycles later, and the load fits between ``ch_sob`` and the first
issue with one cycle to spare.
