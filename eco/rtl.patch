diff --git a/rtl/cma_core.sv b/rtl/cma_core.sv
index ff28dc8..42dc29f 100644
--- a/rtl/cma_core.sv
+++ b/rtl/cma_core.sv
@@ -49,6 +49,7 @@ module cma_core #(
   logic [1:0]               short_block;
   logic [1:0]               closed_block;
   logic [1:0][5:0]          last_position;
+  logic                     short_flag;
   logic                     block_start;
   logic [6:0]               block_tag;
   logic                     block_parity;
@@ -105,6 +106,7 @@ module cma_core #(
   logic                     y_suppressed;
   logic signed [11:0]       y_i;
   logic signed [11:0]       y_q;
+  logic                     full_scale_flag;
 
   logic [1:0][15:0]         radius;
   logic [1:0][3:0]          shift;
@@ -166,6 +168,7 @@ module cma_core #(
     .short_block         (short_block),
     .closed_block        (closed_block),
     .last_position       (last_position),
+    .short_flag          (short_flag),
     .block_start         (block_start),
     .block_tag           (block_tag),
     .block_parity        (block_parity),
@@ -318,7 +321,8 @@ module cma_core #(
     .y_symbol       (y_symbol),
     .y_suppressed   (y_suppressed),
     .y_i            (y_i),
