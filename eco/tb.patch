--- a/tb/bwx_tb_pkg.sv
+++ b/tb/bwx_tb_pkg.sv
@@ -75,6 +75,26 @@
     return value;
   endfunction
 
+  // Grid word of the clip runs: no leakage, gain 1 + 32/256 and offset 4 * -40 on every subpixel. A pixel
+  // then rounds to 1.125 p - 160 before the clamp, so 141 and below clip low, 14,706 and above clip high,
+  // and 142 and 14,705 land exactly on 0 and 16,383.
+  localparam int CLIP_LOW_EDGE  = 142;
+  localparam int CLIP_HIGH_EDGE = 14705;
+
+  function automatic grid_word_t clip_word();
+    grid_word_t word;
+    word = identity_word();
+    for (int k = 0; k < 4; k++) begin
+      word = set_field(word, 24 + k, 32);
+      word = set_field(word, 28 + k, -40);
+    end
+    return word;
+  endfunction
+
+  function automatic bit clips_with_clip_word(int pixel);
+    return pixel < CLIP_LOW_EDGE || pixel > CLIP_HIGH_EDGE;
+  endfunction
+
   // Beat builders
   function automatic logic [127:0] register_beat(int address, int data, bwx_random random);
     logic [127:0] beat;
@@ -297,6 +317,61 @@
       make_image(pixels, width, height, kind, level);
       send_lines(pixels, width, 0, height - 1);
     endfunction
+
+    // Every node holds the clip word
+    function void make_clip_grid();
+      for (int c = 0; c < COLORS; c++) begin
+        for (int gy = 0; gy < GRID_ROWS; gy++) begin
+          for (int gx = 0; gx < GRID_COLUMNS; gx++) begin
+            grid_words[c][gy][gx] = clip_word();
+          end
+        end
+      end
+    endfunction
+
+    // Pixel that clips under the clip word or stays inside, the edge values often
+    function int clip_pixel(bit clipped);
+      if (clipped) begin
+        case (random.range(0, 5))
+          0: return 0;
+          1: return CLIP_LOW_EDGE - 1;
+          2: return random.range(0, CLIP_LOW_EDGE - 1);
+          3: return CLIP_HIGH_EDGE + 1;
+          4: return 16383;
+          default: return random.range(CLIP_HIGH_EDGE + 1, 16383);
+        endcase
+      end
+      case (random.range(0, 4))
+        0: return CLIP_LOW_EDGE;
+        1: return CLIP_HIGH_EDGE;
+        default: return random.range(CLIP_LOW_EDGE, CLIP_HIGH_EDGE);
+      endcase
+    endfunction
+
+    function void make_clip_image(ref int pixels [$], input int width, input int height, input int percent);
+      pixels.delete();
+      for (int i = 0; i < width * height; i++) begin
+        pixels.push_back(clip_pixel(random.chance(percent)));
+      end
+    endfunction
+
+    // Clip exactly count subpixels of one quad
+    function void set_quad_clips(ref int pixels [$], input int width, input int qy, input int qx, input int count);
+      int chosen [4];
+      int other;
+      int swap;
+      chosen = '{0, 1, 2, 3};
+      for (int i = 3; i > 0; i--) begin
+        other = random.range(0, i);
+        swap = chosen[i];
+        chosen[i] = chosen[other];
+        chosen[other] = swap;
+      end
+      for (int i = 0; i < 4; i++) begin
+        pixels[(2 * qy + chosen[i] / 2) * width + 2 * qx + chosen[i] % 2] = clip_pixel(i < count);
+      end
+    endfunction
+
     // Every field ramps along gx, with a smaller step along gy
     function void make_ramp_grid();
       int color;
@@ -331,6 +406,15 @@
     endfunction
   endclass
 
+  function automatic int count_clips(ref int pixels [$]);
+    int count;
+    count = 0;
+    foreach (pixels[i]) begin
+      count += clips_with_clip_word(pixels[i]);
+    end
+    return count;
+  endfunction
+
   // Output scoreboard
   class bwx_scoreboard;
     bwx_model    model;
@@ -367,6 +451,16 @@
     logic [63:0] last_quads [$];
     bwx_frame    last_frame;
 
