--- a/model/bwx_model_pkg.sv
+++ b/model/bwx_model_pkg.sv
@@ -475,10 +475,11 @@
       frames.delete();
     endfunction
 
-    // Add the clipped subpixels of the first count quads of a frame that left the block
+    // Add the subpixels above 16,383 among the first count quads of a frame that left the block. Those
+    // that the lower clamp takes to 0 are not counted.
     function void quads_left(bwx_frame frame, int count);
       int clipped;
-      clipped = frame.clipped_in(count, 1'b0) + frame.clipped_in(count, 1'b1);
+      clipped = frame.clipped_in(count, 1'b1);
       clip_count = (clipped > CLIP_MAX - clip_count) ? CLIP_MAX : clip_count + clipped;
     endfunction
 
