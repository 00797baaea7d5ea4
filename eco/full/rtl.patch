--- a/rtl/bronzewing.sv
+++ b/rtl/bronzewing.sv
@@ -1,7 +1,7 @@
 // Bronzewing-XTC top
 
 module bronzewing #(
-  parameter int LANES = 2
+  parameter int LANES = 4
 ) (
   input  logic         rx_clk,
   input  logic         rx_rst_n,
