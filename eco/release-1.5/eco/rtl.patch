--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -45,6 +45,7 @@
   logic        accept;
   logic        readyout;
   logic        transfer_malformed;
+  logic        unnamed;
   logic        malformed;
   logic        accept_malformed;
   logic        waiting;
@@ -77,7 +78,10 @@
 
   // address phase
   assign take = ahb_sel & ahb_ready & ahb_trans[1];
-  assign malformed = (ahb_size != 3'b010) | (ahb_addr[1:0] != 2'b00);
+
+  // addresses outside the register map: 16'h2400 to 16'h2FFF and 16'h3010 to 16'h3FFF
+  assign unnamed = ahb_addr[13] & (ahb_addr[12] ? (ahb_addr[11:4] != 8'h00) : (ahb_addr[11:10] != 2'b00));
+  assign malformed = (ahb_size != 3'b010) | (ahb_addr[1:0] != 2'b00) | unnamed;
 
   // transfers addressed while the reset synchronizer releases
   // These flops have no reset, so that they can take an address phase in the two cycles before rst_n rises;
