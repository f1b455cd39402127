--- a/tb/cma_eq_tb.sv
+++ b/tb/cma_eq_tb.sv
@@ -153,6 +153,15 @@
 
   localparam int INIT_CYCLES = 256;
 
+  // the ends of the register map's ranges, and in the unnamed ranges a word for each bit of their decode
+  localparam int EDGE_WORDS [26] = '{'h0000, 'h1FFC, 'h2000, 'h2004, 'h23F8, 'h23FC, 'h2400, 'h2800, 'h2A48, 'h2C00,
+                                     'h2FFC, 'h3000, 'h3004, 'h3008, 'h300C, 'h3010, 'h3014, 'h3020, 'h3040, 'h3080,
+                                     'h3100, 'h3200, 'h3400, 'h3800, 'h3A5C, 'h3FFC};
+
+  // a transfer taken in the first hclk cycle after hresetn rises is held until the slave has left reset on the
+  // second edge, so its ERROR may start two cycles late
+  localparam int RELEASE_HOLD = 2;
+
   // wait states allowed for an access after a reset: twice the 12 of a bridge round trip with the core running,
   // and after a core reset also the core's reset synchronizer and its initialization
   localparam int RUNNING_WAITS = 24;
@@ -824,6 +833,64 @@
     check_model_word(state_address(carrier), $sformatf("%s STATE of carrier %0d", what, carrier));
   endtask
 