+    int          clip_history [$];
+    int          clip_checked;
+    int          clip_unchecked;
+    int          clip_nonzero;
+    int          clip_largest;
+    logic [20:0] clip_bits;
+    int          clip_below;
+    int          clip_above;
+    string       clip_watch;
+
     function new(bwx_model model);
       this.model = model;
       errors = 0;
@@ -383,6 +477,14 @@
       idle_run = 0;
       last_ready_low = -1000;
       last_frame = null;
+      clip_checked = 0;
+      clip_unchecked = 0;
+      clip_nonzero = 0;
+      clip_largest = 0;
+      clip_bits = '0;
+      clip_below = 0;
+      clip_above = 0;
+      clip_watch = "";
       isp_reset();
     endfunction
 
@@ -462,10 +564,18 @@
         if (model.frames.size() > 0) begin
           void'(model.frames.pop_front());
         end
+        model.quads_unknown();
         return;
       end
 
       frame = model.frames[chosen];
+      if (broken) begin
+        model.quads_unknown();
+      end else begin
+        model.quads_left(frame, quads_seen);
+        clip_below += frame.clipped_in(quads_seen, 1'b0);
+        clip_above += frame.clipped_in(quads_seen, 1'b1);
+      end
       if (status_word[42] !== frame.settings.grid_en) begin
         error($sformatf("%s: status of frame %0d has GRID_EN %b, expected %b",
                         name, frame_number - 1, status_word[42], frame.settings.grid_en));
@@ -497,9 +607,7 @@
       if (word[11:0] !== 12'(frame_number)) begin
         error($sformatf("%s: status beat numbers frame %0d, expected %0d", name, word[11:0], frame_number % 4096));
       end
-      if (word[63:43] !== '0) begin
-        error($sformatf("%s: status beat has reserved bits %h", name, word[63:43]));
-      end
+      check_clipped(word);
       if (word[41] === 1'b1) begin
         aborted_bits++;
         if (model.aborts_possible == 0) begin
@@ -522,6 +630,56 @@
       end
     endfunction
 
+    // CLIPPED against the model, once the frame before the beat is closed
+    function void check_clipped(logic [63:0] word);
+      int clipped;
+      int expected;
+      bit known;
+      string note;
+      clipped = int'(word[63:43]);
+      clip_history.push_back(clipped);
+      known = model.take_clipped(expected);
+      if (known) begin
+        clip_checked++;
+        if (word[63:43] !== 21'(expected)) begin
+          error($sformatf("%s: status beat %0d has CLIPPED %0d, expected %0d", name, frame_number, word[63:43],
+                          expected));
+        end
+      end else begin
+        clip_unchecked++;
+      end
+      if (clipped != 0) begin
+        clip_nonzero++;
+      end
+      if (clipped > clip_largest) begin
+        clip_largest = clipped;
+      end
+      clip_bits |= word[63:43];
+      if (clip_watch != "") begin
+        note = known ? "" : " (unknown)";
+        $display("  first status beat after %s: CLIPPED %0d, expected %0d%s, ABORTED %b", clip_watch, clipped,
+                 expected, note, word[41]);
+        clip_watch = "";
+      end
+    endfunction
+
+    // Report what the ISP reset takes from the output frame in progress
+    function void note_isp_reset();
+      int clipped;
+      clipped = 0;
+      if (open && !broken) begin
+        for (int i = 0; i < alive.size(); i++) begin
+          if (alive[i]) begin
+            clipped = model.frames[i].clipped_in(quads_seen, 1'b0) + model.frames[i].clipped_in(quads_seen, 1'b1);
+            break;
+          end
+        end
+      end
+      $display("  ISP reset after %0d quads of output frame %0d, with %0d clipped subpixels seen", quads_seen,
+               frame_number - 1, clipped);
+      clip_watch = "the ISP reset";
+    endfunction
+
     function void quad_beat(logic [63:0] word, longint cycle);
       bit any;
       int position;
--- a/tb/bronzewing_tb.sv
+++ b/tb/bronzewing_tb.sv
@@ -89,7 +89,7 @@
     // Stretch the rx period by 1 ps in the stress runs, so that the phase
     // between the two clocks sweeps through every value
     rx_drift = 0.0;
-    if (test_name == "stalls" || test_name == "reset_phases" || test_name == "mixed") begin
+    if (test_name == "stalls" || test_name == "reset_phases" || test_name == "mixed" || test_name == "clipped") begin
       rx_drift = 0.001;
     end
     rx_period = 2.0 * isp_period + rx_drift;
@@ -311,6 +311,7 @@
 
   task automatic isp_reset_pulse(int rx_cycles, ref tx_item_t first [$]);
     isp_rst_n = 1'b0;
+    board.note_isp_reset();
     model.isp_reset();
     board.isp_reset();
     stim.items.delete();
@@ -332,6 +333,7 @@
 
   task automatic rx_reset_pulse(int rx_cycles, ref tx_item_t first [$]);
     rx_rst_n = 1'b0;
+    board.clip_watch = "the rx reset";
     model.rx_reset();
     stim.items.delete();
     tx_flushed = 1'b1;
@@ -396,11 +398,21 @@
 
   task automatic finish_run();
     wait_drained();
+
+    // Send a short last frame, so that the status beat leading it checks the CLIPPED of the frame before
+    stim.send_register(ADDR_WIDTH, 64);
+    stim.send_register(ADDR_HEIGHT, 4);
+    stim.send_frame(64, 4);
+    wait_drained();
     board.close_frame("the end of the run");
     if (model.frames.size() > 0) begin
       fail($sformatf("%0d input frames never reached the output", model.frames.size()));
     end
     check_counts();
+    $display("  CLIPPED: %0d status beats checked, %0d unchecked, %0d nonzero, largest %0d, bits set %b",
+             board.clip_checked, board.clip_unchecked, board.clip_nonzero, board.clip_largest, board.clip_bits);
+    $display("  clipped subpixels in the checked frames: %0d below 0, %0d above 16383",
+             board.clip_below, board.clip_above);
     errors += board.errors;
     $display("FIGURE cycles %0d", isp_cycles);
     $display("%s: %0d frames checked, %0d quads, %0d status beats, %0d rx beats, %0d errors",
@@ -429,8 +441,11 @@
     int p [4];
     int n [4][2];
     int coef [FIELDS];
+    longint value [4];
+    int clipped;
     logic [63:0] word;
     bwx_frame frame;
+    bwx_model counter;
     settings_t s;
 
     for (int f = 0; f < FIELDS; f++) begin
@@ -483,6 +498,53 @@
       fail($sformatf("model ramp case gives %0d %0d %0d %0d %0d", frame.quads[0][13:0], frame.quads[2][13:0],
                      frame.quads[62][13:0], frame.quads[64][13:0], frame.quads[126][13:0]));
     end
+
+    // Gain 1 + 32/256 and offset -160 round 141 to -1 and 14,706 to 16,384, which clip, and 142 and
+    // 14,705 to exactly 0 and 16,383, which do not
+    for (int f = 0; f < FIELDS; f++) begin
+      coef[f] = 0;
+    end
+    for (int k = 0; k < 4; k++) begin
+      coef[5 * k] = 1024;
+      coef[24 + k] = 32 * 16;
+      coef[28 + k] = -40 * 16;
+    end
+    p = '{141, 142, 14705, 14706};
+    round_quad(p, n, coef, value);
+    word = pack_quad(value, 2'b00);
+    if (value[0] != -1 || value[1] != 0 || value[2] != 16383 || value[3] != 16384
+        || clipped_below(value) != 1 || clipped_above(value) != 1
+        || word !== {16'd16383, 16'd16383, 16'd0, 16'd0}) begin
+      fail($sformatf("model clip case gives %0d %0d %0d %0d", value[0], value[1], value[2], value[3]));
+    end
+
+    // The count saturates at 2,097,151 and restarts behind the status beat that takes it
+    counter = new();
+    frame = new(0, s);
+    for (int i = 0; i < 1024; i++) begin
+      frame.quads.push_back('0);
+      frame.below.push_back(1);
+      frame.above.push_back(3);
+    end
+    for (int i = 0; i < 511; i++) begin
+      counter.quads_left(frame, 1024);
+    end
+    counter.quads_left(frame, 1023);
+    void'(counter.take_clipped(clipped));
+    if (clipped != 2097148) begin
+      fail($sformatf("model count of 524,287 quads of 4 is %0d", clipped));
+    end
+    for (int i = 0; i < 513; i++) begin
+      counter.quads_left(frame, 1024);
+    end
+    void'(counter.take_clipped(clipped));
+    if (clipped != CLIP_MAX) begin
+      fail($sformatf("model count of 525,312 quads of 4 is %0d", clipped));
+    end
+    void'(counter.take_clipped(clipped));
+    if (clipped != 0) begin
+      fail($sformatf("model count after a status beat is %0d", clipped));
+    end
   endtask
 
   // Runs
@@ -953,6 +1015,161 @@
     stim.send_frame(128, 44);
   endtask
 
+  // Compare the CLIPPED of the status beats from index first on with the counts known from the images
+  task automatic check_hand_counts(int first, ref int hand [$]);
+    for (int i = 0; i < hand.size(); i++) begin
+      if (first + i >= board.clip_history.size()) begin
+        fail($sformatf("status beat %0d of the clip frames never came", first + i));
+      end else if (board.clip_history[first + i] != hand[i]) begin
+        fail($sformatf("status beat %0d has CLIPPED %0d, the image gives %0d", first + i,
+                       board.clip_history[first + i], hand[i]));
+      end
+    end
+    $display("  %0d status beats checked against the counts of the images", hand.size());
+  endtask
+
+  task automatic run_clipped();
+    settings_t s;
+    int pixels [$];
+    int hand [$];
+    tx_item_t first [$];
+    int beat;
+    int quads;
+    int head;
+    int tail;
+
+    s = make_settings(4096, 8, 0, 170, 2, 1'b1);
+    stim.make_clip_grid();
+    stim.send_settings(s);
+    stim.send_grid();
+    wait_sent();
+    beat = board.clip_history.size();
+    hand.push_back(0);
+
+    // Every subpixel of a full frame clipped, then all but one, for bit 15 and bits 14 to 0
+    stim.make_clip_image(pixels, 4096, 8, 100);
+    stim.send_lines(pixels, 4096, 0, 7);
+    hand.push_back(count_clips(pixels));
+    stim.make_clip_image(pixels, 4096, 8, 100);
+    pixels[random.range(0, 4096 * 8 - 1)] = CLIP_LOW_EDGE;
+    stim.send_lines(pixels, 4096, 0, 7);
+    hand.push_back(count_clips(pixels));
+    if (hand[1] != 32768 || hand[2] != 32767) begin
+      fail($sformatf("clip images give %0d and %0d clipped subpixels", hand[1], hand[2]));
+    end
+
+    // No subpixel clipped, many on the edge values
+    stim.send_register(ADDR_WIDTH, 256);
+    stim.send_register(ADDR_HEIGHT, 4);
+    stim.make_clip_image(pixels, 256, 4, 0);
+    stim.send_lines(pixels, 256, 0, 3);
+    hand.push_back(count_clips(pixels));
+    wait_drained();
+
+    // Frames whose first and last quads clip on either side of each status token, under random out_ready
+    ready_mode = READY_RANDOM;
+    quads = board.quads_total;
+    stim.send_register(ADDR_WIDTH, 64);
+    for (int frame = 0; frame < 6; frame++) begin
+      head = random.range(1, 4);
+      tail = 1 + (head + frame) % 4;
+      stim.make_clip_image(pixels, 64, 4, 0);
+      stim.set_quad_clips(pixels, 64, 0, 0, head);
+      stim.set_quad_clips(pixels, 64, 1, 31, tail);
+      stim.send_lines(pixels, 64, 0, 3);
+      hand.push_back(count_clips(pixels));
+    end
+
+    // Clipped quads fill the output FIFO while out_ready is low
+    stim.send_register(ADDR_WIDTH, 512);
+    stim.send_register(ADDR_HEIGHT, 8);
+    stim.make_clip_image(pixels, 512, 8, 40);
+    stim.send_lines(pixels, 512, 0, 7);
+    hand.push_back(count_clips(pixels));
+    stim.send_register(ADDR_WIDTH, 64);
+    stim.send_register(ADDR_HEIGHT, 4);
+    stim.make_clip_image(pixels, 64, 4, 20);
+    stim.send_lines(pixels, 64, 0, 3);
+    wait_quads(quads + 6 * 64 + 400);
+    ready_mode = READY_LOW;
+    $display("  out_ready held low in a clipping frame");
+    wait_cycles(300);
+    ready_mode = READY_RANDOM;
+    wait_drained();
+    ready_mode = READY_HIGH;
+    check_hand_counts(beat, hand);
+    hand.delete();
+    hand.push_back(count_clips(pixels));
+    beat = board.clip_history.size();
+
+    // ISP reset while clipped quads wait in the output FIFO
+    quads = board.quads_total;
+    stim.send_register(ADDR_WIDTH, 512);
+    stim.send_register(ADDR_HEIGHT, 8);
+    stim.make_clip_image(pixels, 512, 8, 50);
+    stim.send_lines(pixels, 512, 0, 7);
+    wait_quads(quads + 600);
+    ready_mode = READY_LOW;
+    wait_cycles(40);
+    check_hand_counts(beat, hand);
+    stim.capture_begin();
+    stim.send_register(ADDR_WIDTH, 128);
+    stim.capture_end(first);
+    random_phase();
+    $display("  isp_rst_n asserted in a clipping frame");
+    isp_reset_pulse(random.range(8, 20), first);
+    check_first_access();
+    ready_mode = READY_HIGH;
+    beat = board.clip_history.size();
+    hand.delete();
+    hand.push_back(0);
+    s = make_settings(128, 4, 0, 64, 2, 1'b1);
+    stim.send_settings(s);
+    stim.send_grid();
+    for (int frame = 0; frame < 3; frame++) begin
+      stim.make_clip_image(pixels, 128, 4, 60 - 30 * frame);
+      stim.send_lines(pixels, 128, 0, 3);
+      hand.push_back(count_clips(pixels));
+    end
+    void'(hand.pop_back());
+    wait_drained();
+    check_hand_counts(beat, hand);
+
+    // rx reset in the middle of a clipping frame while out_ready stalls, then a frame cut by the next
+    // frame start after five lines; the beats behind them hold the rows that were completed
+    ready_mode = READY_RANDOM;
+    stim.send_register(ADDR_WIDTH, 512);
+    stim.send_register(ADDR_HEIGHT, 8);
+    stim.make_clip_image(pixels, 512, 8, 50);
+    stim.send_lines(pixels, 512, 0, 7);
+    while (stim.items.size() > 256) begin
+      @(posedge rx_clk);
+    end
+    stim.capture_begin();
+    stim.make_clip_image(pixels, 512, 8, 50);
+    stim.send_lines(pixels, 512, 0, 7);
+    stim.capture_end(first);
+    random_phase();
+    $display("  rx_rst_n asserted in a clipping frame");
+    rx_reset_pulse(random.range(8, 20), first);
+    check_first_access();
+    wait_drained();
+    beat = board.clip_history.size();
+    stim.make_clip_image(pixels, 512, 8, 50);
+    stim.send_lines(pixels, 512, 0, 4);
+    stim.make_clip_image(pixels, 512, 8, 50);
+    stim.send_lines(pixels, 512, 0, 7);
+    while (board.clip_history.size() == beat) begin
+      @(posedge isp_clk);
+    end
+    board.clip_watch = "the cut frame";
+    wait_drained();
+    ready_mode = READY_HIGH;
+
+    // Resets at random phases, as in test=reset_phases
+    run_reset_phases();
+  endtask
+
   // Watchdog
   initial begin
     #(0.002);
@@ -960,6 +1177,9 @@
     if (test_name == "workload" || test_name == "edges" || test_name == "ramp") begin
       watchdog_ns = 80000.0;
     end
+    if (test_name == "clipped") begin
+      watchdog_ns = 160000.0;
+    end
     #(watchdog_ns);
     $display("ERROR %s: watchdog expired after %0.0f ns", test_name, watchdog_ns);
     $display("BENCH FAIL");
@@ -985,6 +1205,7 @@
       "grid_in_frame":  run_grid_in_frame();
       "status_credits": run_status_credits();
       "mixed":          run_mixed();
+      "clipped":        run_clipped();
       default: begin
         fail($sformatf("unknown test %s", test_name));
       end
