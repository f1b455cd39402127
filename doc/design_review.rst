Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who worked concrete cases through it. A second reading of the plan
added cases D1 to D4, the first placements added D5, and the first routed
sign-off added D6 and D7. The plan of release 1.1, the TELEMETRY register
made as an ECO on the 1.0 layout, was reviewed in the same way and added
E1 to E4, and its first sign-off added E5 to E7. The plan of release 1.2,
clock gating for power, added P1 to P3, and the plan of release 1.3, the
90 MHz grade, added S1 to S6. The plan of releases 1.4 and 1.5, spare
cells and a metal-only ECO, added M1 to M8, whose checks ran in the
release 1.4 and 1.5 closing runs. The plan of release 1.6, a compact
outline, added A1 to A5, whose checks ran in the global-route trials and
the release 1.6 closing run. Each finding below
gives the failing case, its severity, the fix taken into the
specification, and the testbench run or flow run that covers it. Run names are the testbench's plusargs (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 27 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With 128 carriers in turn and L = 7, a block's symbol 0 issued in cycle 71 while its sample 15 was only offered in cycle 72; a ``ch_valid`` gap there multiplies tap 15 by a missing sample.
     - serious
     - A group issues only when its samples are in the windows, two cycles after acceptance. L = 8 and the block period is 72 cycles (130.2 ksym/s per carrier).
     - ``workload`` (72-cycle period, ``carrier_ksps``); ``gaps``
   * - R2
     - Two tap-bank maps: initialization wrote the centre spike by one and the load read it by the other, so tap 7 arrived as tap 13.
     - serious
     - One lane-derived map, used by initialization, load, write-back and the AHB decode.
     - ``registers`` (readback of every tap after initialization); first symbols of ``workload`` against the model
   * - R3
     - A ``ch_valid`` gap before sample 29 let symbol 7 use symbol 5's error, against the rule that symbol k uses errors up to k - 3. Holding ``sym_ready`` low did the same.
     - serious
     - The update side advances in issue steps, and drains in real time only after a block's last issue.
     - ``gaps``, ``stall`` against the timing-independent model
   * - R4
     - A bin, radius or freeze write to a carrier in traffic was overwritten by the block-end context write-back, and a carrier in back-to-back blocks never retired, so a tap write to it was lost.
     - serious
     - The context is split into a software word read at each block start and a datapath word written at block end. Every set, a kept one too, is written back. Written taps are flagged (D1).
     - ``ahb``
   * - R5
     - ``hresetn`` low for 40 ns while the core held a read: the core completed the old read after the AHB side raised a new write, which took the stale acknowledge.
     - serious
     - Each side resets its copy of the other's handshake signal to busy and starts only after reading idle; the core drops a request whose req falls before its ack; each reset's minimum length (200 ns) covers a round trip.
     - ``resets``
   * - R6
     - At LANES = 2, e was formed at s + 13 and written by s + 15 + c, so symbol n + 2 used e(n); the regressor delay was wrong and a same-carrier block waited eight cycles.
     - serious
     - The adaptation order is stated in issue steps at either LANES value; the regressor delay is 3G - 2 steps; the model takes LANES as a parameter.
     - own test at LANES = 2 (``make lanes2``)
   * - R7
     - At ss the update add (s + 11) was 0.65 ns short, the squares (s + 7) 0.9 ns short, and s + 6 had 0.07 ns with the output bypass in it.
     - serious
     - Update partial products reduced to two rows in s + 10; squares with R folded in; output registers loaded from y in s + 7; fast adders required of synthesis.
     - placed timing at ss in runs/ (within 5% of the period), then sign-off slack
   * - R8
     - The SRAM address and mask pins carry a 0.04 ns transition limit in the typical-only Liberty that no cell meets at ss, so repair stops on them.
     - serious
     - The flow reads a run-time copy of the view that holds those pins to 0.15 ns instead, and the sign-off configuration lists them as macro pins. The SDC cannot limit single pins, so it sets its transition limit (1.5 ns) on the design, and sign-off holds the listed pins to that. The project's own check holds all 180 pins to 0.15 ns on the final layout, at every corner and mode, with sign-off's parasitics. Tie cells of the unused read port stand beside their pins, and their wires are double width where the pin's edge lies on the core's.
     - sign-off electrical check; ``make macro-pin-slew`` and its faulty copy
   * - R9
     - The macros' vccd1 ring lies inside the vssd1 ring on met3 and met4 with obstructions, so a met1 and met4 grid cannot reach it.
     - serious
     - met5 straps over each SRAM on tracks of the chip's met5 grid, joined to the block's met4 straps; IR fed at the crossings with the chip's straps.
     - sign-off grid, macros and ir checks; the floorplan check (met5 only over the SRAMs)
   * - R10
     - No idle cycle between blocks cannot hold at the filter's issue, since the lead-in must follow the previous block's last sample.
     - minor
     - The preserved property is stated: no input or issue cycle is lost at a carrier switch; the filter is idle 8 cycles a block.
     - ``workload`` (block period)
   * - R11
     - Dithered rounding was placed both in the error unit and at the tap.
     - minor
     - Dither only at the tap, from a per-lane LFSR with a stated order; e is rounded symmetrically.
     - bit-exact comparison in every run
   * - R12
     - After reset, a first block of carrier 0 counted as a same-carrier block and ran on zero taps.
     - minor
     - A valid bit for each tap set, cleared by reset.
     - ``resets`` (first block after each core reset)
   * - R13
     - The corner macro's port-0 pins face only 60 um channels, whose mouths were kept out.
     - minor
     - Launch and capture flops may sit in the channels; the arrangement is in the floorplan script.
     - placed timing of the SRAM paths
   * - D1
     - A tap write lands in the bank while the carrier's set is retiring; the set's write-back then restores the old tap, and the next block loads it although the write returned OKAY.
     - serious
     - A written flag for each tap of each set holding that carrier. Write-back skips flagged taps, and a back-to-back block takes flagged taps from the bank at the slot of the previous block's last update.
     - ``ahb`` (write in the retire window, then the next block)
   * - D2
     - A block cut short by ``ch_eob`` on sample 40 leaves symbol 13 half issued with an output credit that is never returned; after four such blocks issue stops for good.
     - serious
     - The stager completes a short block with zero samples to position 46. Symbols that reach past the end are suppressed and return their credit. Samples outside a block are discarded until ``ch_sob``.
     - ``malformed``
   * - D3
     - During an output stall, the real-time drain of one block also advanced the next block's symbol 0 through the shared delay lines, so symbol 2 used error 0.
     - serious
     - The update side drains in real time only until the next block's first issue, then advances on issue steps with the old entries.
     - ``stall`` against the model
   * - D4
     - ``hresetn`` falling near the core's capture of a bridge write clears address bits while the write flag is still seen, so a write can land at another carrier's tap.
     - serious
     - The bridge's address, write flag and write data, and the read data returned, sit in registers without reset, loaded only while the handshake is idle.
     - ``reset_ahb``, ``reset_both`` (``hresetn`` in each phase of a transfer)
   * - D5
     - With the lanes' registers fenced into the strips beside their banks, about 7,800 nets cross from the strips into the elbow over 240 to 390 um of edge, and global routing on met1 to met4 fails with a third of the die over capacity.
     - serious
     - The standard cells are placed freely around the macros, so the lanes gather in the elbow; the bank paths are register to register through the wrappers' launch and capture registers. Placed timing met with +1.38 ns and global routing left 24 overflows.
     - placement and global-route runs in runs/placement.rst; routed timing and sign-off slack
   * - D6
     - ``hresetn`` rises, and the next ``hclk`` cycle carries a write to a CONFIG word. The slave is still held by its reset synchronizer, so the data phase ends OKAY, the write is never performed, and a read-back returns the old value. An AHB-Lite master may start a transfer in the first cycle after reset.
     - serious
     - Two flops without reset take an address phase in the two cycles before the slave leaves reset and hold ``ahb_readyout`` low, and the slave then takes the transfer from its idle state. Nothing is taken on the first edge after ``hresetn`` falls, and the fabric keeps ``ahb_trans`` IDLE while ``hresetn`` is low.
     - ``reset_ahb``, ``reset_both`` (write and read-back in the first and second cycle after each release); both failed on the frozen RTL
   * - D7
     - The equivalence proof of the placed netlist was taken to need the RTL's unknown values as don't-care, on a difference traced to reads past the end of three-entry arrays.
     - minor
     - No such read exists: every read of the three tap sets compares the set pointer with each set or uses one-hot selects, so a pointer of 3 reads 0. The proof now runs without the don't-care setting and closes.
     - ``make equivalence`` (runs/equivalence.rst)
   * - E1
     - With the event detectors beside the context control, every tapped stager or y-register net of release 1.0 takes a branch of about 1 mm (about 200 fF). Its slew and each signed-off path through it change, and with repair kept to new nets the ECO sign-off fails on slew or setup and leaves no fix.
     - serious
     - Each event is detected and registered beside its source, and only the registered flag travels to the counters. The slack and slew of every 1.0 net that the ECO loads (tapped outputs, the read path, the clock and reset buffers joined) are read before the change and held after it.
     - before-and-after table of slack and slew of the loaded 1.0 nets (runs/eco.rst); the ECO sign-off's slack and electrical checks
   * - E2
     - A count reads 16'hFFFF, 200 more events arrive, and software writes 16'hFFFF back. The count becomes 0, so the rule that a write-back loses no event is false at the hold value.
     - minor
     - The rule is stated for counts below 16'hFFFF only, and 16'hFFFF reads as at least that many, in the specification and the model.
     - ``telemetry`` for ``full_scale`` (driven to 16'hFFFF, read, added to and written back); ``make formal`` for both counts (a write of 0 and of 1 at the hold value, with an event in the same cycle)
   * - E3
     - A sample with ``ch_sob`` and ``ch_eob`` arrives while a block is open and closes both that block and its own. A counter that adds at most one a cycle counts one short block where the model counts two.
     - minor
     - Two short blocks that close on one sample count two.
     - ``telemetry`` (``ch_sob`` with ``ch_eob`` in an open block and at position 46)
   * - E4
     - The 1.0 layout is filled with fill and decap cells, so the new cells displace some of them, and repair, hold and antenna cells come on top of the patch's logic. A cell target set on the patch's logic alone fails a correct run.
     - minor
     - Fill and decap cells are taken out where the new cells go, each listed, and put back after routing. Added cells are bounded by the patch's new logic plus the repair, hold and antenna cells that the ECO's own steps report, fill and decap aside.
     - the ECO sign-off's frozen figures (cells_added, cells_removed, cells_moved) against its own goals
   * - E5
     - The ECO's synthesis reference is an independent resynthesis of the patched RTL. Synthesis rebuilds every lane-filter multiplier, while the routed ECO netlist keeps those of 1.0, so sign-off's register-by-register equivalence leaves 301 product registers undecided and the release is refused.
     - serious
     - The reference is the logical ECO netlist: the 1.0 synthesized netlist with the ECO's cones and read-path edit, put in by the same procedure that edits the layout, and proved equal to the patched RTL.
     - sign-off's equiv and rtl on the ECO layout; the proof of the logical ECO netlist (release 1.1, built from commit c93cdd5)
   * - E6
     - Nothing checks the order of a write-back and an event in the same cycle. At the zero floor and at the hold value, an RTL that added the event before the subtraction passes every test, and an equivalence proof only ties the netlist to that RTL.
     - serious
     - A check of the order that fails when the order is reversed, for both counts, at the floor, at the hold value and in between.
     - ``make formal`` (fails on a copy with the order reversed for each count)
   * - E7
     - ``short_blocks`` is never driven to 16'hFFFF, so the case of E2 is tested for ``full_scale`` alone.
     - minor
     - The hold value is reached and written back for both counts.
     - ``make formal`` (hold and write-back at 16'hFFFF for both counts; fails on a copy where ``short_blocks`` wraps)
   * - P1
     - With every wrapper launch register behind a request gate, the select register loads low on the first request and holds there. The macro's gate stays open, the macro repeats its last access in every cycle, and its clock power stays (about 101 mW against 90).
     - serious
     - The select register and the capture-enable flip-flop load in every cycle; only the address, data, mask and write registers and the read-data register are gated. The tree builder balances the gated macro clock pin with the registers beside it.
     - ``make formal`` (each macro clock pulses exactly at the edges that sample a request; fails on a copy with the select register gated); macro clock edges per cycle in the workload run (runs/power.rst); sign-off power and hold at ff
   * - P2
     - The estimate counted all 1,723 enable registers as rarely loaded. The update side advances in nearly every issue step, so gating it saves nothing and each gate costs about 2.9 uW.
     - minor
     - Groups are chosen from the workload run's activity, group by group; the estimate rests on the registers that change in fewer than one cycle in ten.
     - power by group for the 1.0 layout and release 1.2 (runs/power.rst, ``make power-groups``)
   * - P3
     - Output registers of ``sym_`` and ``ahb_rdata`` behind a gate arrive 0.5 to 0.9 ns after their ungated neighbours at ss, and sign-off holds port registers near their interface's mean arrival.
     - minor
     - Registers that drive an output port or take an input port keep their multiplexers.
     - sign-off's clocks check (port skew) in both domains
   * - S1
     - The plan sized rebuilt stages to 9.7 ns of logic. At 11.111 ns the lane filter's complex sum leaves 9.37 ns (clock-to-output 0.70 ns, setup 0.44 ns), the error product 9.16 ns, and the context's end power, between flip-flops with a reset, 8.85 ns (clock-to-output 1.01 ns, setup 0.65 ns), so a stage built to 9.7 ns fails by 0.3 to 0.85 ns.
     - serious
     - Budgets read from the reports: about 9.3 ns between plain scan flip-flops and 8.8 ns between scan flip-flops with a reset, worked out in runs/speed.rst; each changed stage is judged by placed timing at ss and 11.111 ns.
     - placed timing of every changed stage (runs/speed.rst); ``cma_eq_90`` sign-off slack
   * - S2
     - The plan moved carry work into neighbouring stages, but the lane accumulate (-0.158 ns), products (-0.243 ns) and the context's error sum, end sum and end power in a row fail at 11.111 ns too, and the update's tap registers keep 18 ps. Only the error unit's s + 9 (+0.655 ns) and the window load (+0.54 ns) have slack.
     - serious
     - Stages are made faster in place; the two places with slack are named; the endpoints within 0.1 ns at 11.111 ns are listed (runs/speed-watch-1.2.txt) and watched. The flow built for 11.111 ns closed every stage on the 1.2 RTL; the context sums were rebuilt for margin, and the lane rewrite was dropped because it placed no faster.
     - table of slack by unit and stage before and after (runs/speed.rst, ``make speed-table``)
   * - S3
     - The output queue's failing endpoint is entry 0's clock-gate enable, ``fill || pop``, which depends on ``sym_ready`` in the same cycle. Registering it sends a symbol twice when an entry sends and loads in one cycle, and moving the gate gains nothing at the west pins.
     - serious
     - The queue's entries keep multiplexer enables, as 1.2 already did for port registers.
     - sign-off slack on the ``sym_ready`` paths at both grades; ``gaps_stall`` at 11.111 ns, which checks every symbol once and in order
   * - S4
     - The constraints gave the scan ports 0.4 of the period in ``func`` mode, 4.444 ns at 90 MHz, while the configuration that both grades share holds them to 5.333 ns, so the 90 MHz grade's sdc check fails on 18 ports.
     - serious
     - A fixed 5.333 ns for the scan ports in ``func`` mode in both grades.
     - sign-off's sdc check of ``cma_eq_90``
   * - S5
     - The plan called the cause of the deeper 1.2 tree unnamed, and its 3.0 ns target is 1.0's tree plus one gate stage, with little margin.
     - minor
     - The 1.2 tree is read level by level (runs/clock_tree.rst): one buffer family and balancing chains on the free branches set its depth. The 1.3 tree uses clock inverters and buffers. A one-pass trim of early leaf nets after routing was taken out before release 1.3, because on the final RTL it gave 0.595 ns of skew; from release 1.8 the closure ECO stage trims the routed tree in rounds, each routed and extracted again before the next. Where a target is missed, the record gives the cause and the best figure.
     - ``make clock-tree`` and ``make clock-report`` on the 1.2 and 1.3 layouts; ``make clock-report`` on the 1.8 layout (skew 0.265 ns at ss, latest sink 2.966 ns; 396848b closing run), which fails over 0.3 ns and fails on the 1.7 layout (0.474 ns)
   * - S6
     - A Booth and carry-save rewrite changes the product registers, so the equivalence proof where registers match does not cover it, and sign-off's rtl check already leaves 803 product bits to random cycles.
     - minor
     - Each rewritten arithmetic module is proved equal to its 1.2 expression as a module of its own, and each proof fails on a copy with one bit changed. No product was rewritten in the end; the three context modules are proved.
     - ``make formal-arithmetic`` (run by ``make formal``)
   * - M1
     - Spares created after global placement meet the scan stitch that runs again there. It traces every scan flip-flop's clock to a port, and a spare flip-flop's clock, tied low, reaches none, so the stage stops. With spares skipped by the stitch, its sweep deletes every spare buffer, inverter and delay cell, whose outputs drive nothing, or stops on one that is dont_touch.
     - serious
     - Spares are created at the end of the legalization stage, after the stitch, and the stitch and its sweep skip every name with the spare prefix.
     - spare count by type after every stage from legalization to the final database and in the closure ECO stage (1,260 at every stage of the 1845f50 closing run)
   * - M2
     - The grid covered only the elbow, but the bank wrappers' registers sit in the channels beside the SRAMs, up to about 1,000 um from it, so the spare report fails on the 1.4 layout. A 200 um pitch also leaves up to 141 um to the nearest grid point, and with half a group the distance passes 150 um.
     - serious
     - A 170 um grid over every square that holds logic, the bank channels and the AHB strip included, and further groups wherever logic or pins lie beyond 140 um (specification, Spare cells).
     - the spare report on the 1.4 layout (141.5 um at worst in the 1845f50 closing run)
   * - M3
     - The spare report fails where a spare pin is on a logic net, which an ECO does by design, and the groups that the ECO uses are no longer whole, so ``make signoff`` cannot pass on the 1.5 layout.
     - serious
     - The ECO writes a list of the spares that it used. The report allows their pins on logic nets, counts them as logic, and on a layout with a list reports distances without applying the distance bound.
     - ``make spare-report-faults`` (fails on a copy with one unlisted spare pin moved onto a logic net, passes once the spare is listed); the spare report on the 1.4 layout, and on the 1.5 layout with its list of nine used spares (passes, distances reported, 188.5 um at worst), which fails with the list emptied (``make spare-report-1.5``, c7fadfe closing run)
   * - M4
     - The layout tool refuses to connect or disconnect a pin of a dont_touch cell, so the ECO stops at its first spare.
     - minor
     - The ECO stage clears dont_touch on each spare that it uses, and on its group's tie net, before rewiring it (flow/eco_decode.tcl).
     - the 1.5 ECO stage's run: nine spares of groups g092 and g026 rewired (c7fadfe closing run)
   * - M5
     - A tie cell legalized beside some cells of its own group breaks the kit's npc.2 rule, which no metal change can mend once the base layers are made.
     - minor
     - The tie cell gets a site of placement padding on each side before every legalization.
     - sign-off's DRC on the 1.4 layout (clean in the 1845f50 closing run)
   * - M6
     - Rerouting the ECO's nets also moves neighbouring nets and clock trunks (release 1.1 rerouted 1,346 nets for 136 touched). The touched nets lie where ``hclk`` and ``clk_core`` enter on the south edge, ``ahb_addr[12]`` carries the worst hold (+0.093 ns at ff), and the latest ``clk_core`` sink has 22 ps to its target.
     - minor
     - Every net that the ECO leaves alone is held as special wires in a scratch session while the 13 touched and 9 new nets are routed, and their wiring is spliced into the patched DEF, so no other wire moves. Hold, the clock report and the bank clocks are read again on sign-off's parasitics of the ECO layout.
     - ``make eco-nets`` (0 untouched and 0 clock nets rerouted, fails on a copy with one untouched wire moved); sign-off's hold at ff (+0.098 ns against +0.095 ns in 1.4); ``make clock-report`` and ``make bank-clocks`` on the 1.5 layout (latest clk_core sink 2.991 ns and skew 0.370 ns, as in 1.4; hclk insertion 1.7 ps later) (c7fadfe closing run)
   * - M7
     - An access to an address outside the register map while the core is in reset or initializing does not behave as before: release 1.4 answers ERROR after the core-reset wait, or waits and reads zero, while release 1.5 answers the two-cycle ERROR at once.
     - minor
     - Release 1.5's interface specification, model and reset tests state the new answer.
     - the patched testbench's ``reset_core``, ``reset_both`` and ``telemetry`` runs with accesses to unnamed addresses in core reset and initialization, which fail on the 1.4 RTL (``make bench-1.5``, and sign-off's bench of ``cma_eq-1.5`` and ``cma_eq_90-1.5``)
   * - M8
     - Every 1.3 target includes the ``clk_core`` skew target, which 1.3 missed at 0.410 ns, and four sign-off configurations of about 10 GB each do not run at once on a 48 GB machine.
     - minor
     - The skew target stays open with its figure measured again. The 1.5 closing run signs off the four configurations in pairs, in about two hours.
     - ``make clock-report`` on the 1.4 and 1.5 layouts (0.370 ns on both in the c7fadfe closing run); the c7fadfe closing run in pairs (1 h 57 min), in which a third sign-off started beside the 1.5 pair cost ``cma_eq_90-1.5`` its routing check (a process killed, exit -9), and the release run of commit 9fbf13c in pairs with nothing beside it
   * - A1
     - The met5 straps leave the chip's tracks. The grid's met5 offset (39.12 um above the core) puts VSS on 50 + 100 k and VDD on 100 + 100 k um from the die's origin; a block whose south leg is thinner has its origin higher on the chip by a distance that no whole number of rows makes a multiple of 100 um, so its straps over the SRAMs and its feed points fall off the chip's tracks.
     - serious
     - The met5 tracks are counted from the notch's inner corner, which does not move (VDD 24.32 um and VSS 74.32 um above it, modulo 100 um, flow/outline.tcl): the grid's met5 offset, the macro straps and the IR feed points take their first tracks from it, and the integration notes give the tracks in block coordinates and from the corner.
     - The floorplan stage's check of every kept met5 strap against the tracks (FLW-0912: VDD at 30.72 and VSS at 80.72 + 100 k um, 24.32 and 74.32 um above the corner at y = 1006.40, as 100 and 50 um were 24.32 and 74.32 um above 1275.68 in 1.5); the feed points written from the grid and compared with signoff/cma_eq.common.toml by ``make check-floorplan``; sign-off's grid and IR checks with them in the 58a0161 closing run (VDD 0.161% and 0.194%, VSS 0.135% and 0.162% at 75 and 90 MHz, against 3%)
   * - A2
     - The 1.6 outline breaks the 45% rule and the floorplan check, which held the notch's sides at half the box and the start at 43.5% to 46.5%, so no 1.6 landing would pass CI.
     - serious
     - The derivative's outline is its own, stated beside the 1.0 outline in the specification with the reason (the neighbour's buffer does not change). The floorplan check holds the notch at its fixed size, the die at the outline's polygon and the start within 1.5 points of the derivation's 58.5%.
     - ``make check-floorplan`` (in CI) on the 1.6 floorplan: 58.5% at the floorplan, every item as planned; ``make check-floorplan-faults``: the copy with the notch moved 100 um fails on the die polygon (and on the start), the copy with a third of the cells removed fails on the start (54.7%); the final database's check in the 58a0161 closing run
   * - A3
     - The plan budgeted 0.41 mm2 of cells, but sign-off counts 0.48 mm2 on the 1.5 layout and the flow adds about 0.54 mm2 of decap; the elbow beside bank 8 cannot hold the logic at the placement density of 0.55.
     - minor
     - The budget uses sign-off's area and the decap; the logic is planned over the elbow and the bands between it and the bank blocks.
     - The area table of the final database (runs/outline-1.6.rst: 479,348 um2 of cells by sign-off, 60.1% of the L core before decap and 74.9% with 1.9 nF of it) and the placement picture (runs/placed.png: the logic over the elbow and both bands)
   * - A4
     - The bank blocks move toward the notch edges, so the mouths of the west block's row channel and the south block's column channel open 60 to 125 um from the notch edge, and the one trial with banks near the logic crowded such mouths.
     - minor
     - The strip widths were chosen at global route on the 1.6 floorplan, before the outline was fixed, from the overflow at the mouths and at the blocks' corners against 1.5, within the 5.50 mm2 bound.
     - Five global-route trials (runs/outline-1.6.rst): both named mouths stayed at 0 tracks over in every trial, as in 1.5; the crowding came at the south block's north-west corner (235 tracks over with a 97.64 um strip, 11 with the 124.84 um strip taken, 14 in 1.5) and its row channel's west mouth (74, 21; 6 in 1.5); runs/congestion-1.5.png and runs/congestion-1.6.png
   * - A5
     - The latest ``clk_core`` sink met 3.0 ns by 9 ps in 1.5, every sink moves in 1.6, and the clock pins must move west of the south bank block; the same tree settings have moved it by 104 ps for a small change.
     - minor
     - The latest sink is measured at a tree-stage trial on the 1.6 floorplan before the outline is fixed; a miss is fixed in the tree, or listed after three attempts.
     - The tree-stage trials (2.817 ns on the taken outline, placement wires; 2.866, 3.173, 3.039 and 3.062 ns on the other four), and ``make clock-report`` on the final layout in the 58a0161 closing run (latest sink 2.888 ns at ss, 112 ps inside the target; skew 0.319 ns, still over 0.3 ns)
