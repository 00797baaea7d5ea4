--- a/rtl/bwx_line_buffers.sv
+++ b/rtl/bwx_line_buffers.sv
@@ -54,24 +54,36 @@
   end
 
   // Register the write in front of the macros
+  //
+  // A macro word holds groups 2w and 2w+1. The even group waits in the hold register and goes into the word with
+  // the odd one. A line that ends on an even group writes its held half at the push, with the upper half left
+  // undefined, because the window never reads past the line's last group.
   logic [BUFFERS-1:0] write_select;
-  logic [8:0]         write_group;
-  logic [127:0]       write_data;
+  logic [7:0]         write_word;
+  logic [127:0]       write_hold;
+  logic [127:0]       write_odd;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       write_select <= '0;
     end else begin
       for (int b = 0; b < BUFFERS; b++) begin
-        write_select[b] <= wr_en && (head == 3'(b));
+        write_select[b] <= wr_en && (wr_group[0] || line_push) && head == 3'(b);
       end
     end
   end
 
   always_ff @(posedge clk) begin
     if (wr_en) begin
-      write_group <= wr_group;
-      write_data  <= wr_data;
+      write_word <= wr_group[8:1];
+    end
+
+    if (wr_en && !wr_group[0]) begin
+      write_hold <= wr_data;
+    end
+
+    if (wr_en && wr_group[0]) begin
+      write_odd <= wr_data;
     end
   end
 
@@ -137,30 +149,30 @@
   end
 
   // Buffers and their read registers
+  //
+  // An even group reads the macro. The odd group after it takes the upper half of the word that the macro still
+  // drives, since its clock gate passes no edge in between: a buffer that is read is not written in the same row.
   logic [BUFFERS-1:0][127:0] channel_data;
 
   for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
-    logic [1:0]        macro_enable;
-    logic [7:0]        macro_address;
-    logic [1:0][127:0] macro_data;
-    logic              read_done;
-    logic              read_high;
-
-    assign macro_enable[0] = (write_select[b] && !write_group[8]) || (read_select[b] && !rd_group[8]);
-    assign macro_enable[1] = (write_select[b] && write_group[8]) || (read_select[b] && rd_group[8]);
-    assign macro_address   = write_select[b] ? write_group[7:0] : rd_group[7:0];
-
-    for (genvar h = 0; h < 2; h++) begin : g_half
-      bwx_sram_256x128 u_sram (
-        .clk         (clk),
-        .test_enable (scan_en),
-        .ce          (macro_enable[h]),
-        .we          (write_select[b]),
-        .addr        (macro_address),
-        .wdata       (write_data),
-        .rdata       (macro_data[h])
-      );
-    end
+    logic         macro_enable;
+    logic [7:0]   macro_address;
+    logic [255:0] macro_data;
+    logic         read_done;
+    logic         read_odd;
+
+    assign macro_enable  = write_select[b] || (read_select[b] && !rd_group[0]);
+    assign macro_address = write_select[b] ? write_word : rd_group[8:1];
+
+    bwx_sram_256x256 u_sram (
+      .clk         (clk),
+      .test_enable (scan_en),
+      .ce          (macro_enable),
+      .we          (write_select[b]),
+      .addr        (macro_address),
+      .wdata       ({write_odd, write_hold}),
+      .rdata       (macro_data)
+    );
 
     always_ff @(posedge clk) begin
       if (!rst_n) begin
@@ -172,15 +184,34 @@
 
     always_ff @(posedge clk) begin
       if (read_select[b]) begin
-        read_high <= rd_group[8];
+        read_odd <= rd_group[0];
       end
     end
 
     always_ff @(posedge clk) begin
       if (read_done) begin
-        channel_data[b] <= read_high ? macro_data[1] : macro_data[0];
+        channel_data[b] <= read_odd ? macro_data[255:128] : macro_data[127:0];
+      end
+    end
+
+    // Check that the word of an even read is still on the macro at the odd read: no enable and no test enable
+    // of the macro's clock gate in between
+    logic       word_held;
+    logic [7:0] word_address;
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        word_held <= 1'b0;
+      end else if (read_select[b] && !rd_group[0] && !scan_en) begin
+        word_held    <= 1'b1;
+        word_address <= rd_group[8:1];
+      end else if (macro_enable || scan_en) begin
+        word_held <= 1'b0;
       end
     end
+
+    odd_read_word_held: assert property (@(posedge clk) disable iff (!rst_n)
+      (read_select[b] && rd_group[0]) |-> (word_held && word_address == rd_group[8:1] && !macro_enable && !scan_en));
   end
 
   // Route each buffer to the slots that named it
