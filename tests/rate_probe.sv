// Rate probe for the top-level testbench

`timescale 1ns/1ps

module bwx_rate_probe (
  input logic         rx_clk,
  input logic         rx_rst_n,
  input logic         rx_valid,
  input logic         rx_ready,
  input logic [127:0] rx_data,
  input logic         isp_clk,
  input logic         isp_rst_n,
  input logic         out_valid,
  input logic         out_ready,
  input logic [63:0]  out_data
);

  localparam logic [1:0] FLAG_FRAME  = 2'b10;
  localparam logic [1:0] FLAG_PACKET = 2'b11;

  // Counts of rx_clk edges from the first frame's first beat on
  bit      counting = 1'b0;
  longint  edges = 0;
  longint  ready_edges = 0;
  longint  taken_edges = 0;

  // Receiver side of each frame
  bit      in_frame = 1'b0;
  realtime rx_first [$];
  realtime rx_last [$];
  longint  edges_before [$];
  longint  ready_before [$];
  longint  taken_before [$];
  longint  edges_through [$];
  longint  ready_through [$];
  longint  taken_through [$];

  // Output side of each frame, which a status beat leads
  realtime out_last [$];
  int      quads [$];
  int      orphan_quads = 0;

  always @(posedge rx_clk) begin
    bit         taken;
    logic [1:0] flag;
    int         last;

    taken = rx_rst_n === 1'b1 && rx_valid === 1'b1 && rx_ready === 1'b1;
    flag = rx_data[15:14];

    // Open a frame at its first beat, close it at the next packet
    if (taken && flag === FLAG_FRAME) begin
      in_frame = 1'b1;
      counting = 1'b1;
      rx_first.push_back($realtime);
      rx_last.push_back($realtime);
      edges_before.push_back(edges);
      ready_before.push_back(ready_edges);
      taken_before.push_back(taken_edges);
      edges_through.push_back(0);
      ready_through.push_back(0);
      taken_through.push_back(0);
    end else if (taken && flag === FLAG_PACKET) begin
      in_frame = 1'b0;
    end

    // Count this edge
    if (counting) begin
      edges++;
      if (rx_ready === 1'b1) begin
        ready_edges++;
      end
      if (taken) begin
        taken_edges++;
      end
    end

    // Move the frame's last beat on
    if (taken && in_frame) begin
      last = rx_first.size() - 1;
      rx_last[last] = $realtime;
      edges_through[last] = edges;
      ready_through[last] = ready_edges;
      taken_through[last] = taken_edges;
    end
  end

  always @(posedge isp_clk) begin
    if (isp_rst_n === 1'b1 && out_valid === 1'b1 && out_ready === 1'b1) begin
      if (out_data[15:14] === FLAG_PACKET) begin
        out_last.push_back(0.0);
        quads.push_back(0);
      end else if (out_last.size() == 0) begin
        orphan_quads++;
      end else begin
        out_last[out_last.size() - 1] = $realtime;
        quads[quads.size() - 1]++;
      end
    end
  end

  function automatic real percent(longint part, longint whole);
    return (whole > 0) ? 100.0 * real'(part) / real'(whole) : 0.0;
  endfunction

  // Report each frame, then the span from the first frame to each frame
  final begin
    realtime rx_time;
    realtime correct_time;
    longint  span;

    $display("rate: frames %0d received, %0d sent", rx_first.size(), out_last.size());
    if (rx_first.size() == 0) begin
      $error("rate: no frame received");
    end
    if (out_last.size() != rx_first.size()) begin
      $error("rate: %0d frames received but %0d status beats sent", rx_first.size(), out_last.size());
    end
    if (orphan_quads > 0) begin
      $error("rate: %0d output beats before the first status beat", orphan_quads);
    end

    for (int frame = 0; frame < rx_first.size() && frame < out_last.size(); frame++) begin
      if (quads[frame] == 0) begin
        $error("rate: frame %0d has no output beat", frame);
        continue;
      end
      rx_time = rx_last[frame] - rx_first[frame];
      correct_time = out_last[frame] - rx_first[frame];
      $display("rate: frame %0d rx_first_ns %0.3f rx_last_ns %0.3f out_last_ns %0.3f quads %0d rx_ns %0.3f correct_ns %0.3f ratio %0.4f",
               frame, rx_first[frame], rx_last[frame], out_last[frame], quads[frame], rx_time, correct_time,
               (rx_time > 0.0) ? correct_time / rx_time : 0.0);

      span = edges_through[frame] - edges_before[frame];
      $display("rate: frame %0d edges %0d ready_pct %0.2f taken_pct %0.2f", frame, span,
               percent(ready_through[frame] - ready_before[frame], span),
               percent(taken_through[frame] - taken_before[frame], span));

      span = edges_through[frame] - edges_before[0];
      $display("rate: frames 0 to %0d edges %0d ready_pct %0.2f taken_pct %0.2f", frame, span,
               percent(ready_through[frame] - ready_before[0], span),
               percent(taken_through[frame] - taken_before[0], span));
    end
  end

endmodule

bind bronzewing_tb bwx_rate_probe u_rate_probe (
  .rx_clk    (rx_clk),
  .rx_rst_n  (rx_rst_n),
  .rx_valid  (rx_valid),
  .rx_ready  (rx_ready),
  .rx_data   (rx_data),
  .isp_clk   (isp_clk),
  .isp_rst_n (isp_rst_n),
  .out_valid (out_valid),
  .out_ready (out_ready),
  .out_data  (out_data)
);
