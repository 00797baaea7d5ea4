--- a/rtl/bwx_correct.sv
+++ b/rtl/bwx_correct.sv
@@ -348,7 +348,8 @@
       return total[25:12];
   endfunction
 
-  // Tell whether the final clamp limits a subpixel: the clamp's own two tests on the rounded sum
+  // Tell whether the final clamp's upper limit cuts a subpixel: a rounded sum above 16,383, that is not
+  // negative and with any of bits 30:26 set. A sum below 0, which the lower limit takes to 0, does not count.
   function automatic logic clip_pixel(
     input logic signed [31:0] product,
     input logic        [11:0] offset
@@ -356,7 +357,7 @@
     logic signed [31:0] total;
 
     total = product + (32'($signed(offset)) <<< 10) + 32'sd2048;
-    return total[31] || (|total[30:26]);
+    return !total[31] && (|total[30:26]);
   endfunction
 
   // Register a clip flag beside each output subpixel, on the same load
