// Four-state reset check of a netlist

`timescale 1ps/1ps

module reset_xcheck_tb;

  // Round the 909 ps ISP period up to an even number, so that both half periods are whole picoseconds
  localparam int ISP_PERIOD = 910;
  localparam int RX_PERIOD = 1818;
  localparam int RESET_CYCLES = 20;
  localparam int CHECK_CYCLES = 200;

  logic         rx_clk = 1'b0;
  logic         isp_clk = 1'b0;
  logic         rx_rst_n = 1'b0;
  logic         isp_rst_n = 1'b0;

  // Idle inputs, functional mode
  logic         rx_valid = 1'b0;
  logic [127:0] rx_data = '0;
  logic         out_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;

  wire          rx_ready;
  wire          out_valid;
  wire [63:0]   out_data;
  wire [15:0]   scan_out;

  int           failures = 0;
  bit           released = 1'b0;

  // Stitched chains drive scan_out from flops that need no reset, so such a netlist is run with +scan_out_unchecked
  bit           check_scan_out = !$test$plusargs("scan_out_unchecked");

  always #(RX_PERIOD / 2) rx_clk = ~rx_clk;
  always #(ISP_PERIOD / 2) isp_clk = ~isp_clk;

  bronzewing dut (
    .rx_clk    (rx_clk),
    .rx_rst_n  (rx_rst_n),
    .rx_valid  (rx_valid),
    .rx_data   (rx_data),
    .rx_ready  (rx_ready),
    .isp_clk   (isp_clk),
    .isp_rst_n (isp_rst_n),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (out_ready),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Report a control output that is not a known level
  task automatic check_controls(string domain, int cycle);
    if ($isunknown({rx_ready, out_valid}) || (check_scan_out && $isunknown(scan_out))) begin
      failures++;
      if (failures <= 10) begin
        $display("reset_xcheck: %s cycle %0d after release: rx_ready=%b out_valid=%b scan_out=%b",
                 domain, cycle, rx_ready, out_valid, scan_out);
      end
    end
  endtask

  // Sample each domain's outputs at its falling edge, away from the clock edge that moves them
  initial begin
    wait (released);
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge isp_clk);
      check_controls("isp_clk", cycle);
    end
  end

  initial begin
    wait (released);
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge rx_clk);
      check_controls("rx_clk", cycle);
    end
  end

  initial begin
    $display("reset_xcheck: both resets asserted for %0d rx_clk cycles, scan_out %s", RESET_CYCLES,
             check_scan_out ? "checked" : "not checked");
    repeat (RESET_CYCLES) @(posedge rx_clk);
    @(negedge rx_clk);

    // Check that both handshake outputs are held low by the resets
    if (rx_ready !== 1'b0 || out_valid !== 1'b0) begin
      failures++;
      $display("reset_xcheck: in reset: rx_ready=%b out_valid=%b, expected 0", rx_ready, out_valid);
    end

    rx_rst_n = 1'b1;
    isp_rst_n = 1'b1;
    released = 1'b1;
    $display("reset_xcheck: resets released at %0t ps, checking %0d cycles of each clock", $time, CHECK_CYCLES);

    // Wait for both checkers, the rx_clk one being the longer
    repeat (CHECK_CYCLES + 1) @(posedge rx_clk);
    if (failures > 0) begin
      $error("reset_xcheck: %0d samples with an unknown output", failures);
    end else begin
      $display("reset_xcheck: passed, no checked output was X or Z");
    end
    $finish;
  end

endmodule
