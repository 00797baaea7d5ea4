--- a/tb/bwx_tb_pkg.sv
+++ b/tb/bwx_tb_pkg.sv
@@ -77,7 +77,7 @@
 
   // Grid word of the clip runs: no leakage, gain 1 + 32/256 and offset 4 * -40 on every subpixel. A pixel
   // then rounds to 1.125 p - 160 before the clamp, so 141 and below clip low, 14,706 and above clip high,
-  // and 142 and 14,705 land exactly on 0 and 16,383.
+  // and 142 and 14,705 land exactly on 0 and 16,383. Only the high side counts in CLIPPED.
   localparam int CLIP_LOW_EDGE  = 142;
   localparam int CLIP_HIGH_EDGE = 14705;
 
@@ -92,7 +92,27 @@
   endfunction
 
   function automatic bit clips_with_clip_word(int pixel);
-    return pixel < CLIP_LOW_EDGE || pixel > CLIP_HIGH_EDGE;
+    return pixel > CLIP_HIGH_EDGE;
+  endfunction
+
+  // Grid word of the dark frame: leakage 96/1024 from each neighbor, gain 1 + 16/256 and offset 4 * -16. A
+  // dark pixel of 56 to 68 loses at least 11 to its dark neighbors and rounds to -3 or less, where 60 and
+  // above would round to 0 or more without the leakage. A bright pixel of 16,000 or more between dark
+  // neighbors rounds to at least 16,922.
+  localparam int DARK_LOW    = 56;
+  localparam int DARK_HIGH   = 68;
+  localparam int BRIGHT_LOW  = 16000;
+
+  function automatic grid_word_t dark_word();
+    grid_word_t word;
+    word = identity_word();
+    for (int k = 0; k < 4; k++) begin
+      word = set_field(word, 16 + 2 * k, 96);
+      word = set_field(word, 17 + 2 * k, 96);
+      word = set_field(word, 24 + k, 16);
+      word = set_field(word, 28 + k, -16);
+    end
+    return word;
   endfunction
 
   // Beat builders
@@ -329,21 +349,22 @@
       end
     endfunction
 
-    // Pixel that clips under the clip word or stays inside, the edge values often
+    // Pixel that clips high under the clip word, or one that does not count: clipped low, inside, or on an
+    // edge value
     function int clip_pixel(bit clipped);
       if (clipped) begin
-        case (random.range(0, 5))
-          0: return 0;
-          1: return CLIP_LOW_EDGE - 1;
-          2: return random.range(0, CLIP_LOW_EDGE - 1);
-          3: return CLIP_HIGH_EDGE + 1;
-          4: return 16383;
+        case (random.range(0, 2))
+          0: return CLIP_HIGH_EDGE + 1;
+          1: return 16383;
           default: return random.range(CLIP_HIGH_EDGE + 1, 16383);
         endcase
       end
-      case (random.range(0, 4))
-        0: return CLIP_LOW_EDGE;
-        1: return CLIP_HIGH_EDGE;
+      case (random.range(0, 6))
+        0: return 0;
+        1: return CLIP_LOW_EDGE - 1;
+        2: return random.range(0, CLIP_LOW_EDGE - 1);
+        3: return CLIP_LOW_EDGE;
+        4: return CLIP_HIGH_EDGE;
         default: return random.range(CLIP_LOW_EDGE, CLIP_HIGH_EDGE);
       endcase
     endfunction
@@ -372,6 +393,50 @@
       end
     endfunction
 
