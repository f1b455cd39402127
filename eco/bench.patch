diff --git a/design.json b/design.json
index a4aa908..ef933c9 100644
--- a/design.json
+++ b/design.json
@@ -61,8 +61,7 @@
     "plusargs": [
       "+test=workload",
       "+test=sui",
-      "+test=gaps",
-      "+test=stall",
+      "+test=gaps_stall",
       "+test=back_to_back",
       "+test=malformed",
       "+test=ahb_live",
@@ -70,7 +69,8 @@
       "+test=registers",
       "+test=reset_core",
       "+test=reset_ahb",
-      "+test=reset_both"
+      "+test=reset_both",
+      "+test=telemetry"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/cma_eq_tb.sv b/tb/cma_eq_tb.sv
index 042c738..8449098 100644
--- a/tb/cma_eq_tb.sv
+++ b/tb/cma_eq_tb.sv
@@ -157,6 +157,11 @@ module cma_eq_bench #(
   // and after a core reset also the core's reset synchronizer and its initialization
   localparam int RUNNING_WAITS = 24;
 
+  // an event reaches TELEMETRY at most four cycles after it leaves its source, and a read samples the count at the
+  // earliest two cycles after it starts; eight cycles cover both with a margin for the stager's own register
+  localparam int EVENT_MARGIN = 8;
+  localparam longint LATE_CLOSE = 64'h7FFF_FFFF_FFFF_FFFF;
+
   typedef struct {
     int gap;
     int gate;
@@ -167,6 +172,7 @@ module cma_eq_bench #(
     int value_q;
     int block;
     int position;
+    int closes;
   } item_t;
 
   typedef struct {
@@ -240,6 +246,11 @@ module cma_eq_bench #(
   longint first_valid_cycle = 0;
   logic [30:0] held_symbol;
 
+  longint full_scale_cycles [$];
+  longint short_cycles [$];
+  int full_scale_base = 0;
+  int short_base = 0;
+
   int stall_mode = 0;
   bit output_held = 0;
   int held_block = -1;
@@ -260,6 +271,7 @@ module cma_eq_bench #(
   bit previous_ready = 1;
   bit error_first = 0;
   int data_cycles = 0;
+  event transfer_done;
 
   // reporting
 
@@ -371,6 +383,7 @@ module cma_eq_bench #(
     int count;
     count = stager.blocks.size();
     stager.push(item.sob, item.eob, item.tag, item.value_i, item.value_q, item.block, item.position);
+    item.closes = stager.early_closes;
     if (stager.blocks.size() > count) begin
       for (int p = 0; p < POSITIONS; p++)
         accept_cycle.push_back(-1);
@@ -398,20 +411,17 @@ module cma_eq_bench #(
   endfunction
 
   // a cut block sends its first samples only and is ended by the next ch_sob
-  function automatic int append_block(int carrier, int gap_mode = 0, int gate = -1, int cut = POSITIONS,
-                                      int eob_at = -1, bit eob_last = 1);
-    cma_block block;
+  function automatic int append_samples(cma_block block, int gap_mode = 0, int gate = -1, int cut = POSITIONS,
+                                        int eob_at = -1, bit eob_last = 1);
     item_t item;
     int index;
-    block = source_of(carrier).block(next_number[carrier]);
-    next_number[carrier]++;
     index = stager.blocks.size();
     for (int p = 0; p < cut; p++) begin
       item.gap = gap_before(gap_mode, p);
       item.gate = (p == 0) ? gate : -1;
       item.sob = (p == 0);
       item.eob = (p == eob_at) || (eob_last && p == LAST_POSITION);
-      item.tag = (p == 0) ? carrier : $urandom_range(127);
+      item.tag = (p == 0) ? block.tag : $urandom_range(127);
       item.value_i = block.sample_i[p];
       item.value_q = block.sample_q[p];
       append_item(item);
@@ -419,6 +429,14 @@ module cma_eq_bench #(
     return index;
   endfunction
 
+  function automatic int append_block(int carrier, int gap_mode = 0, int gate = -1, int cut = POSITIONS,
+                                      int eob_at = -1, bit eob_last = 1);
+    cma_block block;
+    block = source_of(carrier).block(next_number[carrier]);
+    next_number[carrier]++;
+    return append_samples(block, gap_mode, gate, cut, eob_at, eob_last);
+  endfunction
+
   function automatic void append_outside(int count);
     item_t item;
     for (int n = 0; n < count; n++) begin
@@ -460,6 +478,13 @@ module cma_eq_bench #(
     item = stream[index];
     if (item.block >= 0)
       accept_cycle[item.block * POSITIONS + item.position] = core_cycle;
+    // a ch_sob that meets an open block starts its own block only after the padding, which the ports do not show,
+    // so that block's early end is kept out of the lower bound of a read in traffic
+    if (item.closes > 0) begin
+      model.count_short_blocks(item.closes);
+      for (int n = 0; n < item.closes; n++)
+        short_cycles.push_back((n == 0) ? core_cycle : LATE_CLOSE);
+    end
     if (!item.sob)
       return;
 
@@ -611,6 +636,8 @@ module cma_eq_bench #(
           presenting = 1;
           first_valid_cycle = core_cycle;
           held_symbol = {sym_tag, sym_i, sym_q};
+          if (sym_i == 12'h7FF || sym_i == 12'h800 || sym_q == 12'h7FF || sym_q == 12'h800)
+            full_scale_cycles.push_back(core_cycle);
         end else if ({sym_tag, sym_i, sym_q} != held_symbol) begin
           fail("symbol changed before it was taken");
         end
@@ -661,6 +688,7 @@ module cma_eq_bench #(
     transfers[id].end_ns = $realtime;
     transfers[id].waits = data_cycles;
     transfers_completed++;
+    -> transfer_done;
     if (!abandoned && !error && transfers[id].write && transfers[id].apply && transfers[id].trans[1] &&
         transfers[id].select && transfers[id].epoch == core_epoch)
       model.write(transfers[id].address, transfers[id].data);
@@ -754,8 +782,11 @@ module cma_eq_bench #(
     end
   end
 
+  // a wait on the count itself costs every call site a trigger of its own in Verilator, so the completions are
+  // signalled by one event
   task automatic ahb_wait(int id);
-    wait (transfers_completed > id);
+    while (transfers_completed <= id)
+      @(transfer_done);
   endtask
 
   task automatic ahb_write_word(int address, bit [31:0] data);
@@ -847,6 +878,10 @@ module cma_eq_bench #(
     core_epoch++;
     model.reset();
     restart_stream();
+    full_scale_cycles.delete();
+    short_cycles.delete();
+    full_scale_base = 0;
+    short_base = 0;
   endfunction
 
   task automatic check_reset_outputs();
@@ -951,6 +986,7 @@ module cma_eq_bench #(
   task automatic test_workload();
     real slowest;
     real rate;
+    bit [31:0] data;
     for (int c = 0; c < SUSTAINED_CARRIERS; c++)
       configure(c, 'h400, 3, 7, 0);
     period_check = 1;
@@ -974,6 +1010,8 @@ module cma_eq_bench #(
     $display("FIGURE latency_symbols %0.3f", real'(latency_worst) / GROUPS);
     if (slowest < REQUIRED_KSPS)
       fail($sformatf("slowest carrier %0.1f ksym/s, required %0.1f", slowest, REQUIRED_KSPS));
+    check_telemetry("after the sustained run", data);
+    $display("workload: TELEMETRY %s", telemetry_text(data));
   endtask
 
   task automatic test_sui();
@@ -1284,7 +1322,7 @@ module cma_eq_bench #(
 
   task automatic test_registers();
     int id;
-    int unmapped [6] = '{'h2400, 'h2FFC, 'h300C, 'h3010, 'h3800, 'h3FFC};
+    int unmapped [6] = '{'h2400, 'h2FFC, 'h3010, 'h3014, 'h3800, 'h3FFC};
     int sizes [4] = '{0, 1, 3, 4};
 
     // every word after initialization, pipelined reads
@@ -1662,6 +1700,563 @@ module cma_eq_bench #(
     accesses_after_release(1, 1, 0, "both resets released");
   endtask
 
+  // telemetry
+
+  typedef struct {
+    int carrier;
+    bit adapting;
+    int first_i;
+    int step_i;
+    int first_q;
+    int step_q;
+    int cut;
+    int eob_at;
+    bit eob_last;
+    int gap;
+    int outside;
+  } piece_t;
+
+  cma_overload overload;
+  piece_t plan [$];
+
+  function automatic string telemetry_text(bit [31:0] word);
+    return $sformatf("short_blocks %0d full_scale %0d", word[31:16], word[15:0]);
+  endfunction
+
+  function automatic void telemetry_settled();
+    full_scale_base = model.full_scale_count;
+    short_base = model.short_count;
+    full_scale_cycles.delete();
+    short_cycles.delete();
+  endfunction
+
+  function automatic int events_before(ref longint cycles [$], input longint last);
+    int count;
+    count = 0;
+    foreach (cycles[n])
+      if (cycles[n] <= last)
+        count++;
+    return count;
+  endfunction
+
+  // the model counts an event when the block or its closing sample is accepted, ahead of the design, so a read is
+  // compared exactly only once the stream has drained
+  task automatic check_telemetry(string what, output bit [31:0] data);
+    bit [31:0] want;
+    wait_stream_done();
+    ahb_read_word(TELEMETRY_ADDRESS, data);
+    want = model.read(TELEMETRY_ADDRESS);
+    if (data !== want)
+      fail($sformatf("%s: TELEMETRY %s, expected %s", what, telemetry_text(data), telemetry_text(want)));
+    telemetry_settled();
+  endtask
+
+  // a read in traffic holds every event seen at the ports well before it started, and none that is not yet planned
+  function automatic void judge_live_read(int id, longint start, string what);
+    bit [31:0] data;
+    int least_full;
+    int least_short;
+    data = transfers[id].rdata;
+    least_full = model.add_events(full_scale_base, events_before(full_scale_cycles, start - EVENT_MARGIN));
+    least_short = model.add_events(short_base, events_before(short_cycles, start - EVENT_MARGIN));
+    if (transfers[id].error || transfers[id].abandoned)
+      fail($sformatf("%s: TELEMETRY read not OKAY", what));
+    else if (int'(data[15:0]) < least_full || int'(data[15:0]) > model.full_scale_count ||
+             int'(data[31:16]) < least_short || int'(data[31:16]) > model.short_count)
+      fail($sformatf("%s: TELEMETRY %s, expected short_blocks %0d to %0d and full_scale %0d to %0d", what,
+                     telemetry_text(data), least_short, model.short_count, least_full, model.full_scale_count));
+  endfunction
+
+  task automatic check_telemetry_live(string what, output bit [31:0] data);
+    longint start;
+    int id;
+    start = core_cycle;
+    id = ahb_enqueue(0, TELEMETRY_ADDRESS, 0);
+    ahb_wait(id);
+    judge_live_read(id, start, what);
+    data = transfers[id].rdata;
+  endtask
+
+  // stimulus pieces: a block of saturated samples unless its sums are given, or samples outside any block
+
+  function automatic piece_t piece(int carrier, int cut = POSITIONS, int eob_at = -1, bit eob_last = 1);
+    piece_t result;
+    result.carrier = carrier;
+    result.adapting = 0;
+    result.first_i = 2555;
+    result.step_i = 0;
+    result.first_q = -2560;
+    result.step_q = 0;
+    result.cut = cut;
+    result.eob_at = eob_at;
+    result.eob_last = eob_last;
+    result.gap = 0;
+    result.outside = 0;
+    return result;
+  endfunction
+
+  function automatic piece_t shaped(int carrier, int first_i, int step_i, int first_q, int step_q,
+                                    int cut = POSITIONS, int eob_at = -1);
+    piece_t result;
+    result = piece(carrier, cut, eob_at);
+    result.first_i = first_i;
+    result.step_i = step_i;
+    result.first_q = first_q;
+    result.step_q = step_q;
+    return result;
+  endfunction
+
+  function automatic piece_t adapting(int carrier);
+    piece_t result;
+    result = piece(carrier);
+    result.adapting = 1;
+    return result;
+  endfunction
+
+  function automatic piece_t outside(int count);
+    piece_t result;
+    result = piece(0);
+    result.outside = count;
+    return result;
+  endfunction
+
+  // appends the plan and returns the index of its first block
+  function automatic int append_plan();
+    int first;
+    int index;
+    if (overload == null)
+      overload = new();
+    first = stager.blocks.size();
+    foreach (plan[n]) begin
+      if (plan[n].outside > 0) begin
+        append_outside(plan[n].outside);
+        continue;
+      end
+      if (plan[n].adapting)
+        index = append_block(plan[n].carrier);
+      else
+        index = append_samples(overload.block(plan[n].carrier, plan[n].first_i, plan[n].step_i, plan[n].first_q,
+                                              plan[n].step_q), 0, -1, plan[n].cut, plan[n].eob_at, plan[n].eob_last);
+      stream[stream.size() - (plan[n].cut < POSITIONS ? plan[n].cut : POSITIONS)].gap = plan[n].gap;
+    end
+    plan.delete();
+    return first;
+  endfunction
+
+  // carriers 60 and 61 frozen with taps of 1.0 at offsets 5 to 13; carrier 62 adapting on full-scale taps with the
+  // largest radius
+  task automatic configure_overload();
+    for (int c = 60; c < 63; c++) begin
+      configure(c, (c == 62) ? 'hFFFF : 'h400, 2, 6, c < 62);
+      for (int t = 0; t < TAPS; t++)
+        ahb_write_word(tap_address(c, t), (c == 62) ?
+                       tap_word($urandom_range(1) ? 32767 : -32768, $urandom_range(1) ? 32767 : -32768) :
+                       tap_word((t % 2 == 1 && t >= 5 && t <= 13) ? UNITY : 0, 0));
+    end
+  endtask
+
+  // I and Q at, beside and beyond both full-scale values, one block a step; returns the symbols that must count
+  function automatic int full_scale_plan(int n, output string what);
+    int sums [10][5] = '{'{2047, 0, -2047, 0, 16}, '{2046, 0, -2048, 0, 16}, '{-2047, 0, 2046, 0, 0},
+                         '{2555, 0, 0, 0, 16}, '{0, 0, 2048, 0, 16}, '{-2049, 0, 2046, 0, 16},
+                         '{2040, 1, -2040, -1, 9}, '{-2048, 0, 2047, 0, 16}, '{-2560, 0, -2560, 0, 16},
+                         '{2054, -1, -2030, -1, 8}};
+    if (n < 10) begin
+      what = $sformatf("I from %0d by %0d, Q from %0d by %0d", sums[n][0], sums[n][1], sums[n][2], sums[n][3]);
+      plan.push_back(shaped(60, sums[n][0], sums[n][1], sums[n][2], sums[n][3]));
+      return sums[n][4];
+    end
+    what = "an adapting carrier in overload";
+    plan.push_back(adapting(62));
+    plan.push_back(adapting(62));
+    return -1;
+  endfunction
+
+  // every way a block can close, on saturated samples, so that suppressed symbols would count if they were output;
+  // returns the short blocks that the step must add
+  function automatic int short_plan(int n, output string what);
+    int eob_positions [10] = '{1, 2, 3, 7, 14, 15, 16, 29, 44, 45};
+    int sob_positions [6] = '{1, 2, 10, 23, 40, 45};
+    if (n < 10) begin
+      what = $sformatf("ch_eob at position %0d", eob_positions[n]);
+      plan.push_back(piece(60, eob_positions[n] + 1, eob_positions[n]));
+      plan.push_back(piece(61));
+      return 1;
+    end
+    if (n < 16) begin
+      what = $sformatf("ch_sob at position %0d", sob_positions[n - 10]);
+      plan.push_back(piece(60, sob_positions[n - 10]));
+      plan.push_back(piece(61));
+      return 1;
+    end
+    case (n)
+      16: begin
+        what = "ch_eob at position 46";
+        plan.push_back(piece(60));
+        plan.push_back(piece(61));
+        return 0;
+      end
+      17: begin
+        what = "position 46 without ch_eob";
+        plan.push_back(piece(60, POSITIONS, -1, 0));
+        plan.push_back(piece(61));
+        return 0;
+      end
+      18: begin
+        what = "ch_sob where position 46 would be";
+        plan.push_back(piece(60, LAST_POSITION));
+        plan.push_back(piece(61));
+        return 1;
+      end
+      19: begin
+        what = "ch_sob with ch_eob at position 12";
+        plan.push_back(piece(60, 12));
+        plan.push_back(piece(61, 1, 0));
+        plan.push_back(piece(60));
+        return 2;
+      end
+      20: begin
+        what = "ch_sob with ch_eob where position 46 would be";
+        plan.push_back(piece(60, LAST_POSITION));
+        plan.push_back(piece(61, 1, 0));
+        plan.push_back(piece(60));
+        return 2;
+      end
+      21: begin
+        what = "ch_sob with ch_eob and no block open";
+        plan.push_back(piece(60));
+        plan.push_back(piece(61, 1, 0));
+        plan.push_back(piece(60));
+        return 1;
+      end
+      22: begin
+        what = "two samples with ch_sob and ch_eob after an open block";
+        plan.push_back(piece(60, 20));
+        plan.push_back(piece(61, 1, 0));
+        plan.push_back(piece(60, 1, 0));
+        plan.push_back(piece(61));
+        return 3;
+      end
+      default: begin
+        what = "samples outside a block";
+        plan.push_back(piece(60));
+        plan.push_back(outside(6));
+        plan.push_back(piece(61));
+        return 0;
+      end
+    endcase
+  endfunction
+
+  task automatic telemetry_blocks();
+    bit [31:0] data;
+    string what;
+    int want;
+    int full_scale;
+    int short_blocks;
+    for (int n = 0; n < 11; n++) begin
+      full_scale = model.full_scale_count;
+      want = full_scale_plan(n, what);
+      void'(append_plan());
+      check_telemetry(what, data);
+      if (want >= 0 && model.full_scale_count - full_scale != want)
+        fail($sformatf("bench: %s gives %0d full-scale symbols in the model, built for %0d", what,
+                       model.full_scale_count - full_scale, want));
+    end
+    $display("telemetry: %s after the full-scale blocks", telemetry_text(data));
+
+    for (int n = 0; n < 24; n++) begin
+      short_blocks = model.short_count;
+      want = short_plan(n, what);
+      void'(append_plan());
+      check_telemetry(what, data);
+      if (model.short_count - short_blocks != want)
+        fail($sformatf("bench: %s gives %0d short blocks in the model, built for %0d", what,
+                       model.short_count - short_blocks, want));
+    end
+    $display("telemetry: %s after the short blocks", telemetry_text(data));
+  endtask
+
+  // transfers that must leave the counts alone: wrong size or alignment (ERROR), IDLE, BUSY and unselected
+  task automatic telemetry_register_rules();
+    int id;
+    int sizes [4] = '{0, 1, 3, 4};
+    bit [31:0] data;
+    for (int n = 0; n < 11; n++) begin
+      if (n < 8)
+        id = ahb_enqueue(n % 2 == 0, TELEMETRY_ADDRESS, 32'hFFFF_FFFF, sizes[n / 2]);
+      else
+        id = ahb_enqueue(1, TELEMETRY_ADDRESS + n - 7, 32'hFFFF_FFFF);
+      ahb_wait(id);
+      if (!transfers[id].error)
+        fail($sformatf("TELEMETRY %s at %h of size %0d not ERROR", transfers[id].write ? "write" : "read",
+                       transfers[id].address, transfers[id].size));
+    end
+    id = ahb_enqueue(1, TELEMETRY_ADDRESS, 32'hFFFF_FFFF, 2, 0, 1, 0, 1);
+    id = ahb_enqueue(1, TELEMETRY_ADDRESS, 32'hFFFF_FFFF, 2, 1, 1, 1, 1);
+    id = ahb_enqueue(1, TELEMETRY_ADDRESS, 32'hFFFF_FFFF, 2, 1, 1, 2, 0);
+    ahb_wait(id);
+    check_telemetry("after ERROR, IDLE, BUSY and unselected writes", data);
+  endtask
+
+  // the output queue takes four symbols while sym_ready is low, and they count before they are taken
+  task automatic telemetry_held_output();
+    bit [31:0] data;
+    bit [31:0] previous;
+    int block;
+    check_telemetry("before the held output", previous);
+    output_held = 1;
+    plan.push_back(piece(60));
+    block = append_plan();
+    held_block = block;
+    wait_accepted(block, 21);
+    wait_cycles(40);
+    ahb_read_word(TELEMETRY_ADDRESS, data);
+    if (data !== previous + 4)
+      fail($sformatf("four symbols held by sym_ready: TELEMETRY %s, expected %s", telemetry_text(data),
+                     telemetry_text(previous + 4)));
+    output_held = 0;
+    wait_stream_done();
+    held_block = -1;
+  endtask
+
+  // a read in traffic, written back, leaves exactly the events that came after it. The last round also stalls the
+  // output.
+  task automatic telemetry_write_back();
+    bit [31:0] data;
+    int block;
+    for (int round = 0; round < 4; round++) begin
+      check_telemetry(round == 0 ? "before the write-back" : $sformatf("write-back %0d, events after the read", round),
+                      data);
+      if (round == 3)
+        break;
+      stall_mode = (round == 2);
+      latency_check = (round != 2);
+      plan.push_back(piece(60));
+      plan.push_back(shaped(61, 2040, 1, -2040, -1, 31, 30));
+      plan.push_back(adapting(62));
+      plan.push_back(shaped(60, -2560, 0, 2555, 0, 20));
+      plan.push_back(shaped(61, 2555, 0, 0, 0));
+      block = append_plan() + 1;
+      if (full_scale_base == 0 || short_base == 0)
+        fail($sformatf("bench: write-back %0d starts from %s, which clears nothing", round,
+                       telemetry_text(model.read(TELEMETRY_ADDRESS))));
+      wait_accepted(block, 10 + 8 * round);
+      check_telemetry_live($sformatf("write-back %0d, read in traffic", round + 1), data);
+      ahb_write_word(TELEMETRY_ADDRESS, data);
+    end
+    stall_mode = 0;
+    latency_check = 1;
+  endtask
+
+  // the write-back swept over the symbols of one block and the early end of the next, in hclk steps, from three
+  // starting phases, so that writes land in the cycles of both kinds of event
+  task automatic telemetry_write_sweep();
+    bit [31:0] data;
+    int block;
+    for (int point = 0; point <= 48; point++) begin
+      check_telemetry(point == 0 ? "before the write sweep" :
+                      $sformatf("write %0d hclk cycles into a block after a gap of %0d", (point - 1) % 16,
+                                (point - 1) / 16), data);
+      if (point == 48)
+        break;
+      plan.push_back(piece(60));
+      plan[0].gap = point / 16;
+      plan.push_back(piece(61, 21, 20));
+      block = append_plan() + 1;
+      wait_accepted(block, 0);
+      repeat (point % 16) @(negedge hclk);
+      ahb_write_word(TELEMETRY_ADDRESS, data);
+    end
+  endtask
+
+  // each field is subtracted on its own and stops at zero; a step either writes or adds events, and its value
+  // follows the count that the model expects
+  function automatic bit floor_step(int n, bit [31:0] count, output bit [31:0] value, output string what);
+    case (n)
+      0: begin
+        what = "before the zero floor";
+        plan.push_back(piece(60, 9, 8));
+        plan.push_back(piece(61));
+        return 0;
+      end
+      1: begin
+        what = "zero written";
+        value = 0;
+      end
+      2: begin
+        what = "one short block written";
+        value = {16'd1, 16'd0};
+      end
+      3: begin
+        what = "one more than full_scale written";
+        value = {16'd0, count[15:0] + 16'd1};
+      end
+      4: begin
+        what = "16'hFFFF written to short_blocks";
+        value = {16'hFFFF, 16'd0};
+      end
+      5: begin
+        what = "events after the floor";
+        plan.push_back(piece(60, 11, 10));
+        plan.push_back(piece(61));
+        return 0;
+      end
+      6: begin
+        what = "short_blocks written beyond its count";
+        value = {count[31:16] + 16'd4, 16'd3};
+      end
+      default: begin
+        what = "16'hFFFF written to both";
+        value = 32'hFFFF_FFFF;
+      end
+    endcase
+    return 1;
+  endfunction
+
+  task automatic telemetry_floor();
+    bit [31:0] data;
+    bit [31:0] value;
+    string what;
+    for (int n = 0; n < 8; n++) begin
+      if (floor_step(n, model.read(TELEMETRY_ADDRESS), value, what))
+        ahb_write_word(TELEMETRY_ADDRESS, value);
+      else
+        void'(append_plan());
+      check_telemetry(what, data);
+      if ((n == 4 || n == 7) && model.read(TELEMETRY_ADDRESS) !== 0)
+        fail($sformatf("bench: %s leaves the model at %s", what, telemetry_text(model.read(TELEMETRY_ADDRESS))));
+    end
+  endtask
+
+  // full_scale to the hold value by gapless saturated blocks, alternating two carriers so that no same-carrier
+  // wait slows the stream; then 208 events more, then the value read written back, then one block
+  task automatic telemetry_hold();
+    bit [31:0] data;
+    int blocks;
+    int sent;
+    string names [4] = '{"before the hold value", "full_scale at the hold value", "208 events at the hold value",
+                         "16'hFFFF written back"};
+    for (int phase = 0; phase < 4; phase++) begin
+      check_telemetry(names[phase], data);
+      if ((phase == 1 || phase == 2) && model.full_scale_count != COUNT_LIMIT)
+        fail($sformatf("bench: %s leaves the model at %s", names[phase],
+                       telemetry_text(model.read(TELEMETRY_ADDRESS))));
+      if (phase == 2)
+        ahb_write_word(TELEMETRY_ADDRESS, model.read(TELEMETRY_ADDRESS));
+      blocks = (phase == 0) ? (COUNT_LIMIT - int'(data[15:0])) / SYMBOLS + 2 : (phase == 1) ? 13 : 0;
+      sent = 0;
+      while (sent < blocks) begin
+        if (stream.size() - stream_head < 2 * POSITIONS) begin
+          plan.push_back(piece(60 + sent % 2));
+          void'(append_plan());
+          sent++;
+          if (phase == 0 && sent == blocks / 2)
+            check_telemetry_live("halfway to 16'hFFFF", data);
+        end else begin
+          @(negedge clk_core);
+        end
+      end
+    end
+    if (model.read(TELEMETRY_ADDRESS) !== 0)
+      fail($sformatf("bench: the write-back at the hold value leaves the model at %s",
+                     telemetry_text(model.read(TELEMETRY_ADDRESS))));
+  endtask
+
+  // a read started at once after the release is taken in the first hclk cycle; with the core still in reset it may
+  // end in ERROR, and is then repeated
+  task automatic telemetry_after_release(real release_ns, bit live, string what, output bit core_in_reset);
+    int id;
+    longint start;
+    bit [31:0] want;
+    for (int attempt = 0; attempt < 2; attempt++) begin
+      start = core_cycle;
+      id = ahb_enqueue(0, TELEMETRY_ADDRESS, 0);
+      ahb_wait(id);
+      if (attempt == 0) begin
+        if (transfers[id].taken_ns <= release_ns || transfers[id].taken_ns > release_ns + HCLK_NS)
+          fail($sformatf("bench: %s, read taken %0.1f ns after the release", what,
+                         transfers[id].taken_ns - release_ns));
+        core_in_reset = !transfers[id].core_running;
+        $display("%s: TELEMETRY read taken in the first hclk cycle%s, %s after %0d wait cycles", what,
+                 core_in_reset ? " with the core in reset" : "", transfers[id].error ? "ERROR" : "OKAY",
+                 transfers[id].waits);
+      end
+      if (!transfers[id].error || transfers[id].abandoned || transfers[id].core_running)
+        break;
+    end
+    want = model.read(TELEMETRY_ADDRESS);
+    if (live)
+      judge_live_read(id, start, what);
+    else if (transfers[id].error || transfers[id].abandoned)
+      fail($sformatf("%s: TELEMETRY read not OKAY", what));
+    else if (transfers[id].rdata !== want)
+      fail($sformatf("%s: TELEMETRY %s, expected %s", what, telemetry_text(transfers[id].rdata), telemetry_text(want)));
+  endtask
+
+  // each reset with counts to clear: hresetn alone drained (twice) and in traffic, core_rst_n alone with a read
+  // taken during it and then released on hclk (twice), both together (twice), and counting after the last
+  task automatic telemetry_resets();
+    bit [31:0] data;
+    real release_ns;
+    int block;
+    bit core_in_reset;
+    int in_reset;
+    string names [9] = '{"hresetn alone, drained", "hresetn alone, drained, again", "hresetn alone in traffic",
+                         "core_rst_n alone, read during it", "core_rst_n alone in traffic",
+                         "core_rst_n alone in traffic, core out of reset after the first hclk edge",
+                         "both resets in traffic",
+                         "both resets in traffic, core out of reset after the first hclk edge",
+                         "after the resets"};
+    in_reset = 0;
+    for (int kind = 0; kind < 9; kind++) begin
+      if (model.freeze[60] == 0)
+        configure_overload();
+      plan.push_back(piece(60, 27, 26));
+      plan.push_back(piece(61));
+      void'(append_plan());
+      check_telemetry($sformatf("%s, before", names[kind]), data);
+      if (model.full_scale_count == 0 || model.short_count == 0)
+        fail($sformatf("bench: %s, TELEMETRY %s before the reset", names[kind],
+                       telemetry_text(model.read(TELEMETRY_ADDRESS))));
+      if (kind == 8)
+        break;
+
+      if (kind >= 2) begin
+        plan.push_back(piece(60));
+        plan.push_back(piece(61, 31, 30));
+        plan.push_back(piece(60));
+        block = append_plan() + 1;
+        wait_accepted(block, 20);
+      end
+      if (kind == 3) begin
+        pulse_core_reset_probed(TELEMETRY_ADDRESS);
+        read_after_reset(TELEMETRY_ADDRESS, 0, names[kind]);
+      end else begin
+        pulse_released_on_hclk(kind >= 3, kind < 3 || kind >= 6, kind % 2, release_ns);
+        telemetry_after_release(release_ns, kind == 2, names[kind], core_in_reset);
+        in_reset += core_in_reset && kind >= 3;
+      end
+      check_telemetry($sformatf("%s, after", names[kind]), data);
+    end
+    if (in_reset == 0)
+      fail("bench: no TELEMETRY read after a core reset was taken while the core was in reset");
+  endtask
+
+  task automatic test_telemetry();
+    bit [31:0] data;
+    latency_check = 1;
+    check_telemetry("after the initialization", data);
+    configure_overload();
+    telemetry_blocks();
+    telemetry_register_rules();
+    telemetry_held_output();
+    telemetry_write_back();
+    telemetry_write_sweep();
+    telemetry_floor();
+    telemetry_hold();
+    telemetry_resets();
+  endtask
+
   // run
 
   initial begin
@@ -1669,7 +2264,7 @@ module cma_eq_bench #(
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     void'($value$plusargs("error_limit=%d", error_limit));
-    limit_ns = 4.0e6;
+    limit_ns = (test_name == "telemetry") ? 2.0e6 * GROUPS : 4.0e6;
     fork
       begin
         #(limit_ns);
@@ -1685,6 +2280,12 @@ module cma_eq_bench #(
       "sui": test_sui();
       "gaps": test_gaps();
       "stall": test_stall();
+      "gaps_stall": begin
+        test_gaps();
+        wait_stream_done();
+        latency_check = 0;
+        test_stall();
+      end
       "back_to_back": test_back_to_back();
       "malformed": test_malformed();
       "ahb_live": test_ahb_live();
@@ -1693,6 +2294,7 @@ module cma_eq_bench #(
       "reset_core": test_reset_core();
       "reset_ahb": test_reset_ahb();
       "reset_both": test_reset_both();
+      "telemetry": test_telemetry();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_stream_done();
diff --git a/tb/cma_model_pkg.sv b/tb/cma_model_pkg.sv
index 3caef5c..1aa560e 100644
--- a/tb/cma_model_pkg.sv
+++ b/tb/cma_model_pkg.sv
@@ -14,6 +14,11 @@ package cma_model_pkg;
   localparam int ENTER_ADDRESS = 'h3000;
   localparam int EXIT_ADDRESS = 'h3004;
   localparam int BLOCKS_ADDRESS = 'h3008;
+  localparam int TELEMETRY_ADDRESS = 'h300C;
+
+  localparam int FULL_SCALE_HIGH = 2047;
+  localparam int FULL_SCALE_LOW = -2048;
+  localparam int COUNT_LIMIT = 'hFFFF;
 
   localparam bit [15:0] LFSR_SEED [4] = '{16'hACE1, 16'h1D2B, 16'h6F09, 16'hB3C5};
 
@@ -99,6 +104,7 @@ package cma_model_pkg;
   class cma_stager;
     bit open;
     int position;
+    int early_closes;
     cma_block current;
     cma_block blocks [$];
 
@@ -110,9 +116,13 @@ package cma_model_pkg;
     function void close(int last);
       current.last = last;
       open = 0;
+      if (last < LAST_POSITION)
+        early_closes++;
     endfunction
 
+    // early_closes gives the short blocks that this sample closes: none, one, or two for a ch_sob with ch_eob
     function void push(bit sob, bit eob, int tag, int value_i, int value_q, output int block, output int place);
+      early_closes = 0;
       if (sob) begin
         if (open)
           close(position - 1);
@@ -180,6 +190,9 @@ package cma_model_pkg;
     longint dispersion_sum;
     int block_shift;
 
+    int full_scale_count;
+    int short_count;
+
     function new(int lanes = 4);
       this.lanes = lanes;
       groups = TAPS / lanes;
@@ -210,6 +223,20 @@ package cma_model_pkg;
       blocks_level = 4;
       for (int j = 0; j < 4; j++)
         lfsr[j] = LFSR_SEED[j];
+      full_scale_count = 0;
+      short_count = 0;
+    endfunction
+
+    function int add_events(int count, int events);
+      return (count + events > COUNT_LIMIT) ? COUNT_LIMIT : count + events;
+    endfunction
+
+    function int take_events(int count, int amount);
+      return (count > amount) ? count - amount : 0;
+    endfunction
+
+    function void count_short_blocks(int closes);
+      short_count = add_events(short_count, closes);
     endfunction
 
     function void update(cma_block block, int n);
@@ -321,6 +348,9 @@ package cma_model_pkg;
         symbol.value_i = int'(value_i);
         symbol.value_q = int'(value_q);
         symbols.push_back(symbol);
+        if (value_i == FULL_SCALE_HIGH || value_i == FULL_SCALE_LOW || value_q == FULL_SCALE_HIGH ||
+            value_q == FULL_SCALE_LOW)
+          full_scale_count = add_events(full_scale_count, 1);
       end
 
       modulus = value_i * value_i + value_q * value_q;
@@ -383,6 +413,9 @@ package cma_model_pkg;
         exit_level = int'(data[15:0]);
       end else if (address == BLOCKS_ADDRESS) begin
         blocks_level = int'(data[3:0]);
+      end else if (address == TELEMETRY_ADDRESS) begin
+        full_scale_count = take_events(full_scale_count, int'(data[15:0]));
+        short_count = take_events(short_count, int'(data[31:16]));
       end
     endfunction
 
@@ -410,6 +443,8 @@ package cma_model_pkg;
         word[15:0] = 16'(exit_level);
       end else if (address == BLOCKS_ADDRESS) begin
         word[3:0] = 4'(blocks_level);
+      end else if (address == TELEMETRY_ADDRESS) begin
+        word = {16'(short_count), 16'(full_scale_count)};
       end
       return word;
     endfunction
@@ -532,4 +567,43 @@ package cma_model_pkg;
     endfunction
   endclass
 
+  // blocks for a carrier whose taps are 1.0 at offsets 5, 7, 9, 11 and 13 and zero elsewhere, so that each output
+  // component is the exact sum of five odd positions. Symbol k sums positions 2j + 1 for j = k + 2 to k + 6.
+  class cma_overload;
+
+    // the five values of j = 2 to 6 give the first sum, and each later value repeats the one five places back plus
+    // the step, so the sum moves by the step each symbol
+    function void set_sums(cma_block block, bit quadrature, int first, int step);
+      int odd [23];
+      int base;
+      int rest;
+      base = first / 5;
+      rest = first - 5 * base;
+      for (int j = 0; j < 7; j++)
+        odd[j] = base;
+      for (int j = 0; j < (rest < 0 ? -rest : rest); j++)
+        odd[2 + j] += (rest < 0) ? -1 : 1;
+      for (int j = 7; j < 23; j++)
+        odd[j] = odd[j - 5] + step;
+      for (int j = 0; j < 23; j++)
+        if (quadrature)
+          block.sample_q[2 * j + 1] = odd[j];
+        else
+          block.sample_i[2 * j + 1] = odd[j];
+    endfunction
+
+    // even positions meet zero taps and carry noise
+    function cma_block block(int carrier, int first_i, int step_i, int first_q, int step_q);
+      cma_block result;
+      result = new(carrier);
+      for (int p = 0; p < POSITIONS; p++) begin
+        result.sample_i[p] = $urandom_range(1023) - 512;
+        result.sample_q[p] = $urandom_range(1023) - 512;
+      end
+      set_sums(result, 0, first_i, step_i);
+      set_sums(result, 1, first_q, step_q);
+      return result;
+    endfunction
+  endclass
+
 endpackage
