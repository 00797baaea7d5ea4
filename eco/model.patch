--- a/model/bwx_model_pkg.sv
+++ b/model/bwx_model_pkg.sv
@@ -10,6 +10,9 @@
   localparam int FIELDS       = 32;
   localparam int GRID_WORDS   = GRID_ROWS * GRID_COLUMNS * COLORS;
 
+  // Largest CLIPPED of a status beat
+  localparam int CLIP_MAX = 2097151;
+
   // Flag codes
   localparam logic [1:0] FLAG_NEXT   = 2'b00;
   localparam logic [1:0] FLAG_LINE   = 2'b01;
@@ -120,26 +123,23 @@
     return longint'(narrow);
   endfunction
 
-  // Correct one quad with its coefficients (each C/16 of a field LSB)
-  function automatic logic [63:0] correct_quad(
-    int p[4],
-    int n[4][2],
-    int coef[FIELDS],
-    logic [1:0] flag
+  // Round one quad with its coefficients (each C/16 of a field LSB), before the final clamp
+  function automatic void round_quad(
+    input  int     p[4],
+    input  int     n[4][2],
+    input  int     coef[FIELDS],
+    output longint value[4]
   );
     longint leak;
     longint q[4];
     longint s;
     longint gain;
-    longint value;
-    logic [63:0] word;
 
     for (int j = 0; j < 4; j++) begin
       leak = asr(longint'(coef[16 + 2*j]) * n[j][0] + longint'(coef[16 + 2*j + 1]) * n[j][1] + 8192, 14);
       q[j] = p[j] - leak;
     end
 
-    word = '0;
     for (int k = 0; k < 4; k++) begin
       s = 512;
       for (int j = 0; j < 4; j++) begin
@@ -147,13 +147,56 @@
       end
       s = asr(s, 10);
       gain = 4096 + coef[24 + k];
-      value = asr(gain * s + longint'(coef[28 + k]) * 1024 + 2048, 12);
-      word[16*k +: 14] = 14'(clamp(value, 0, 16383));
+      value[k] = asr(gain * s + longint'(coef[28 + k]) * 1024 + 2048, 12);
+    end
+  endfunction
+
+  // Clamp the rounded subpixels into an output quad
+  function automatic logic [63:0] pack_quad(longint value[4], logic [1:0] flag);
+    logic [63:0] word;
+    word = '0;
+    for (int k = 0; k < 4; k++) begin
+      word[16*k +: 14] = 14'(clamp(value[k], 0, 16383));
     end
     word[15:14] = flag;
     return word;
   endfunction
 
+  // Count the subpixels that the final clamp raises to 0 or lowers to 16,383
+  function automatic int clipped_below(longint value[4]);
+    int count;
+    count = 0;
+    for (int k = 0; k < 4; k++) begin
+      if (value[k] < 0) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  function automatic int clipped_above(longint value[4]);
+    int count;
+    count = 0;
+    for (int k = 0; k < 4; k++) begin
+      if (value[k] > 16383) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  // Correct one quad with its coefficients
+  function automatic logic [63:0] correct_quad(
+    int p[4],
+    int n[4][2],
+    int coef[FIELDS],
+    logic [1:0] flag
+  );
+    longint value[4];
+    round_quad(p, n, coef, value);
+    return pack_quad(value, flag);
+  endfunction
+
   // Expected output of one input frame
   class bwx_frame;
     int         number;
@@ -166,6 +209,8 @@
     int         rows_ready;
     int         pixels [$];
     logic [63:0] quads [$];
+    int         below [$];
+    int         above [$];
     int         cross_error_max;
     int         cross_count;
 
@@ -219,6 +264,7 @@
       int coef [FIELDS];
       int p [4];
       int n [4][2];
+      longint value [4];
       logic [1:0] flag;
       int color;
       int gx;
@@ -320,10 +366,23 @@
         end else begin
           flag = FLAG_LINE;
         end
-        quads.push_back(correct_quad(p, n, coef, flag));
+        round_quad(p, n, coef, value);
+        quads.push_back(pack_quad(value, flag));
+        below.push_back(clipped_below(value));
+        above.push_back(clipped_above(value));
       end
     endfunction
 
+    // Clipped subpixels among the first count quads
+    function int clipped_in(int count, bit upper);
+      int total;
+      total = 0;
+      for (int i = 0; i < count && i < quads.size(); i++) begin
+        total += upper ? above[i] : below[i];
+      end
+      return total;
+    endfunction
+
     // Compute every row whose lines are complete
     function void advance_rows();
       int needed;
@@ -372,6 +431,10 @@
     int         aborts_possible;
     int         grid_applied;
 
+    // CLIPPED of the next status beat, unknown after an output frame that failed to match
+    int         clip_count;
+    bit         clip_known;
+
     // Frames in input order, waiting for the output
     bwx_frame   frames [$];
 
@@ -407,9 +470,32 @@
       aborts_certain = 0;
       aborts_possible = 0;
       grid_applied = 0;
+      clip_count = 0;
+      clip_known = 1'b1;
       frames.delete();
     endfunction
 
+    // Add the clipped subpixels of the first count quads of a frame that left the block
+    function void quads_left(bwx_frame frame, int count);
+      int clipped;
+      clipped = frame.clipped_in(count, 1'b0) + frame.clipped_in(count, 1'b1);
+      clip_count = (clipped > CLIP_MAX - clip_count) ? CLIP_MAX : clip_count + clipped;
+    endfunction
+
+    function void quads_unknown();
+      clip_known = 1'b0;
+    endfunction
+
+    // CLIPPED of a status beat; the count restarts behind it
+    function bit take_clipped(output int count);
+      bit known;
+      count = clip_count;
+      known = clip_known;
+      clip_count = 0;
+      clip_known = 1'b1;
+      return known;
+    endfunction
+
     // The rx reset drops the partial packet and aborts the frame in progress.
     // Up to a FIFO's depth of the latest beats may be lost with it, so a frame
     // that ended within that window may be cut short too.