+  // the two-cycle ERROR, after at most hold cycles of a release hold. The master fails a response of any other
+  // shape, so an ERROR with one wait cycle can only be ahb_readyout low with ahb_resp high, then both high.
+  function automatic void judge_unnamed(int id, string what, int hold = 0);
+    if (!model.answers_error(transfers[id].address, transfers[id].size))
+      fail($sformatf("bench: %s, %h is not an unnamed word", what, transfers[id].address));
+    if (transfers[id].abandoned || !transfers[id].error)
+      fail($sformatf("%s: %s of unnamed word %h not ERROR", what, transfers[id].write ? "write" : "read",
+                     transfers[id].address));
+    else if (transfers[id].waits < 1 || transfers[id].waits > 1 + hold)
+      fail($sformatf("%s: ERROR at unnamed word %h after %0d wait cycles, expected %0d", what, transfers[id].address,
+                     transfers[id].waits, 1 + hold));
+  endfunction
+
+  // a write and a read of one word, answered as the register map gives
+  task automatic access_word(int address, bit [31:0] data, string what);
+    int write_id;
+    int read_id;
+    write_id = ahb_enqueue(1, address, data);
+    read_id = ahb_enqueue(0, address, 0, 2, 1);
+    ahb_wait(read_id);
+    if (model.answers_error(address, 2)) begin
+      judge_unnamed(write_id, what);
+      judge_unnamed(read_id, what);
+    end else if (transfers[write_id].error || transfers[read_id].error) begin
+      fail($sformatf("%s: write or read of %h not OKAY", what, address));
+    end else if (transfers[read_id].rdata !== model.read(address)) begin
+      fail($sformatf("%s: read %h from %h, expected %h", what, transfers[read_id].rdata, address,
+                     model.read(address)));
+    end
+  endtask
+
+  // the unnamed words of EDGE_WORDS back to back, writes and reads in turn. The first in_reset of them must be
+  // taken while the core is in reset, and every one before the initialization has ended.
+  task automatic unnamed_burst(int in_reset, int hold, string what);
+    int first;
+    int last;
+    int taken_in_reset;
+    bit delayed;
+    first = transfers.size();
+    foreach (EDGE_WORDS[n])
+      if (!model.named(EDGE_WORDS[n]))
+        last = ahb_enqueue((transfers.size() - first) % 2 == 0, EDGE_WORDS[n], 'hFFFF_FFFF, 2, 1);
+    ahb_wait(last);
+    taken_in_reset = 0;
+    delayed = 0;
+    for (int id = first; id <= last; id++) begin
+      if (id - first < in_reset && transfers[id].core_running)
+        fail($sformatf("bench: %s, %h taken after the core left reset", what, transfers[id].address));
+      if (!delayed && transfers[id].core_running && transfers[id].taken_ns > core_exit_ns + INIT_CYCLES * period_ns)
+        fail($sformatf("bench: %s, %h taken after the initialization", what, transfers[id].address));
+      judge_unnamed(id, what, (id == first) ? hold : 0);
+      taken_in_reset += !transfers[id].core_running;
+      delayed |= transfers[id].waits > ((id == first) ? 1 + hold : 1);
+    end
+    $display("%s: %0d transfers, %0d taken with the core in reset, the first answered after %0d wait cycles", what,
+             last - first + 1, taken_in_reset, transfers[first].waits);
+  endtask
+
   task automatic configure(int carrier, int radius, int acquire, int track, bit freeze);
     ahb_write_word(config_address(carrier), config_word(radius, acquire, track, model.bin[carrier], freeze));
   endtask
@@ -904,7 +971,8 @@
     core_reset_end();
   endtask
 
-  // a transfer taken while the core is in reset must get ERROR
+  // a transfer taken while the core is in reset must get ERROR. The unnamed words queued behind it must get theirs
+  // at once. The reset is held until they are answered, and they are sent again while the core initializes.
   task automatic pulse_core_reset_probed(int address);
     int id;
     core_rst_n = 0;
@@ -913,11 +981,13 @@
     check_reset_outputs();
     #19.5;
     id = ahb_enqueue(0, address, 0, 2, 1);
-    #(RESET_NS - 20.0);
+    unnamed_burst($size(EDGE_WORDS), 0, "unnamed words during core reset");
+    wait_until(core_reset_ns + RESET_NS);
     core_reset_end();
     ahb_wait(id);
     if (!transfers[id].error)
       fail($sformatf("read of %h during core reset answered OKAY", address));
+    unnamed_burst(0, 0, "unnamed words during the initialization");
   endtask
 
   task automatic pulse_ahb_reset();
@@ -1322,8 +1392,12 @@
 
   task automatic test_registers();
     int id;
-    int unmapped [6] = '{'h2400, 'h2FFC, 'h3010, 'h3014, 'h3800, 'h3FFC};
+    int first;
+    int ids [16];
     int sizes [4] = '{0, 1, 3, 4};
+    int named_reads [4] = '{'h23FC, 'h300C, 'h3000, 'h2000};
+    int unnamed [4] = '{'h2400, 'h2FFC, 'h3010, 'h3FFC};
+    bit [31:0] old_value;
 
     // every word after initialization, pipelined reads
     for (int c = 0; c < CARRIERS; c++) begin
@@ -1395,16 +1469,48 @@
     if (transfers[id].rdata !== model.read(tap_address(5, 5)))
       fail($sformatf("IDLE, BUSY or an unselected transfer wrote tap 5 of carrier 5: %h", transfers[id].rdata));
 
-    // unmapped words read zero and take no write
-    foreach (unmapped[n]) begin
-      ahb_write_word(unmapped[n], 'hFFFF_FFFF);
-      ahb_check(unmapped[n], 0, "unmapped word");
-    end
-    check_model_word(config_address(0), "CONFIG of carrier 0 after unmapped writes");
-    check_model_word(state_address(0), "STATE of carrier 0 after unmapped writes");
-    check_model_word(config_address(127), "CONFIG of carrier 127 after unmapped writes");
-    check_model_word(ENTER_ADDRESS, "ENTER after unmapped writes");
-    check_model_word(tap_address(0, 0), "tap 0 after unmapped writes");
+    // named words at the edges answer OKAY and are restored, unnamed words answer ERROR and take no write
+    foreach (EDGE_WORDS[n]) begin
+      old_value = model.read(EDGE_WORDS[n]);
+      access_word(EDGE_WORDS[n], ~old_value, "edge of the register map");
+      if (model.named(EDGE_WORDS[n]))
+        ahb_write_word(EDGE_WORDS[n], old_value);
+    end
+    check_model_word(config_address(0), "CONFIG of carrier 0 after unnamed writes");
+    check_model_word(state_address(0), "STATE of carrier 0 after unnamed writes");
+    check_model_word(config_address(127), "CONFIG of carrier 127 after unnamed writes");
+    check_model_word(ENTER_ADDRESS, "ENTER after unnamed writes");
+    check_model_word(tap_address(0, 0), "tap 0 after unnamed writes");
+
+    // every unnamed word, reads back to back
+    first = transfers.size();
+    for (int address = CONTEXT_END; address < 'h4000; address += 4)
+      if (!model.named(address))
+        id = ahb_enqueue(0, address, 0, 2, 1);
+    ahb_wait(id);
+    for (int n = first; n <= id; n++)
+      judge_unnamed(n, "unnamed word");
+    $display("registers: %0d unnamed words read", id - first + 1);
+
+    // named and unnamed transfers back to back, each addressed in the data phase of the one before
+    for (int n = 0; n < 8; n++) begin
+      ids[2 * n] = (n % 2 == 0) ? ahb_enqueue(1, tap_address(89, n), tap_word(300 + n, -300 - n), 2, 1) :
+                                  ahb_enqueue(0, named_reads[n / 2], 0, 2, 1);
+      ids[2 * n + 1] = ahb_enqueue((n / 2) % 2 == 0, unnamed[n % 4], 'hFFFF_FFFF, 2, 1);
+    end
+    id = ahb_enqueue(0, ENTER_ADDRESS, 0, 2, 1);
+    ahb_wait(id);
+    for (int n = 0; n < 8; n++) begin
+      if (transfers[ids[2 * n]].error)
+        fail($sformatf("%h between unnamed words not OKAY", transfers[ids[2 * n]].address));
+      else if (n % 2 == 1 && transfers[ids[2 * n]].rdata !== model.read(named_reads[n / 2]))
+        fail($sformatf("%h between unnamed words reads %h, expected %h", named_reads[n / 2],
+                       transfers[ids[2 * n]].rdata, model.read(named_reads[n / 2])));
+      judge_unnamed(ids[2 * n + 1], "between named words");
+    end
+    if (transfers[id].error || transfers[id].rdata !== model.read(ENTER_ADDRESS))
+      fail($sformatf("ENTER after an unnamed word reads %h (error %0d)", transfers[id].rdata, transfers[id].error));
+    check_carrier(89, "written between unnamed words");
 
     // pipelined writes and reads back to back
     for (int t = 0; t < TAPS; t++)
@@ -1438,6 +1544,19 @@
     wait_stream_done();
     check_carrier(91, "after saturation");
     check_carrier(92, "after saturation");
+
+    // unnamed writes leave the named words beside them as they were, the counts of TELEMETRY included
+    if (model.read(TELEMETRY_ADDRESS) == 0)
+      fail("bench: TELEMETRY counts nothing before the unnamed writes");
+    foreach (EDGE_WORDS[n])
+      if (!model.named(EDGE_WORDS[n])) begin
+        id = ahb_enqueue(1, EDGE_WORDS[n], 'hFFFF_FFFF);
+        ahb_wait(id);
+        judge_unnamed(id, "unnamed write beside named words");
+      end
+    foreach (EDGE_WORDS[n])
+      if (model.named(EDGE_WORDS[n]))
+        check_model_word(EDGE_WORDS[n], "named word after unnamed writes");
   endtask
 
   // a read taken before the core left reset may end in ERROR, and is then repeated
@@ -1668,6 +1787,7 @@
     int block;
     int id;
     real span;
+    real release_ns;
     latency_check = 1;
     configure(0, 'h400, 2, 6, 0);
     for (int round = 0; round < 2; round++)
@@ -1678,6 +1798,15 @@
     read_after_reset(config_address(0), config_word('h400, 8, 11, 0, 0), "after both resets");
     restart_carrier_zero();
 
+    // unnamed words from the first hclk cycle after both resets, with the core still in reset there
+    for (int c = 0; c < 4; c++)
+      block = append_block(c);
+    wait_accepted(block, 30);
+    pulse_released_on_hclk(1, 1, 1, release_ns);
+    unnamed_burst(1, RELEASE_HOLD, "unnamed words after both resets");
+    read_after_reset(config_address(0), config_word('h400, 8, 11, 0, 0), "after both resets and unnamed words");
+    restart_carrier_zero();
+
     ahb_write_word(tap_address(100, 7), tap_word(5, 6));
     span = transfer_time() + 40.0;
     $display("both resets swept over %0.1f ns of a transfer", span);