+    // Every node holds the dark word
+    function void make_dark_grid();
+      for (int c = 0; c < COLORS; c++) begin
+        for (int gy = 0; gy < GRID_ROWS; gy++) begin
+          for (int gx = 0; gx < GRID_COLUMNS; gx++) begin
+            grid_words[c][gy][gx] = dark_word();
+          end
+        end
+      end
+    endfunction
+
+    // Dark image with count bright pixels, each in its own 4 x 4 block away from the block's edge, so that
+    // no bright pixel is a neighbor of another or of itself at the frame's edge. Bright pixel i is subpixel
+    // i % 4 of its quad.
+    function void make_dark_image(ref int pixels [$], input int width, input int height, input int count);
+      int blocks [$];
+      int other;
+      int swap;
+      int y;
+      int x;
+      pixels.delete();
+      for (int i = 0; i < width * height; i++) begin
+        pixels.push_back(random.range(DARK_LOW, DARK_HIGH));
+      end
+
+      // Pick count blocks
+      for (int i = 0; i < (width / 4) * (height / 4); i++) begin
+        blocks.push_back(i);
+      end
+      for (int i = 0; i < count; i++) begin
+        other = random.range(i, blocks.size() - 1);
+        swap = blocks[i];
+        blocks[i] = blocks[other];
+        blocks[other] = swap;
+      end
+
+      // Place one bright pixel in each
+      for (int i = 0; i < count; i++) begin
+        y = 4 * (blocks[i] / (width / 4)) + 1 + ((i % 4) / 2 + 1) % 2;
+        x = 4 * (blocks[i] % (width / 4)) + 1 + (i % 2 + 1) % 2;
+        pixels[y * width + x] = random.range(BRIGHT_LOW, 16383);
+      end
+    endfunction
+
     // Every field ramps along gx, with a smaller step along gy
     function void make_ramp_grid();
       int color;
@@ -415,6 +480,15 @@
     return count;
   endfunction
 
+  function automatic int count_bright(ref int pixels [$]);
+    int count;
+    count = 0;
+    foreach (pixels[i]) begin
+      count += (pixels[i] >= BRIGHT_LOW);
+    end
+    return count;
+  endfunction
+
   // Output scoreboard
   class bwx_scoreboard;
     bwx_model    model;
@@ -670,12 +744,12 @@
       if (open && !broken) begin
         for (int i = 0; i < alive.size(); i++) begin
           if (alive[i]) begin