-    .y_q            (y_q)
+    .y_q            (y_q),
+    .full_scale_flag (full_scale_flag)
   );
 
   error_unit u_error (
@@ -346,6 +350,7 @@ module cma_core #(
   context_control u_context (
     .clk                  (clk),
     .rst_n                (rst_n),
+    .scan_en              (scan_en),
     .init_busy            (init_busy),
     .init_address         (init_address),
     .block_start          (block_start),
@@ -353,6 +358,8 @@ module cma_core #(
     .block_parity         (block_parity),
     .short_block          (short_block),
     .closed_block         (closed_block),
+    .full_scale_flag      (full_scale_flag),
+    .short_flag           (short_flag),
     .dispersion_valid     (dispersion_valid),
     .dispersion_parity    (dispersion_parity),
     .dispersion_symbol    (dispersion_symbol),
diff --git a/rtl/combiner.sv b/rtl/combiner.sv
index fd54d53..40a10a9 100644
--- a/rtl/combiner.sv
+++ b/rtl/combiner.sv
@@ -14,7 +14,8 @@ module combiner #(
   output logic [3:0]         y_symbol,
   output logic               y_suppressed,
   output logic signed [11:0] y_i,
-  output logic signed [11:0] y_q
+  output logic signed [11:0] y_q,
+  output logic               full_scale_flag
 );
 
   logic signed [29:0] total_i;
@@ -65,4 +66,14 @@ module combiner #(
     y_q <= saturate(rounded_q);
   end
 
+  // full-scale symbols
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      full_scale_flag <= 1'b0;
+    end else begin
+      full_scale_flag <= y_valid && !y_suppressed
+                      && ((y_i == 12'h7FF) || (y_i == 12'h800) || (y_q == 12'h7FF) || (y_q == 12'h800));
+    end
+  end
+
 endmodule
diff --git a/rtl/context_control.sv b/rtl/context_control.sv
index 3638eeb..ee1d0bd 100644
--- a/rtl/context_control.sv
+++ b/rtl/context_control.sv
@@ -1,6 +1,7 @@
 module context_control (
   input  logic              clk,
   input  logic              rst_n,
+  input  logic              scan_en,
   input  logic              init_busy,
   input  logic [7:0]        init_address,
 
@@ -9,6 +10,8 @@ module context_control (
   input  logic              block_parity,
   input  logic [1:0]        short_block,
   input  logic [1:0]        closed_block,
+  input  logic              full_scale_flag,
+  input  logic              short_flag,
 
   input  logic              dispersion_valid,
   input  logic              dispersion_parity,
@@ -93,6 +96,18 @@ module context_control (
   logic              access_go;
   logic [31:0]       global_data;
 
+  logic [15:0]       full_scale_count;
+  logic [15:0]       short_count;
+  logic              telemetry_write;
+  logic [16:0]       full_scale_difference;
+  logic [16:0]       short_difference;
+  logic [15:0]       full_scale_left;
+  logic [15:0]       short_left;
+  logic [16:0]       full_scale_sum;
+  logic [16:0]       short_sum;
+  logic              full_scale_clk;
+  logic              short_clk;
+
   // block start: CONFIG is read in the start cycle, STATE in the next
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -259,7 +274,7 @@ module context_control (
       2'd0: global_data = {16'd0, enter_level};
       2'd1: global_data = {16'd0, exit_level};
       2'd2: global_data = {28'd0, blocks_level};
-      default: global_data = '0;
+      2'd3: global_data = {short_count, full_scale_count};
     endcase
   end
 
@@ -365,4 +380,55 @@ module context_control (
     end
   end
 
+  // telemetry write, in the cycle in which the access block completes it as a global word
+  assign telemetry_write = pending && !access_valid && !init_busy && is_global && access_write
+                        && (access_address[1:0] == 2'd3);
+
+  // subtract, stopping at zero, then add the event of the cycle
+  assign full_scale_difference = 17'(full_scale_count) - 17'(access_write_data[15:0]);
+  assign short_difference = 17'(short_count) - 17'(access_write_data[31:16]);
+
+  always_comb begin
+    full_scale_left = full_scale_count;
+    short_left = short_count;
+    if (telemetry_write) begin
+      full_scale_left = full_scale_difference[16] ? 16'd0 : full_scale_difference[15:0];
+      short_left = short_difference[16] ? 16'd0 : short_difference[15:0];
+    end
+  end
+
+  assign full_scale_sum = 17'(full_scale_left) + 17'(full_scale_flag);
+  assign short_sum = 17'(short_left) + 17'(short_flag);
+
+  // telemetry counters, clocked only for an event or a write
+  clock_gate u_full_scale_gate (
+    .clk         (clk),
+    .enable      (full_scale_flag || telemetry_write),
+    .test_enable (scan_en),
+    .gated_clk   (full_scale_clk)
+  );
+
+  clock_gate u_short_gate (
+    .clk         (clk),
+    .enable      (short_flag || telemetry_write),
+    .test_enable (scan_en),
+    .gated_clk   (short_clk)
+  );
+
+  always_ff @(posedge full_scale_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      full_scale_count <= '0;
+    end else begin
+      full_scale_count <= full_scale_sum[16] ? 16'hFFFF : full_scale_sum[15:0];
+    end
+  end
+
+  always_ff @(posedge short_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      short_count <= '0;
+    end else begin
+      short_count <= short_sum[16] ? 16'hFFFF : short_sum[15:0];
+    end
+  end
+
 endmodule
diff --git a/rtl/stager.sv b/rtl/stager.sv
index e6129cb..8616cac 100644
--- a/rtl/stager.sv
+++ b/rtl/stager.sv
@@ -34,6 +34,7 @@ module stager #(
   output logic [1:0]        short_block,
   output logic [1:0]        closed_block,
   output logic [1:0][5:0]   last_position,
+  output logic              short_flag,
 
   output logic              block_start,
   output logic [6:0]        block_tag,
@@ -217,6 +218,17 @@ module stager #(
     end
   end
 
+  // early closes, at most one a cycle
+  // a block cut short by ch_sob pads at least one position before that sample opens its own block, so a
+  // sample with ch_sob and ch_eob closes its two blocks in different cycles
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      short_flag <= 1'b0;
+    end else begin
+      short_flag <= end_early;
+    end
+  end
+
   // hold for samples that arrive behind a cut-short block
   assign pop = from_hold && consume;
   assign push = in_valid && (from_hold || !consume);
