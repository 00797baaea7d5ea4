--- a/rtl/bronzewing.sv
+++ b/rtl/bronzewing.sv
@@ -326,6 +326,7 @@
   logic             dp_status;
   logic [1:0]       dp_flag;
   logic [3:0][13:0] dp_pix;
+  logic [3:0]       dp_clip;
 
   bwx_correct #(.LANES(LANES)) u_correct (
     .clk        (isp_clk),
@@ -343,6 +344,7 @@
     .out_status (dp_status),
     .out_flag   (dp_flag),
     .out_pix    (dp_pix),
+    .out_clip   (dp_clip),
     .busy       (datapath_busy)
   );
 
@@ -356,6 +358,7 @@
     .in_status     (dp_status),
     .in_flag       (dp_flag),
     .in_pix        (dp_pix),
+    .in_clip       (dp_clip),
     .status_word   (status_word),
     .status_take   (status_take),
     .credit_return (credit_return),
--- a/rtl/bwx_correct.sv
+++ b/rtl/bwx_correct.sv
@@ -18,6 +18,7 @@
   output logic                  out_status,
   output logic [1:0]            out_flag,
   output logic [3:0][13:0]      out_pix,
+  output logic [3:0]            out_clip,
   output logic                  busy
 );
 
@@ -347,6 +348,31 @@
       return total[25:12];
   endfunction
 
+  // Tell whether the final clamp limits a subpixel: the clamp's own two tests on the rounded sum
+  function automatic logic clip_pixel(
+    input logic signed [31:0] product,
+    input logic        [11:0] offset
+  );
+    logic signed [31:0] total;
+
+    total = product + (32'($signed(offset)) <<< 10) + 32'sd2048;
+    return total[31] || (|total[30:26]);
+  endfunction
+
+  // Register a clip flag beside each output subpixel, on the same load
+  always_ff @(posedge clk) begin
+    if (valid[8]) begin
+      for (int lane = 0; lane < LANES; lane++)
+        out_clip[lane] <= clip_pixel(scaled[lane], offset_coef[8][lane]);
+
+      if (LANES == 2) begin
+        for (int lane = 0; lane < 2; lane++)
+          out_clip[lane+2] <= clip_pixel(gain_product(gain_low[lane], gain_high[lane]),
+                                         offset_coef[8][lane+2]);
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (valid[8]) begin
       for (int lane = 0; lane < LANES; lane++)
--- a/rtl/bwx_out_stage.sv
+++ b/rtl/bwx_out_stage.sv
@@ -9,6 +9,7 @@
   input  logic            in_status,
   input  logic [1:0]      in_flag,
   input  logic [3:0][13:0] in_pix,
+  input  logic [3:0]      in_clip,
 
   input  logic [63:0]     status_word,
   output logic            status_take,
@@ -28,7 +29,37 @@
 
   assign status_take = in_valid & in_status;
 
-  assign in_beat = in_status ? status_word : {2'b00, in_pix[3],
+  // Count the clipped subpixels of the quads that enter the FIFO, saturating. A status token
+  // takes the count into bits 63:43 of its beat and restarts it; a token never enters with a quad.
+  localparam logic [20:0] CLIP_MAX = '1;
+
+  logic [20:0] clip_count;
+  logic [2:0]  clip_quad;
+  logic [21:0] clip_sum;
+  logic        clip_load;
+  logic        clip_clk;
+
+  assign clip_quad = 3'(in_clip[0]) + 3'(in_clip[1]) + 3'(in_clip[2]) + 3'(in_clip[3]);
+  assign clip_sum = {1'b0, clip_count} + 22'(clip_quad);
+  assign clip_load = !rst_n || (in_valid && (in_status || (|in_clip)));
+
+  // The counter's own gate: no other register loads on a clipped quad or a status token
+  bwx_clock_gate u_clip_gate (
+    .clk         (clk),
+    .enable      (clip_load),
+    .test_enable (scan_en),
+    .gated_clk   (clip_clk)
+  );
+
+  always_ff @(posedge clip_clk) begin
+    if (!rst_n || in_status) begin
+      clip_count <= '0;
+    end else begin
+      clip_count <= clip_sum[21] ? CLIP_MAX : clip_sum[20:0];
+    end
+  end
+
+  assign in_beat = in_status ? {clip_count, status_word[42:0]} : {2'b00, in_pix[3],
                                               2'b00, in_pix[2],
                                               2'b00, in_pix[1],
                                               in_flag, in_pix[0]};
