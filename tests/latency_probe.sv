// Latency probes for the top-level testbench

`timescale 1ns/1ps

package bwx_latency_pkg;

  localparam int LATENCY_BOUND = 14;

  typedef struct {
    realtime issued;
    realtime oldest;
    bit      status;
  } issue_t;

  issue_t issues [$];
  bit     window_seen = 1'b0;

endpackage

// Window register side
module bwx_window_probe (
  input logic clk,
  input logic rst_n,
  input logic win_valid,
  input logic win_status
);

  import bwx_latency_pkg::*;

  initial begin
    window_seen = 1'b1;
  end

  // Record each beat as it leaves the window register
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      issues.delete();
    end else if (win_valid === 1'b1) begin
      issue_t issue;
      issue.issued = $realtime;
      issue.oldest = (issues.size() > 0) ? issues[0].issued : $realtime;
      issue.status = win_status === 1'b1;
      issues.push_back(issue);
    end
  end

endmodule

// Port side
// A quad is judged only when out_ready stayed high from the issue of the
// oldest beat in flight ahead of it. A stall leaves beats queued in the
// output FIFO, and they hold back the quads behind them for a while after.
// At four lanes quads arrive at the port as fast as it drains them, so that
// backlog lasts to the end of the row. With +latency_backlog a quad is also
// left out while the port has not yet had an empty cycle since the last stall.
module bwx_port_probe (
  input logic        clk,
  input logic        rst_n,
  input logic        valid,
  input logic        ready,
  input logic [63:0] data
);

  import bwx_latency_pkg::*;

  realtime last_edge = 0.0;
  realtime period = 0.0;
  realtime ready_low = 0.0;
  bit      backlog_rule = 1'b0;
  bit      backlog = 1'b0;
  int      judged = 0;
  int      skipped = 0;
  int      largest = 0;
  int      late = 0;
  int      order_errors = 0;

  initial begin
    backlog_rule = $test$plusargs("latency_backlog");
  end

  always @(posedge clk) begin
    if (last_edge > 0.0) begin
      period = $realtime - last_edge;
    end
    last_edge = $realtime;

    if (ready !== 1'b1) begin
      ready_low = $realtime;
      backlog = 1'b1;
    end else if (valid !== 1'b1) begin
      backlog = 1'b0;
    end

    if (rst_n === 1'b1 && valid === 1'b1 && ready === 1'b1) begin
      take(data);
    end
  end

  // Match the beat with its issue, in order
  function automatic void take(logic [63:0] beat);
    issue_t issue;
    int cycles;

    if (issues.size() == 0) begin
      order_errors++;
      return;
    end
    issue = issues.pop_front();
    if (issue.status != (beat[15:14] === 2'b11)) begin
      order_errors++;
      return;
    end
    if (issue.status) begin
      return;
    end
    if (ready_low >= issue.oldest || (backlog_rule && backlog)) begin
      skipped++;
      return;
    end

    cycles = $rtoi(($realtime - issue.issued) / period + 0.5);
    judged++;
    if (cycles > largest) begin
      largest = cycles;
    end
    if (cycles > LATENCY_BOUND) begin
      late++;
      if (late <= 10) begin
        $error("latency: quad took %0d cycles from the window register to out_valid, bound %0d",
               cycles, LATENCY_BOUND);
      end
    end
  endfunction

  // Report the run
  final begin
    if (!window_seen) begin
      $error("latency: no window register in this design, nothing measured");
    end else begin
      $display("latency: %0d quads judged, %0d behind a stall%s, largest %0d cycles, %0d over %0d",
               judged, skipped, backlog_rule ? " or its backlog" : "", largest, late, LATENCY_BOUND);
      if (judged == 0) begin
        $error("latency: no quad judged");
      end
      if (order_errors > 0) begin
        $error("latency: %0d output beats out of order with the window register", order_errors);
      end
      $display("FIGURE latency_cycles %0d", largest);
    end
  end

endmodule

bind bwx_window bwx_window_probe u_latency_window (
  .clk        (clk),
  .rst_n      (rst_n),
  .win_valid  (win_valid),
  .win_status (win_status)
);

bind bronzewing bwx_port_probe u_latency_port (
  .clk   (isp_clk),
  .rst_n (isp_rst_n),
  .valid (out_valid),
  .ready (out_ready),
  .data  (out_data)
);
