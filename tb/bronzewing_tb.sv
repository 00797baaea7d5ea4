// Bronzewing-XTC top-level testbench

`timescale 1ns/1ps

module bronzewing_tb;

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
  string        test_name;
  int           seed;
  real          isp_period;
  real          rx_period;
  real          rx_drift;
  real          watchdog_ns;

  bwx_random     random;
  bwx_random     ready_random;
  bwx_stimulus   stim;
  bwx_model      model;
  bwx_scoreboard board;

  // Bench state
  bit           tx_hold;
  bit           tx_flushed;
  longint       rx_beats;
  longint       isp_cycles;
  int           isp_low_edges;
  bit           monitors_on;
  bit           watch_first;
  int           watch_ready_edges;
  int           watch_accept_edge;
  int           errors;
  int           ready_mode;
  int           ready_run;
  bit           ready_level;

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_DROPS  = 2;
  localparam int READY_BURSTS = 3;
  localparam int READY_RANDOM = 4;

  // Options and generators, before any clock edge
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", isp_period)) begin
      isp_period = 0.909;
    end
    // Stretch the rx period by 1 ps in the stress runs, so that the phase
    // between the two clocks sweeps through every value
    rx_drift = 0.0;
    if (test_name == "stalls" || test_name == "reset_phases" || test_name == "mixed") begin
      rx_drift = 0.001;
    end
    rx_period = 2.0 * isp_period + rx_drift;

    random = new(longint'(seed));
    ready_random = new(longint'(seed) + 1000);
    stim = new(random);
    model = new();
    board = new(model);
    board.name = test_name;

    tx_hold = 1'b0;
    tx_flushed = 1'b0;
    watch_first = 1'b0;
    watch_ready_edges = 0;
    watch_accept_edge = 0;
    rx_beats = 0;
    isp_cycles = 0;
    isp_low_edges = 0;
    monitors_on = 1'b0;
    errors = 0;
    ready_mode = READY_HIGH;
    ready_run = 0;
    ready_level = 1'b1;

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

  // Clocks: the rx phase follows the seed, so the two clocks are unrelated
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

  // Receiver: offer the queue head, hold it until taken
  always @(posedge rx_clk) begin
    if (!isp_rst_n) begin
      isp_low_edges <= isp_low_edges + 1;
    end else begin
      isp_low_edges <= 0;
    end

    if (watch_first && rx_ready === 1'b1) begin
      watch_ready_edges++;
      if (rx_valid === 1'b1 && watch_accept_edge == 0) begin
        watch_accept_edge = watch_ready_edges;
      end
    end

    if (rx_valid === 1'b1 && rx_ready === 1'b1) begin
      if (monitors_on && rx_rst_n !== 1'b1) begin
        fail("rx beat taken while rx_rst_n is low");
      end
      if (monitors_on && isp_rst_n !== 1'b1 && isp_low_edges >= 2) begin
        fail("rx beat taken while the ISP side is in reset");
      end
      if (monitors_on && isp_rst_n === 1'b1 && rx_rst_n === 1'b1) begin
        model.accept(rx_data);
      end
      rx_beats++;
      if (tx_flushed) begin
        tx_flushed = 1'b0;
      end else if (stim.items.size() > 0) begin
        void'(stim.items.pop_front());
      end
    end
    tx_flushed = 1'b0;

    if (monitors_on && rx_ready !== 1'b0 && rx_ready !== 1'b1 && isp_rst_n === 1'b1 && rx_rst_n === 1'b1) begin
      fail("rx_ready is unknown");
    end

    if (tx_hold || stim.items.size() == 0) begin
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

  // Output port: sample the handshake, then choose the next out_ready
  always @(posedge isp_clk) begin
    isp_cycles++;
    if (monitors_on) begin
      if (isp_rst_n !== 1'b1) begin
        if (out_valid !== 1'b0) begin
          fail("out_valid is not low while isp_rst_n is low");
        end
      end else begin
        if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
          fail("out_valid is unknown");
        end
        board.clock(out_valid === 1'b1, out_ready === 1'b1, isp_cycles);
        if (out_valid === 1'b1 && out_ready === 1'b1) begin
          board.beat(out_data, isp_cycles);
        end
      end
    end

    case (ready_mode)
      READY_LOW: begin
        out_ready <= 1'b0;
      end
      READY_DROPS: begin
        out_ready <= !ready_random.chance(8);
      end
      READY_BURSTS: begin
        if (ready_run <= 0) begin
          ready_level = !ready_level;
          ready_run = ready_level ? ready_random.range(20, 400) : ready_random.range(1, 120);
        end
        ready_run--;
        out_ready <= ready_level;
      end
      READY_RANDOM: begin
        out_ready <= ready_random.chance(50);
      end
      default: begin
        out_ready <= 1'b1;
      end
    endcase
  end

  // out_valid must fall with the ISP reset, not at the next edge
  always @(negedge isp_rst_n) begin
    if (monitors_on) begin
      #(0.001);
      if (out_valid !== 1'b0) begin
        fail("out_valid did not fall at once with isp_rst_n");
      end
    end
  end

  // Stimulus helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge isp_clk);
  endtask

  task automatic wait_sent();
    while (stim.items.size() > 0) begin
      @(posedge rx_clk);
    end
    repeat (2) @(posedge rx_clk);
  endtask

  task automatic wait_quads(int count);
    while (board.quads_total < count) begin
      @(posedge isp_clk);
    end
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

  // Resets

  task automatic isp_reset_pulse(int rx_cycles, ref tx_item_t first [$]);
    isp_rst_n = 1'b0;
    model.isp_reset();
    board.isp_reset();
    stim.items.delete();
    tx_flushed = 1'b1;
    tx_hold = 1'b1;
    repeat (4) @(posedge rx_clk);

    // Offer the next beat while the block is still in reset
    foreach (first[i]) begin
      stim.items.push_back(first[i]);
    end
    tx_hold = 1'b0;
    repeat (rx_cycles - 4) @(posedge rx_clk);
    #(rx_period * real'(random.range(15, 85)) / 100.0);
    watch_begin();
    isp_rst_n = 1'b1;
    $display("  isp_rst_n pulse of %0d rx cycles ends at %0t", rx_cycles, $time);
  endtask

  task automatic rx_reset_pulse(int rx_cycles, ref tx_item_t first [$]);
    rx_rst_n = 1'b0;
    model.rx_reset();
    stim.items.delete();
    tx_flushed = 1'b1;
    foreach (first[i]) begin
      stim.items.push_back(first[i]);
    end
    repeat (rx_cycles) @(posedge rx_clk);
    #(rx_period * real'(random.range(15, 85)) / 100.0);
    watch_begin();
    rx_rst_n = 1'b1;
    $display("  rx_rst_n pulse of %0d rx cycles ends at %0t", rx_cycles, $time);
  endtask

  // Check that the beat offered through the reset goes in at the first rx_ready edge
  task automatic watch_begin();
    watch_ready_edges = 0;
    watch_accept_edge = 0;
    watch_first = 1'b1;
  endtask

  task automatic check_first_access();
    int waited;
    waited = 0;
    while (watch_accept_edge == 0 && waited < 200) begin
      @(posedge rx_clk);
      waited++;
    end
    #(0.001);
    watch_first = 1'b0;
    if (watch_accept_edge == 1) begin
      $display("  first beat after the reset taken at the first rx_ready edge");
    end else if (watch_accept_edge == 0) begin
      fail("no beat taken after the reset");
    end else begin
      fail($sformatf("beat offered through the reset taken at rx_ready edge %0d", watch_accept_edge));
    end
  endtask

  // Results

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
    board.close_frame("the end of the run");
    if (model.frames.size() > 0) begin
      fail($sformatf("%0d input frames never reached the output", model.frames.size()));
    end
    check_counts();
    errors += board.errors;
    $display("FIGURE cycles %0d", isp_cycles);
    $display("%s: %0d frames checked, %0d quads, %0d status beats, %0d rx beats, %0d errors",
             test_name, board.frames_checked, board.quads_total, board.status_beats, rx_beats, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Start-up: resets asserted with both clocks running
  task automatic start_up();
    repeat (12) @(posedge rx_clk);
    monitors_on = 1'b1;
    random_phase();
    rx_rst_n = 1'b1;
    random_phase();
    isp_rst_n = 1'b1;
    repeat (8) @(posedge rx_clk);
  endtask

  // Hand-computed cases for the model
  task automatic check_model();
    int p [4];
    int n [4][2];
    int coef [FIELDS];
    logic [63:0] word;
    bwx_frame frame;
    settings_t s;

    for (int f = 0; f < FIELDS; f++) begin
      coef[f] = 0;
    end
    for (int k = 0; k < 4; k++) begin
      coef[5 * k] = 1024;
    end
    p = '{1000, 2000, 3000, 16383};
    n = '{'{1600, 5}, '{7, 9}, '{11, 13}, '{15, 17}};

    // Identity passes the pixels
    word = correct_quad(p, n, coef, 2'b10);
    if (word !== {16'd16383, 16'd3000, 16'd2000, 2'b10, 14'd1000}) begin
      fail($sformatf("model identity case gives %h", word));
    end

    // Leakage 64/1024 of 1600 is 100.5 LSB, floored to 100
    coef[16] = 64 * 16;

    // Gain 1 + 32/256 of 2000 is 2250
    coef[25] = 32 * 16;

    // Offset 4 * -5 is -20
    coef[30] = -5 * 16;
    word = correct_quad(p, n, coef, 2'b00);
    if (word !== {16'd16383, 16'd2980, 16'd2250, 16'd900}) begin
      fail($sformatf("model leakage, gain and offset case gives %h", word));
    end

    // One offset field ramps from 0 to 32 over the first node interval
    s = make_settings(256, 4, 0, 64, 2, 1'b1);
    frame = new(0, s);
    for (int c = 0; c < COLORS; c++) begin
      for (int gy = 0; gy < GRID_ROWS; gy++) begin
        for (int gx = 0; gx < GRID_COLUMNS; gx++) begin
          frame.grid[c][gy][gx] = identity_word();
        end
      end
    end
    frame.grid[0][0][1] = set_field(identity_word(), 28, 32);
    frame.grid[0][1][1] = set_field(identity_word(), 28, 32);
    for (int i = 0; i < 256 * 4; i++) begin
      frame.pixels.push_back(4000);
    end
    frame.lines_done = 4;
    frame.advance_rows();
    if (frame.quads[0][13:0] != 4000 || frame.quads[2][13:0] != 4004 || frame.quads[62][13:0] != 4124
        || frame.quads[64][13:0] != 4128 || frame.quads[126][13:0] != 4004 || frame.quads[127][13:0] != 4000) begin
      fail($sformatf("model ramp case gives %0d %0d %0d %0d %0d", frame.quads[0][13:0], frame.quads[2][13:0],
                     frame.quads[62][13:0], frame.quads[64][13:0], frame.quads[126][13:0]));
    end
  endtask

  // Runs

  task automatic run_workload();
    settings_t s;
    s = make_settings(4096, 8, 0, 170, 2, 1'b1);
    ready_mode = READY_HIGH;
    stim.make_grid(0, 60, 1'b0);
    stim.send_settings(s);
    stim.send_grid();
    $display("  configuration and grid queued: %0d beats", stim.items.size());
    wait_sent();
    $display("FIGURE frames_start_ns %0d", longint'($time / 1ns));
    for (int frame = 0; frame < 2; frame++) begin
      stim.send_frame(4096, 8);
    end
    wait_drained();
    $display("FIGURE frames_end_ns %0d", longint'($time / 1ns));
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE line_quads_per_kclk %0d", (board.rows_measured > 0) ? board.min_rate : 0);
    if (board.rows_measured != 8) begin
      fail($sformatf("%0d full-width quad rows measured, expected 8", board.rows_measured));
    end
  endtask

  task automatic run_stalls();
    settings_t s;
    int modes [4];
    modes = '{READY_DROPS, READY_BURSTS, READY_HIGH, READY_RANDOM};
    s = make_settings(1024, 8, 1, 64, 2, 1'b1);
    stim.make_grid(-20, 60, 1'b0);
    stim.send_settings(s);
    stim.send_grid();
    for (int frame = 0; frame < 4; frame++) begin
      stim.send_frame(1024, 8);
    end
    wait_sent();
    for (int frame = 0; frame < 8; frame++) begin
      ready_mode = modes[frame % 4];
      $display("  out_ready pattern %0d", ready_mode);
      wait_cycles(1200);
    end
    ready_mode = READY_HIGH;
    wait_drained();
    if (board.gap_errors == 0) begin
      $display("  no pause inside a quad row while out_ready stayed high");
    end
  endtask

  task automatic run_ramp();
    settings_t s;
    int checked;

    s = make_settings(2048, 12, 0, 64, 3, 1'b1);
    stim.make_ramp_grid();
    stim.send_settings(s);
    stim.send_grid();
    stim.send_frame(2048, 12, 1, 6000);
    wait_drained();
    board.close_frame("the ramp");
    if (board.last_frame == null) begin
      fail("no ramp frame checked");
    end else begin
      $display("  accumulators reach their next node within %0d/16 LSB over %0d crossings",
               board.last_frame.cross_error_max, board.last_frame.cross_count);
      if (board.last_frame.cross_error_max > 16 || board.last_frame.cross_count == 0) begin
        fail($sformatf("accumulator is %0d/16 LSB from its node before a reload", board.last_frame.cross_error_max));
      end
    end

    // Only the offsets ramp, so the output shows them directly
    stim.make_offset_ramp_grid();
    stim.send_grid();
    stim.send_frame(2048, 12, 1, 6000);
    wait_drained();
    board.close_frame("the offset ramp");
    checked = board.check_offset_ramp(stim.grid_words, s, 6000);
    $display("  %0d node crossings checked from the output", checked);
  endtask

  task automatic run_isp_reset();
    settings_t s;
    tx_item_t first [$];
    int quads;

    s = make_settings(1024, 8, 0, 64, 2, 1'b1);
    stim.make_grid(0, 60, 1'b0);
    stim.send_settings(s);
    stim.send_grid();
    stim.send_frame(1024, 8);
    wait_drained();
    quads = board.quads_total;

    // Reset in mid-frame while quads stream out
    stim.send_frame(1024, 8);
    wait_quads(quads + 700);
    stim.capture_begin();
    stim.send_register(ADDR_WIDTH, 512);
    stim.capture_end(first);
    random_phase();
    $display("  isp_rst_n asserted in mid-frame");
    isp_reset_pulse(random.range(8, 20), first);
    check_first_access();

    // Fresh configuration without a grid
    s = make_settings(512, 6, 2, 64, 2, 1'b0);
    stim.send_register(ADDR_HEIGHT, s.height);
    stim.send_register(ADDR_CFA_PHASE, s.cfa_phase);
    stim.send_register(ADDR_GRID_SX, s.grid_sx);
    stim.send_register(ADDR_GRID_RX, s.grid_rx);
    stim.send_frame(512, 6);
    wait_drained();
    check_counts();

    // Reset inside a grid packet; the next beat is a lone payload
    stim.push(grid_header_beat(1, 2, 3, stim.grid_words[1][2][3], random));
    stim.push(grid_payload_beat(0, stim.grid_words[1][2][3], random));
    wait_sent();
    stim.capture_begin();
    stim.push(grid_payload_beat(1, stim.grid_words[1][2][3], random));
    stim.capture_end(first);
    random_phase();
    $display("  isp_rst_n asserted inside a grid packet");
    isp_reset_pulse(random.range(8, 20), first);
    check_first_access();
    s = make_settings(512, 4, 1, 64, 2, 1'b0);
    stim.send_settings(s);
    stim.send_frame(512, 4);
    wait_drained();
    check_counts();

    // Grid reloaded and in use
    stim.make_grid(0, 60, 1'b0);
    stim.send_grid();
    stim.send_register(ADDR_CTRL, 1);
    stim.send_frame(512, 4);
  endtask

  task automatic run_rx_reset();
    settings_t s;
    tx_item_t first [$];
    int pixels [$];
    grid_word_t other;

    s = make_settings(512, 8, 3, 64, 2, 1'b1);
    stim.make_grid(0, 60, 1'b0);
    stim.send_settings(s);
    stim.send_grid();
    stim.send_frame(512, 8);
    wait_drained();
    wait_cycles(50);

    // Reset inside a grid packet, then a frame start as the first beat
    other = random_word(random, -100, 100, 1'b1);
    stim.push(grid_header_beat(2, 0, 0, other, random));
    stim.push(grid_payload_beat(0, other, random));
    wait_sent();
    stim.capture_begin();
    stim.send_frame(512, 8);
    stim.capture_end(first);
    random_phase();
    $display("  rx_rst_n asserted inside a grid packet");
    rx_reset_pulse(random.range(8, 20), first);
    check_first_access();
    wait_drained();
    check_counts();

    // Reset in mid-frame, then the next frame start as the first beat
    stim.send_frame(512, 8);
    while (stim.items.size() > 256) begin
      @(posedge rx_clk);
    end
    stim.capture_begin();
    stim.send_frame(512, 8);
    stim.capture_end(first);
    random_phase();
    $display("  rx_rst_n asserted in mid-frame");
    rx_reset_pulse(random.range(8, 20), first);
    check_first_access();
    wait_drained();

    // Registers and grid are kept
    stim.send_frame(512, 8);
  endtask

  task automatic run_shadow();
    settings_t s;
    int pixels [$];
    int quads;

    s = make_settings(512, 8, 0, 64, 2, 1'b1);
    stim.make_grid(0, 80, 1'b0);
    stim.send_settings(s);
    stim.send_grid();
    wait_sent();
    quads = board.quads_total;

    // Frame N with a new configuration written after its fifth line
    stim.make_image(pixels, 512, 8, 0);
    stim.send_lines(pixels, 512, 0, 4);
    stim.send_register(ADDR_CFA_PHASE, 3);
    stim.send_register(ADDR_GRID_SX, 96);
    stim.send_register(ADDR_GRID_RX, reciprocal_x(96));
    stim.send_register(ADDR_GRID_SY, 3);
    stim.send_register(ADDR_GRID_RY, reciprocal_y(3));
    stim.send_register(ADDR_WIDTH, 256);
    stim.send_register(ADDR_HEIGHT, 6);
    stim.send_lines(pixels, 512, 5, 7);

    // Frame N+1 arrives while out_ready holds frame N back
    stim.send_frame(256, 6);
    wait_quads(quads + 256 + 1);
    ready_mode = READY_LOW;
    $display("  out_ready held low in frame N");
    wait_cycles(3000);
    ready_mode = READY_HIGH;

    // Frame N+2 turns the grid off inside N+1
    stim.make_image(pixels, 256, 6, 0);
    stim.send_lines(pixels, 256, 0, 2);
    stim.send_register(ADDR_CTRL, 0);
    stim.send_lines(pixels, 256, 3, 5);
    wait_quads(quads + 256 + 128 * 3 + 2);
    ready_mode = READY_LOW;
    $display("  out_ready held low in frame N+1");
    stim.send_frame(256, 6);
    wait_cycles(2000);
    ready_mode = READY_HIGH;
  endtask

  task automatic run_reset_phases();
    settings_t s;
    tx_item_t first [$];
    bit isp_side;

    s = make_settings(128, 8, 0, 64, 2, 1'b1);
    stim.make_grid(0, 60, 1'b0);
    stim.send_settings(s);
    stim.send_grid();
    wait_drained();
    ready_mode = READY_DROPS;

    for (int round = 0; round < 10; round++) begin
      isp_side = random.chance(50);

      // A train of two frames, cut at a random point
      stim.send_frame(128, s.height);
      stim.send_frame(128, s.height);
      wait_cycles(random.range(10, 700));
      random_phase();
      stim.capture_begin();
      if (isp_side) begin
        stim.send_register(ADDR_WIDTH, 128);
      end else begin
        stim.send_frame(128, s.height);
      end
      stim.capture_end(first);
      if (isp_side) begin
        $display("  round %0d: isp_rst_n at %0t", round, $time);
        isp_reset_pulse(random.range(8, 24), first);
        check_first_access();
        s = make_settings(128, 4, 0, 64, 2, 1'b0);
        stim.send_register(ADDR_HEIGHT, s.height);
        stim.send_register(ADDR_GRID_SX, s.grid_sx);
        stim.send_register(ADDR_GRID_RX, s.grid_rx);
        stim.send_register(ADDR_GRID_SY, s.grid_sy);
        stim.send_register(ADDR_GRID_RY, s.grid_ry);
      end else begin
        $display("  round %0d: rx_rst_n at %0t", round, $time);
        rx_reset_pulse(random.range(8, 24), first);
        check_first_access();
      end

      // The block works normally after the reset
      stim.send_frame(128, s.height);
      wait_drained();
    end
    ready_mode = READY_HIGH;
  endtask

  task automatic run_edges();
    settings_t s;
    int sizes [4][2];
    sizes = '{'{64, 4}, '{64, 6}, '{4096, 4}, '{4096, 6}};

    // Strong leakage, so every clamped neighbor shows
    stim.make_grid(80, 127, 1'b0);
    stim.send_grid();
    for (int i = 0; i < 4; i++) begin
      if (i == 2) begin
        stim.make_grid(-128, 127, 1'b1);
        stim.send_grid();
      end
      s = make_settings(sizes[i][0], sizes[i][1], i, 64, 2, 1'b1);
      stim.send_settings(s);
      stim.send_frame(sizes[i][0], sizes[i][1], 2);
    end
  endtask

  task automatic run_grid_in_frame();
    settings_t s;
    int pixels [$];
    grid_word_t word;
    int quads;

    s = make_settings(128, 8, 0, 64, 2, 1'b1);
    stim.make_grid(0, 60, 1'b0);
    stim.send_settings(s);
    stim.send_grid();

    // Frame 1: a grid write inside the frame, register writes and stray beats between lines
    stim.make_image(pixels, 128, 8, 0);
    stim.send_lines(pixels, 128, 0, 2);
    word = random_word(random, 0, 60, 1'b0);
    stim.send_grid_word(0, 0, 0, word);
    stim.send_register(ADDR_CFA_PHASE, 2);
    stim.send_lines(pixels, 128, 3, 4);
    stim.send_stray_beats(2);
    stim.send_lines(pixels, 128, 5, 7);

    // Blanking: a good grid write, bad packets, stray beats
    word = random_word(random, 0, 60, 1'b0);
    stim.send_grid_word(3, 8, 12, word);
    stim.send_register(12'h008, 5);
    stim.send_register(12'hfff, 5);
    stim.push(grid_payload_beat(0, word, random));
    stim.push(reserved_beat(random));
    stim.push(grid_header_beat(1, 4, 4, word, random));
    stim.send_register(ADDR_CFA_PHASE, 1);
    stim.send_grid_word(2, 9, 0, word);
    stim.send_grid_word(2, 0, 13, word);
    stim.send_stray_beats(3);
    stim.make_image(pixels, 128, 1, 0);
    stim.send_line(pixels, 128, 0, FLAG_LINE);

    // Frame 2 starts by cutting a grid write, then a line is cut short
    stim.push(grid_header_beat(0, 1, 1, word, random));
    stim.push(grid_payload_beat(0, word, random));
    stim.make_image(pixels, 128, 8, 0);
    stim.send_lines(pixels, 128, 0, 2);
    stim.send_line(pixels, 128, 3, FLAG_LINE, 5);
    stim.send_lines(pixels, 128, 4, 7);

    // Frame 3 is cut by the start of frame 4
    stim.send_frame(128, 8);
    stim.make_image(pixels, 128, 8, 0);
    stim.send_lines(pixels, 128, 0, 2);
    stim.make_image(pixels, 128, 8, 0);
    stim.send_lines(pixels, 128, 0, 3);
    stim.send_grid_word(1, 1, 1, word);
    stim.send_register(ADDR_CTRL, 0);
    stim.send_lines(pixels, 128, 4, 7);

    // A frame cut after one line while the window still holds back an earlier aborted frame
    wait_drained();
    for (int round = 0; round < 2; round++) begin
      quads = board.quads_total;
      stim.make_image(pixels, 128, 8, 0);
      stim.send_lines(pixels, 128, 0, 2);
      wait_quads(quads + 8);
      ready_mode = READY_LOW;
      stim.make_image(pixels, 128, 8, 0);
      stim.send_lines(pixels, 128, 0, 0);
      stim.send_frame(128, 8);
      wait_cycles(400);
      ready_mode = READY_HIGH;
      wait_drained();
    end

    // Keep frame N in the window while N+1 is cut inside its first line and N+2,
    // of the same parity as N, after one line, so two aborts of one parity are pending
    for (int round = 0; round < 2; round++) begin
      quads = board.quads_total;
      stim.make_image(pixels, 128, 8, 0);
      stim.send_lines(pixels, 128, 0, 2);
      wait_quads(quads + 8);
      ready_mode = READY_LOW;
      stim.make_image(pixels, 128, 8, 0);
      stim.send_line(pixels, 128, 0, FLAG_FRAME, 1);
      stim.make_image(pixels, 128, 8, 0);
      stim.send_lines(pixels, 128, 0, 0);
      stim.send_frame(128, 8);
      wait_cycles(400);
      ready_mode = READY_HIGH;
      $display("  round %0d: two aborts of one parity pending", round);

      // Move to the other frame parity
      stim.send_frame(128, 8);
      wait_drained();
    end

    // Frames of both parities cut after one and two lines, before the window starts them
    stim.make_image(pixels, 128, 8, 0);
    stim.send_lines(pixels, 128, 0, 0);
    stim.make_image(pixels, 128, 8, 0);
    stim.send_lines(pixels, 128, 0, 1);
    stim.make_image(pixels, 128, 8, 0);
    stim.send_lines(pixels, 128, 0, 0);
    stim.make_image(pixels, 128, 8, 0);
    stim.send_lines(pixels, 128, 0, 1);

    // One line too many after the next frame
    stim.send_frame(128, 8);
    stim.make_image(pixels, 128, 1, 0);
    stim.send_line(pixels, 128, 0, FLAG_LINE);
    stim.send_frame(128, 8);
    wait_drained();
    check_counts();

    // Stray beats between two status beats saturate the framing count
    stim.send_stray_beats(300);
    stim.send_frame(128, 8);
    wait_drained();
    if (board.status_word[39:32] !== 8'd255) begin
      fail($sformatf("300 framing errors reported as %0d", board.status_word[39:32]));
    end else begin
      $display("  300 framing errors saturate at 255");
    end
    model.framing_errors = board.sum_framing_errors;
  endtask

  task automatic run_status_credits();
    settings_t s;
    s = make_settings(64, 4, 1, 64, 2, 1'b1);
    stim.make_grid(0, 60, 1'b0);
    stim.send_settings(s);
    stim.send_grid();
    for (int frame = 0; frame < 16; frame++) begin
      if (frame % 5 == 3) begin
        stim.send_register(12'h0ff, frame);
      end
      stim.send_frame(64, 4);
    end
    wait_sent();
    while (board.frame_number < 5) begin
      @(posedge isp_clk);
    end

    // Long stops in the later frames
    for (int stop = 0; stop < 12; stop++) begin
      ready_mode = READY_LOW;
      wait_cycles(ready_random.range(40, 90));
      ready_mode = READY_HIGH;
      wait_cycles(ready_random.range(5, 60));
    end
    wait_drained();
    if (board.frame_number != 16) begin
      fail($sformatf("%0d status beats, expected 16", board.frame_number));
    end
  endtask

  task automatic run_mixed();
    settings_t s;
    ready_mode = READY_BURSTS;
    stim.gap_percent = 10;
    stim.make_grid(-10, 70, 1'b0);
    stim.send_grid();
    for (int frame = 0; frame < 4; frame++) begin
      s = make_settings(1536, 8, (frame + 1) % 4, 64, 3, frame != 2);
      stim.send_settings(s);
      stim.send_frame(1536, 8, (frame == 3) ? 2 : 0);
    end

    // Quad rows past the last node row
    s = make_settings(128, 44, 2, 64, 2, 1'b1);
    stim.send_settings(s);
    stim.send_frame(128, 44);
  endtask

  // Watchdog
  initial begin
    #(0.002);
    watchdog_ns = 60000.0;
    if (test_name == "workload" || test_name == "edges" || test_name == "ramp") begin
      watchdog_ns = 80000.0;
    end
    #(watchdog_ns);
    $display("ERROR %s: watchdog expired after %0.0f ns", test_name, watchdog_ns);
    $display("BENCH FAIL");
    $finish;
  end

  // Main sequence
  initial begin
    #(0.002);
    $display("%s: seed %0d, isp_clk %0.3f ns, rx_clk %0.3f ns", test_name, seed, isp_period, rx_period);
    check_model();
    start_up();
    ready_mode = READY_HIGH;
    case (test_name)
      "workload":       run_workload();
      "stalls":         run_stalls();
      "ramp":           run_ramp();
      "isp_reset":      run_isp_reset();
      "rx_reset":       run_rx_reset();
      "shadow":         run_shadow();
      "reset_phases":   run_reset_phases();
      "edges":          run_edges();
      "grid_in_frame":  run_grid_in_frame();
      "status_credits": run_status_credits();
      "mixed":          run_mixed();
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_run();
  end

endmodule
