// Stream continuity testbench

`timescale 1ns/1ps

module stream_tb;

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
  string       test_name;
  int          seed;
  real         isp_period;
  real         rx_period;
  real         watchdog_ns;

  // Cycles that one case may take before the stream counts as stopped
  localparam int CASE_CYCLES = 20000;
  localparam int RESERVED_BEATS = 8;

  bwx_random   random;
  bwx_stimulus stim;
  bwx_model    model;

  // Receiver side
  longint      rx_edges;
  longint      rx_beats;
  longint      reserved_edge;
  int          reserved_taken;
  int          stalled_edges;
  int          watch_left;
  longint      watch_cycle;

  // Output side
  longint      isp_cycles;
  bit          frame_open;
  logic [63:0] frame_quads [$];
  int          status_count;
  int          first_status_bad;
  int          sum_bad_packets;
  int          sum_grid_dropped;
  int          sum_framing_errors;
  longint      last_quad_cycle;
  longint      quad_cycle_at_status;
  int          loose_quads;

  // Totals
  bit          monitors_on;
  int          errors;
  int          frames_checked;
  int          frames_loose;
  int          quads_checked;
  int          cases_run;

  // Read options and build the generators before any clock edge
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "reset_port";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", isp_period)) begin
      isp_period = 0.909;
    end
    rx_period = 2.0 * isp_period;

    random = new(longint'(seed));
    stim = new(random);
    model = new();

    rx_edges = 0;
    rx_beats = 0;
    reserved_edge = -1;
    reserved_taken = 0;
    stalled_edges = 0;
    watch_left = 0;
    watch_cycle = -1;
    isp_cycles = 0;
    last_quad_cycle = -1;
    quad_cycle_at_status = -1;
    loose_quads = -1;
    monitors_on = 1'b0;
    errors = 0;
    frames_checked = 0;
    frames_loose = 0;
    quads_checked = 0;
    cases_run = 0;
    output_reset();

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

  // Settings inside the ranges of the register table
  function automatic bit legal(settings_t s);
    return s.width % 8 == 0 && s.width >= 64 && s.width <= 4096 && s.height >= 4 && s.height % 2 == 0;
  endfunction

  // Receiver: offer the queue head and hold it until taken
  always @(posedge rx_clk) begin
    rx_edges++;

    // Check the port through an ISP reset
    if (monitors_on && isp_rst_n === 1'b0 && rx_ready !== 1'b0) begin
      fail($sformatf("rx_ready is %b at an rx_clk edge while isp_rst_n is low%s", rx_ready,
                     (rx_valid === 1'b1 && rx_ready === 1'b1) ? ", beat taken and lost" : ""));
    end
    if (monitors_on && isp_rst_n === 1'b1 && rx_rst_n === 1'b1 && rx_ready !== 1'b0 && rx_ready !== 1'b1) begin
      fail("rx_ready is unknown");
    end

    if (rx_valid === 1'b1 && rx_ready !== 1'b1) begin
      stalled_edges++;
    end

    if (rx_valid === 1'b1 && rx_ready === 1'b1) begin
      if (monitors_on && isp_rst_n === 1'b1) begin
        model.accept(rx_data);
        if (rx_data[15:12] == {FLAG_PACKET, KIND_RESERVED}) begin
          reserved_taken++;
          if (reserved_edge < 0) begin
            reserved_edge = rx_edges;
          end
        end
      end
      rx_beats++;
      if (watch_left > 0) begin
        watch_left--;
        if (watch_left == 0) begin
          watch_cycle = isp_cycles;
        end
      end
      if (stim.items.size() > 0) begin
        void'(stim.items.pop_front());
      end
    end

    if (stim.items.size() == 0) begin
      rx_valid <= 1'b0;
      rx_data <= random.word128();
    end else begin
      rx_valid <= 1'b1;
      rx_data <= stim.items[0].data;
    end
  end

  // Output side: take every beat, check it against the model
  always @(posedge isp_clk) begin
    isp_cycles++;
    if (monitors_on && isp_rst_n === 1'b1) begin
      if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
        fail("out_valid is unknown");
      end else if (out_valid === 1'b1 && out_ready === 1'b1) begin
        output_beat(out_data);
      end
    end else if (monitors_on && out_valid === 1'b1) begin
      fail("out_valid is high while isp_rst_n is low");
    end
    out_ready <= 1'b1;
  end

  function automatic void output_reset();
    frame_open = 1'b0;
    frame_quads.delete();
    status_count = 0;
    first_status_bad = -1;
    sum_bad_packets = 0;
    sum_grid_dropped = 0;
    sum_framing_errors = 0;
  endfunction

  // A legal frame's first quad tells its output frame from that of a short frame before it
  function automatic bit starts_like(bwx_frame frame);
    return frame.quads.size() > 0 && frame_quads.size() > 0 && frame_quads[0] === frame.quads[0];
  endfunction

  // Pair the output frame just ended with its input frame. An input frame with settings outside the ranges gives
  // undefined pixels, so it may leave one output frame of any content or none at all.
  function automatic void close_frame(string reason);
    bwx_frame frame;
    int number;
    if (!frame_open) begin
      return;
    end
    frame_open = 1'b0;
    number = status_count - 1;

    while (model.frames.size() > 0 && !legal(model.frames[0].settings)) begin
      frame = model.frames[0];
      void'(model.frames.pop_front());
      frames_loose++;
      loose_quads = -1;
      if (model.frames.size() > 0 && legal(model.frames[0].settings) && starts_like(model.frames[0])) begin
        $display("  input frame %0d (%0dx%0d) left no output frame", frame.number, frame.settings.width,
                 frame.settings.height);
      end else begin
        loose_quads = frame_quads.size();
        $display("  frame %0d (input %0d, %0dx%0d): %0d quads, not compared", number, frame.number,
                 frame.settings.width, frame.settings.height, frame_quads.size());
        return;
      end
    end

    if (model.frames.size() == 0) begin
      fail($sformatf("output frame %0d of %0d quads has no input frame", number, frame_quads.size()));
      return;
    end

    frame = model.frames[0];
    void'(model.frames.pop_front());
    for (int i = 0; i < frame_quads.size() && i < frame.quads.size(); i++) begin
      if (frame_quads[i] !== frame.quads[i]) begin
        fail($sformatf("frame %0d quad row %0d column %0d: expected %h, seen %h", number, i / frame.quad_width(),
                       i % frame.quad_width(), frame.quads[i], frame_quads[i]));
        return;
      end
    end
    if (frame_quads.size() != frame.total_quads()) begin
      fail($sformatf("frame %0d (input %0d) ends after %0d quads at %s, expected %0d", number, frame.number,
                     frame_quads.size(), reason, frame.total_quads()));
      return;
    end
    frames_checked++;
    quads_checked += frame_quads.size();
    $display("  frame %0d (input %0d, %0dx%0d) checked: %0d quads", number, frame.number, frame.settings.width,
             frame.settings.height, frame_quads.size());
  endfunction

  function automatic void status_beat(logic [63:0] word);
    close_frame("a status beat");
    if (word[15:12] !== 4'b1110) begin
      fail($sformatf("status beat with flag and kind %b", word[15:12]));
    end
    if (word[11:0] !== 12'(status_count)) begin
      fail($sformatf("status beat numbers frame %0d, expected %0d", word[11:0], status_count));
    end
    if (word[40] !== 1'b0 || word[42] !== 1'b0) begin
      fail($sformatf("status beat %0d has GRID_LOADED %b and GRID_EN %b with no grid", status_count, word[40],
                     word[42]));
    end
    if (word[41] !== 1'b0 && model.aborts_possible == 0) begin
      fail($sformatf("status beat %0d has ABORTED %b with no abort", status_count, word[41]));
    end

    // Identity coefficients pass every 14-bit value unclipped, at the levels that count CLIPPED too
    if (word[63:43] !== '0) begin
      fail($sformatf("status beat %0d counts %0d clipped subpixels with GRID_EN 0", status_count, word[63:43]));
    end
    if (status_count == 0) begin
      first_status_bad = int'(word[23:16]);
    end
    sum_bad_packets += int'(word[23:16]);
    sum_grid_dropped += int'(word[31:24]);
    sum_framing_errors += int'(word[39:32]);
    status_count++;
    quad_cycle_at_status = last_quad_cycle;
    frame_open = 1'b1;
    frame_quads.delete();
  endfunction

  function automatic void output_beat(logic [63:0] word);
    if (word[15:14] === FLAG_PACKET) begin
      status_beat(word);
    end else if (!frame_open) begin
      fail($sformatf("quad %h with no status beat before it", word));
    end else begin
      last_quad_cycle = isp_cycles;
      frame_quads.push_back(word);
    end
  endfunction

  // True once the last queued frame, a legal one, is whole at the port. The open output frame is that frame's when
  // no short frame waits ahead of it, or when it starts with that frame's first quad.
  function automatic bit output_complete();
    bwx_frame last;
    if (stim.items.size() > 0) begin
      return 1'b0;
    end
    if (model.frames.size() == 0) begin
      return !frame_open;
    end
    last = model.frames[model.frames.size() - 1];
    return legal(last.settings) && last.finished && frame_open && frame_quads.size() >= last.total_quads()
           && (model.frames.size() == 1 || starts_like(last));
  endfunction

  // Wait for the output of everything queued, then close the last frame
  task automatic wait_output(string what);
    int waited;
    waited = 0;
    while (!output_complete() && waited < CASE_CYCLES) begin
      @(posedge isp_clk);
      waited++;
    end
    if (waited >= CASE_CYCLES) begin
      fail($sformatf("watchdog: stream stopped after %0d cycles of %s, %0d input frames pending, %0d beats unsent%s",
                     waited, what, model.frames.size(), stim.items.size(), $sformatf(", rx_ready %b", rx_ready)));
      frame_open = 1'b0;
      return;
    end

    // Give a surplus quad time to show
    repeat (64) @(posedge isp_clk);
    close_frame($sformatf("the end of %s", what));
    if (model.frames.size() > 0) begin
      fail($sformatf("%0d input frames never reached the output after %s", model.frames.size(), what));
    end
  endtask

  // Wait until the rx queue is empty and the port has been quiet for a while
  task automatic wait_quiet(int cycles);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < cycles && waited < CASE_CYCLES) begin
      @(posedge isp_clk);
      waited++;
      quiet = (stim.items.size() > 0 || out_valid === 1'b1) ? 0 : quiet + 1;
    end
  endtask

  task automatic check_counts(string what);
    if (sum_bad_packets != model.bad_packets || sum_grid_dropped != model.grid_dropped ||
        sum_framing_errors != model.framing_errors) begin
      fail($sformatf("status beats of %s count %0d bad packets, %0d dropped grid writes, %0d framing errors%s",
                     what, sum_bad_packets, sum_grid_dropped, sum_framing_errors,
                     $sformatf(", expected %0d, %0d, %0d", model.bad_packets, model.grid_dropped,
                               model.framing_errors)));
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

  // Start a case from an ISP reset with the receiver idle
  task automatic fresh_start();
    stim.items.delete();
    repeat (2) @(posedge rx_clk);
    random_phase();
    isp_rst_n = 1'b0;
    model.isp_reset();
    output_reset();
    repeat (10) @(posedge rx_clk);
    random_phase();
    isp_rst_n = 1'b1;
    repeat (8) @(posedge rx_clk);
  endtask

  task automatic send_legal_frame();
    stim.send_settings(make_settings(64, 4, 0, 64, 2, 1'b0));
    stim.send_frame(64, 4);
  endtask

  // Runs

  // One frame, eight reserved beats, and isp_rst_n falling at the given phase two edges into them
  task automatic reset_round(int round, real phase);
    int taken_before;
    int waited;

    stim.send_register(ADDR_WIDTH, 64);
    stim.send_register(ADDR_HEIGHT, 4);
    stim.send_register(ADDR_CTRL, 0);
    stim.send_frame(64, 4);
    wait_output("the frame before the reset");

    reserved_edge = -1;
    reserved_taken = 0;
    for (int i = 0; i < RESERVED_BEATS; i++) begin
      stim.push(reserved_beat(random));
    end
    waited = 0;
    while (reserved_edge < 0 && waited < 1000) begin
      @(posedge rx_clk);
      #(0.001);
      waited++;
    end
    if (reserved_edge < 0) begin
      fail("no reserved beat taken");
      return;
    end

    // Assert the reset after the second edge past the first reserved beat
    @(posedge rx_clk);
    @(posedge rx_clk);
    #(phase * rx_period);
    taken_before = reserved_taken;
    isp_rst_n = 1'b0;
    model.isp_reset();
    output_reset();
    reserved_taken = 0;
    $display("  round %0d: isp_rst_n falls %0.3f ns after rx edge %0d (phase %0.3f), %0d reserved beats before it",
             round, phase * rx_period, rx_edges - reserved_edge, phase, taken_before);
    #(10.0 * rx_period);
    isp_rst_n = 1'b1;

    waited = 0;
    while (stim.items.size() > 0 && waited < 1000) begin
      @(posedge rx_clk);
      waited++;
    end
    if (taken_before + reserved_taken != RESERVED_BEATS) begin
      fail($sformatf("%0d of the %0d reserved beats taken, %0d before the reset and %0d after it",
                     taken_before + reserved_taken, RESERVED_BEATS, taken_before, reserved_taken));
    end

    // The status beat of the next frame counts the reserved beats taken after the reset
    send_legal_frame();
    wait_output("the frame after the reset");
    if (first_status_bad != reserved_taken) begin
      fail($sformatf("first status beat after the reset counts %0d bad packets, %0d reserved beats taken after it",
                     first_status_bad, reserved_taken));
    end else begin
      $display("  round %0d: first status beat after the reset counts the %0d reserved beats taken after it", round,
               reserved_taken);
    end
    check_counts("the frame after the reset");
    cases_run++;
  endtask

  task automatic run_reset_port();
    real phases [$];
    phases = '{0.02, 0.25, 0.5, 0.75, 0.95, 0.995};
    phases.push_back(real'(random.range(1, 999)) / 1000.0);
    foreach (phases[i]) begin
      reset_round(i, phases[i]);
    end
  endtask

  // A short frame between two legal ones. The last frame comes either straight behind the short one or once the
  // short one has left the block.
  task automatic short_case(int width, int height, int lines, bit behind, string label);
    int pixels [$];

    $display("  case %s: WIDTH %0d, HEIGHT %0d, %0d lines sent, next frame %s", label, width, height, lines,
             behind ? "waiting in the FIFO" : "at the full rx rate");
    if (cases_run > 0) begin
      fresh_start();
    end
    stim.send_register(ADDR_WIDTH, 64);
    stim.send_register(ADDR_HEIGHT, 4);
    stim.send_register(ADDR_CTRL, 0);
    stim.send_frame(64, 4);
    wait_output($sformatf("case %s, first frame", label));

    stim.send_register(ADDR_WIDTH, width);
    stim.send_register(ADDR_HEIGHT, height);
    stim.make_image(pixels, width, lines, 0);
    stim.send_lines(pixels, width, 0, lines - 1);
    if (!behind) begin
      wait_quiet(400);
    end

    stalled_edges = 0;
    loose_quads = -1;
    send_legal_frame();

    // Mark the last beat of the next frame's first line
    watch_cycle = -1;
    watch_left = stim.items.size() - 3 * 8;
    wait_output($sformatf("case %s", label));
    watch_left = 0;

    // Confirm that the case ran as named: the first line queued behind the short frame, or every beat taken at once.
    // Stray lines behind a short frame fill the FIFO ahead of the next frame, so that case is not confirmed.
    if (behind && loose_quads > 0 && lines <= height) begin
      if (watch_cycle < 0 || watch_cycle >= quad_cycle_at_status) begin
        fail($sformatf("case %s: the next frame's first line was not in the FIFO before the short frame left", label));
      end else begin
        $display("  case %s: next frame's first line taken %0d cycles before the short frame's last quad", label,
                 quad_cycle_at_status - watch_cycle);
      end
    end else if (!behind && stalled_edges > 0) begin
      fail($sformatf("case %s: rx_ready low at %0d rx edges of the next frame, which should go at the full rx rate",
                     label, stalled_edges));
    end else begin
      $display("  case %s: rx_ready low at %0d rx edges with a beat offered", label, stalled_edges);
    end
    check_counts($sformatf("case %s", label));
    cases_run++;
  endtask

  task automatic run_short_height();
    short_case(64, 2, 2, 1'b1, "height 2");
    short_case(64, 1, 1, 1'b1, "height 1, one line");
    short_case(64, 1, 3, 1'b1, "height 1, three lines");
    short_case(64, 3, 3, 1'b1, "height 3");
    short_case(64, 2, 2, 1'b0, "height 2 apart");
    short_case(64, 1, 1, 1'b0, "height 1 apart");
    short_case(64, 1, 3, 1'b0, "height 1, three lines apart");
    short_case(64, 3, 3, 1'b0, "height 3 apart");
  endtask

  task automatic run_short_width();
    short_case(16, 4, 4, 1'b1, "width 16");
    short_case(24, 4, 4, 1'b1, "width 24");
    short_case(16, 4, 4, 1'b0, "width 16 apart");
    short_case(24, 4, 4, 1'b0, "width 24 apart");
  endtask

  // Watchdog for the whole run
  initial begin
    #(0.002);
    watchdog_ns = 400000.0;
    #(watchdog_ns);
    $display("ERROR %s: watchdog expired after %0.0f ns", test_name, watchdog_ns);
    $display("BENCH FAIL");
    $fatal(1, "%s: watchdog", test_name);
  end

  // Main sequence
  initial begin
    #(0.002);
    $display("%s: seed %0d, isp_clk %0.3f ns, rx_clk %0.3f ns, %0d lanes", test_name, seed, isp_period, rx_period,
             LANES);
    start_up();
    case (test_name)
      "reset_port":   run_reset_port();
      "short_height": run_short_height();
      "short_width":  run_short_width();
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    $display("%s: %0d cases, %0d frames checked, %0d quads, %0d frames not compared, %0d rx beats, %0d errors",
             test_name, cases_run, frames_checked, quads_checked, frames_loose, rx_beats, errors);
    if (errors == 0 && cases_run > 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%s: %0d errors", test_name, errors);
    end
  end

endmodule