-            clipped = model.frames[i].clipped_in(quads_seen, 1'b0) + model.frames[i].clipped_in(quads_seen, 1'b1);
+            clipped = model.frames[i].clipped_in(quads_seen, 1'b1);
             break;
           end
         end
       end
-      $display("  ISP reset after %0d quads of output frame %0d, with %0d clipped subpixels seen", quads_seen,
+      $display("  ISP reset after %0d quads of output frame %0d, with %0d subpixels above 16383 seen", quads_seen,
                frame_number - 1, clipped);
       clip_watch = "the ISP reset";
     endfunction
--- a/tb/bronzewing_tb.sv
+++ b/tb/bronzewing_tb.sv
@@ -518,28 +518,41 @@
       fail($sformatf("model clip case gives %0d %0d %0d %0d", value[0], value[1], value[2], value[3]));
     end
 
-    // The count saturates at 2,097,151 and restarts behind the status beat that takes it
+    // Subpixels below 0 add nothing
     counter = new();
     frame = new(0, s);
     for (int i = 0; i < 1024; i++) begin
       frame.quads.push_back('0);
-      frame.below.push_back(1);
-      frame.above.push_back(3);
+      frame.below.push_back(4);
+      frame.above.push_back(0);
+    end
+    counter.quads_left(frame, 1024);
+    void'(counter.take_clipped(clipped));
+    if (clipped != 0) begin
+      fail($sformatf("model count of 1,024 quads clipped low is %0d", clipped));
+    end
+
+    // The count saturates at 2,097,151 and restarts behind the status beat that takes it
+    frame = new(0, s);
+    for (int i = 0; i < 1024; i++) begin
+      frame.quads.push_back('0);
+      frame.below.push_back(i % 2);
+      frame.above.push_back(4 - i % 2);
     end
     for (int i = 0; i < 511; i++) begin
       counter.quads_left(frame, 1024);
     end
     counter.quads_left(frame, 1023);
     void'(counter.take_clipped(clipped));
-    if (clipped != 2097148) begin
-      fail($sformatf("model count of 524,287 quads of 4 is %0d", clipped));
+    if (clipped != 1835005) begin
+      fail($sformatf("model count of 524,287 quads of 4 and 3 is %0d", clipped));
     end
-    for (int i = 0; i < 513; i++) begin
+    for (int i = 0; i < 586; i++) begin
       counter.quads_left(frame, 1024);
     end
     void'(counter.take_clipped(clipped));
     if (clipped != CLIP_MAX) begin
-      fail($sformatf("model count of 525,312 quads of 4 is %0d", clipped));
+      fail($sformatf("model count of 600,064 quads of 4 and 3 is %0d", clipped));
     end
     void'(counter.take_clipped(clipped));
     if (clipped != 0) begin
@@ -1037,16 +1050,49 @@
     int quads;
     int head;
     int tail;
+    int bright;
+    int dark_total;
+    bwx_frame dark;
 
-    s = make_settings(4096, 8, 0, 170, 2, 1'b1);
-    stim.make_clip_grid();
+    s = make_settings(1024, 8, 0, 170, 2, 1'b1);
+    stim.make_dark_grid();
     stim.send_settings(s);
     stim.send_grid();
     wait_sent();
     beat = board.clip_history.size();
     hand.push_back(0);
 
-    // Every subpixel of a full frame clipped, then all but one, for bit 15 and bits 14 to 0
+    // Dark frame: the lower clamp on every dark subpixel, the upper on 12 bright ones, 3 in each lane
+    stim.make_dark_image(pixels, 1024, 8, 12);
+    bright = count_bright(pixels);
+    dark_total = pixels.size() - bright;
+    $display("  dark frame 1024x8: %0d subpixels expected below 0, %0d above 16383", dark_total, bright);
+    stim.send_lines(pixels, 1024, 0, 7);
+    hand.push_back(bright);
+    wait_drained();
+
+    // Check the hand count against the model
+    if (model.frames.size() == 0) begin
+      fail("the dark frame is not in the model");
+    end else begin
+      dark = model.frames[model.frames.size() - 1];
+      if (dark.clipped_in(dark.total_quads(), 1'b0) != dark_total
+          || dark.clipped_in(dark.total_quads(), 1'b1) != bright) begin
+        fail($sformatf("model gives %0d below 0 and %0d above 16383 in the dark frame, the image %0d and %0d",
+                       dark.clipped_in(dark.total_quads(), 1'b0), dark.clipped_in(dark.total_quads(), 1'b1),
+                       dark_total, bright));
+      end else begin
+        $display("  dark frame: model agrees, %0d below 0 and %0d above 16383", dark_total, bright);
+      end
+    end
+
+    // Clip word on every node, between frames
+    stim.send_register(ADDR_WIDTH, 4096);
+    stim.make_clip_grid();
+    stim.send_grid();
+    wait_sent();
+
+    // Every subpixel of a full frame clipped high, then all but one, for bit 15 and bits 14 to 0
     stim.make_clip_image(pixels, 4096, 8, 100);
     stim.send_lines(pixels, 4096, 0, 7);
     hand.push_back(count_clips(pixels));
@@ -1054,11 +1100,11 @@
     pixels[random.range(0, 4096 * 8 - 1)] = CLIP_LOW_EDGE;
     stim.send_lines(pixels, 4096, 0, 7);
     hand.push_back(count_clips(pixels));
-    if (hand[1] != 32768 || hand[2] != 32767) begin
-      fail($sformatf("clip images give %0d and %0d clipped subpixels", hand[1], hand[2]));
+    if (hand[2] != 32768 || hand[3] != 32767) begin
+      fail($sformatf("clip images give %0d and %0d clipped subpixels", hand[2], hand[3]));
     end
 
-    // No subpixel clipped, many on the edge values
+    // No subpixel counted, many clipped low or on the edge values
     stim.send_register(ADDR_WIDTH, 256);
     stim.send_register(ADDR_HEIGHT, 4);
     stim.make_clip_image(pixels, 256, 4, 0);
@@ -1178,7 +1224,7 @@
       watchdog_ns = 80000.0;
     end
     if (test_name == "clipped") begin
-      watchdog_ns = 160000.0;
+      watchdog_ns = 180000.0;
     end
     #(watchdog_ns);
     $display("ERROR %s: watchdog expired after %0.0f ns", test_name, watchdog_ns);
