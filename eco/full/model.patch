--- a/model/bwx_model_pkg.sv
+++ b/model/bwx_model_pkg.sv
@@ -2,7 +2,7 @@
 
 package bwx_model_pkg;
 
-  localparam int LANES = 2;
+  localparam int LANES = 4;
 
   localparam int GRID_ROWS    = 9;
   localparam int GRID_COLUMNS = 13;
