--- a/tb/cma_model_pkg.sv
+++ b/tb/cma_model_pkg.sv
@@ -15,6 +15,7 @@
   localparam int EXIT_ADDRESS = 'h3004;
   localparam int BLOCKS_ADDRESS = 'h3008;
   localparam int TELEMETRY_ADDRESS = 'h300C;
+  localparam int GLOBAL_END = 'h3010;
 
   localparam int FULL_SCALE_HIGH = 2047;
   localparam int FULL_SCALE_LOW = -2048;
@@ -382,6 +383,15 @@
       end_block();
     endfunction
 
+    // from release 1.5 the words that the register map does not name answer ERROR, as a malformed transfer does
+    function bit named(int address);
+      return (address >= TAP_BASE && address < CONTEXT_END) || (address >= ENTER_ADDRESS && address < GLOBAL_END);
+    endfunction
+
+    function bit answers_error(int address, int size);
+      return (size != 2) || (address % 4 != 0) || !named(address);
+    endfunction
+
     function void write(int address, bit [31:0] data);
       int c;
       int t;
