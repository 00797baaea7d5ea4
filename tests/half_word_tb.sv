// Half-word line testbench

`timescale 1ns/1ps

module half_word_tb;

  import bwx_model_pkg::*;
  import bwx_tb_pkg::*;

  // Ports
  logic         rx_clk;
  logic         rx_rst_n;
  logic         rx_valid;
  logic [127:0] rx_data;
  logic         rx_ready;
  logic         isp_clk;
  logic         isp_rst_n;
  logic         out_valid;
  logic [63:0]  out_data;
  logic         out_ready;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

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

  // Run options
  string         test_name;
  int            seed;
  real           isp_period;
  real           rx_period;
  real           watchdog_ns;

  bwx_random     random;
  bwx_random     ready_random;
  bwx_stimulus   stim;
  bwx_model      model;
  bwx_scoreboard board;

  // Bench state
  longint        rx_beats;
  longint        isp_cycles;
  bit            monitors_on;
  int            errors;
  int            ready_mode;
  int            frames_expected;

  localparam int READY_HIGH  = 0;
  localparam int READY_DROPS = 1;

  // Read options and build the generators before any clock edge
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "widths";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", isp_period)) begin
      isp_period = 0.909;
    end
    rx_period = 2.0 * isp_period;

    random = new(longint'(seed));
    ready_random = new(longint'(seed) + 1000);
    stim = new(random);
    model = new();
    board = new(model);
    board.name = test_name;

    rx_beats = 0;
    isp_cycles = 0;
    monitors_on = 1'b0;
    errors = 0;
    ready_mode = READY_HIGH;
    frames_expected = -1;

    rx_clk = 1'b0;
    isp_clk = 1'b0;
    rx_rst_n = 1'b0;
    isp_rst_n = 1'b0;
    rx_valid = 1'b0;
    rx_data = '0;
    out_ready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // Clocks, with the rx phase taken from the seed
  initial begin
    real high;
    #(0.001);
    high = $floor(isp_period * 500.0 + 0.5) / 1000.0;
    forever begin
      isp_clk = 1'b1;
      #(high);
      isp_clk = 1'b0;
      #(isp_period - high);
    end
  end

  initial begin
    real high;
    real offset;
    #(0.001);
    offset = real'((seed * 379) % 1000) / 1000.0 * rx_period;
    high = $floor(rx_period * 500.0 + 0.5) / 1000.0;
    #(offset + 0.0003);
    forever begin
      rx_clk = 1'b1;
      #(high);
      rx_clk = 1'b0;
      #(rx_period - high);
    end
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %s: %s at %0t", test_name, text, $time);
    end
  endfunction

  // Offer the queue head and hold it until taken
  always @(posedge rx_clk) begin
    if (rx_valid === 1'b1 && rx_ready === 1'b1) begin
      if (monitors_on) begin
        model.accept(rx_data);
      end
      rx_beats++;
      if (stim.items.size() > 0) begin
        void'(stim.items.pop_front());
      end
    end

    if (monitors_on && rx_ready !== 1'b0 && rx_ready !== 1'b1) begin
      fail("rx_ready is unknown");
    end

    if (stim.items.size() == 0) begin
      rx_valid <= 1'b0;
      rx_data <= random.word128();
    end else if (stim.items[0].gap > 0) begin
      tx_item_t item;
      item = stim.items[0];
      item.gap--;
      stim.items[0] = item;
      rx_valid <= 1'b0;
      rx_data <= random.word128();
    end else begin
      rx_valid <= 1'b1;
      rx_data <= stim.items[0].data;
    end
  end

  // Sample the output handshake, then choose the next out_ready
  always @(posedge isp_clk) begin
    isp_cycles++;
    if (monitors_on) begin
      if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
        fail("out_valid is unknown");
      end
      board.clock(out_valid === 1'b1, out_ready === 1'b1, isp_cycles);
      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        board.beat(out_data, isp_cycles);
      end
    end

    if (ready_mode == READY_DROPS) begin
      out_ready <= !ready_random.chance(8);
    end else begin
      out_ready <= 1'b1;
    end
  end

  task automatic wait_sent();
    while (stim.items.size() > 0) begin
      @(posedge rx_clk);
    end
    repeat (2) @(posedge rx_clk);
  endtask

  task automatic wait_drained(int limit = 200000);
    int waited;
    waited = 0;
    while ((stim.items.size() > 0 || !board.drained()) && waited < limit) begin
      @(posedge isp_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("output incomplete after %0d cycles: %0d frames pending, %0d beats unsent",
                     limit, model.frames.size(), stim.items.size()));
    end
  endtask

  // Wait for a point between clock edges, away from both clocks' edges
  task automatic random_phase();
    @(posedge isp_clk);
    #(isp_period * real'(random.range(15, 85)) / 100.0);
  endtask

  task automatic start_up();
    repeat (12) @(posedge rx_clk);
    monitors_on = 1'b1;
    random_phase();
    rx_rst_n = 1'b1;
    random_phase();
    isp_rst_n = 1'b1;
    repeat (8) @(posedge rx_clk);
  endtask

  task automatic check_counts();
    if (board.sum_bad_packets != model.bad_packets) begin
      fail($sformatf("status beats count %0d bad packets, expected %0d", board.sum_bad_packets, model.bad_packets));
    end
    if (board.sum_grid_dropped != model.grid_dropped) begin
      fail($sformatf("status beats count %0d dropped grid writes, expected %0d",
                     board.sum_grid_dropped, model.grid_dropped));
    end
    if (board.sum_framing_errors != model.framing_errors) begin
      fail($sformatf("status beats count %0d framing errors, expected %0d",
                     board.sum_framing_errors, model.framing_errors));
    end
    if (model.aborts_certain > 0 && board.aborted_bits == 0) begin
      fail($sformatf("%0d aborted frames but no status beat with ABORTED", model.aborts_certain));
    end
    if (board.aborted_bits > model.aborts_possible) begin
      fail($sformatf("%0d status beats with ABORTED for %0d aborts", board.aborted_bits, model.aborts_possible));
    end
    $display("  counters: %0d bad packets, %0d dropped grid writes, %0d framing errors, %0d ABORTED",
             board.sum_bad_packets, board.sum_grid_dropped, board.sum_framing_errors, board.aborted_bits);
  endtask

  task automatic finish_run();
    wait_drained();

    // Close the last frame of the run with the status beat of a short frame behind it
    stim.send_register(ADDR_WIDTH, 64);
    stim.send_register(ADDR_HEIGHT, 4);
    stim.send_frame(64, 4);
    wait_drained();
    board.close_frame("the end of the run");
    if (model.frames.size() > 0) begin
      fail($sformatf("%0d input frames never reached the output", model.frames.size()));
    end

    // Count the closing frame too
    if (frames_expected >= 0 && board.frames_checked != frames_expected + 1) begin
      fail($sformatf("%0d frames checked, expected %0d", board.frames_checked, frames_expected + 1));
    end
    check_counts();
    errors += board.errors;
    $display("FIGURE cycles %0d", isp_cycles);
    $display("%s: %0d frames checked, %0d quads, %0d status beats, %0d rx beats, %0d errors",
             test_name, board.frames_checked, board.quads_total, board.status_beats, rx_beats, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%s: %0d errors", test_name, errors);
    end
  endtask

  // Grid spacing that keeps a quad row within the twelve node intervals
  function automatic int grid_spacing(int width);
    return (width / 2 > 12 * 64) ? 2 * ((width / 2 + 23) / 24) : 64;
  endfunction

  // Runs

  task automatic run_widths();
    settings_t s;
    int widths [6];

    widths = '{72, 2056, 4088, 64, 4096, 72};
    stim.make_grid(0, 60, 1'b0);
    stim.send_grid();
    frames_expected = 6;

    // Queue one frame of each width back to back
    foreach (widths[i]) begin
      s = make_settings(widths[i], 8, i % 4, grid_spacing(widths[i]), 2, 1'b1);
      stim.send_settings(s);
      stim.send_frame(widths[i], 8);
      $display("  frame %0d queued: %0dx8, %0d groups a line, grid spacing %0d", i, widths[i], widths[i] / 8,
               s.grid_sx);
    end
  endtask

  // Cut a frame inside line y after an odd number of groups, so that its last group waits in the hold register
  task automatic send_cut_frame(int width, int y, int groups);
    int pixels [$];
    stim.make_image(pixels, width, 8, 0);
    if (y > 0) begin
      stim.send_lines(pixels, width, 0, y - 1);
    end
    stim.send_line(pixels, width, y, (y == 0) ? FLAG_FRAME : FLAG_LINE, groups);
    $display("  frame of %0dx8 cut in line %0d after %0d groups", width, y, groups);
  endtask

  task automatic run_abort();
    settings_t s;
    int pixels [$];

    s = make_settings(2056, 8, 1, grid_spacing(2056), 2, 1'b1);
    stim.make_grid(0, 60, 1'b0);
    stim.send_settings(s);
    stim.send_grid();

    // Cut by the next frame start, after rows have started and in the first line
    stim.send_frame(2056, 8);
    send_cut_frame(2056, 4, 129);
    stim.send_frame(2056, 8);
    send_cut_frame(2056, 0, 37);
    stim.send_frame(2056, 8);
    wait_drained();
    check_counts();

    // Cut by a line start, then beats outside any line until the next frame
    s = make_settings(72, 8, 2, grid_spacing(72), 2, 1'b1);
    stim.send_settings(s);
    stim.send_frame(72, 8);
    stim.make_image(pixels, 72, 8, 0);
    stim.send_lines(pixels, 72, 0, 2);
    stim.send_line(pixels, 72, 3, FLAG_LINE, 5);
    $display("  frame of 72x8 cut in line 3 after 5 groups by a line start");
    stim.send_lines(pixels, 72, 4, 7);
    stim.send_frame(72, 8);
    wait_drained();
    check_counts();

    // Cut at the widest odd line while out_ready drops
    ready_mode = READY_DROPS;
    s = make_settings(4088, 8, 3, grid_spacing(4088), 2, 1'b1);
    stim.send_settings(s);
    send_cut_frame(4088, 5, 255);
    stim.send_frame(4088, 8);
    wait_drained();
    ready_mode = READY_HIGH;
  endtask

  // Watchdog
  initial begin
    #(0.002);
    watchdog_ns = 80000.0;
    #(watchdog_ns);
    $display("ERROR %s: watchdog expired after %0.0f ns", test_name, watchdog_ns);
    $display("BENCH FAIL");
    $fatal(1, "%s: watchdog", test_name);
  end

  // Main sequence
  initial begin
    #(0.002);
    $display("%s: seed %0d, isp_clk %0.3f ns, rx_clk %0.3f ns", test_name, seed, isp_period, rx_period);
    start_up();
    case (test_name)
      "widths": run_widths();
      "abort":  run_abort();
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_run();
  end

endmodule
