// Bronzewing-XTC testbench helpers

package bwx_tb_pkg;

  import bwx_model_pkg::*;

  // Seeded generator, independent of the simulator's own
  class bwx_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9e3779b97f4a7c15 + 64'h2545f4914f6cdd1d;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    // Uniform in low..high
    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [127:0] word128();
      return {next(), next()};
    endfunction
  endclass

  typedef struct {
    logic [127:0] data;
    int           gap;
  } tx_item_t;

  // Settings with consistent reciprocals
  function automatic settings_t make_settings(int width, int height, int cfa_phase, int grid_sx, int grid_sy,
                                              bit grid_en);
    settings_t s;
    s.width = width;
    s.height = height;
    s.cfa_phase = cfa_phase;
    s.grid_sx = grid_sx;
    s.grid_sy = grid_sy;
    s.grid_rx = reciprocal_x(grid_sx);
    s.grid_ry = reciprocal_y(grid_sy);
    s.grid_en = grid_en;
    return s;
  endfunction

  // Every field ramps along gx, with a smaller step along gy
  function automatic int ramp_value(int f, int color, int gy, int gx);
    int value;
    int sign;
    sign = (color & 1) ? -1 : 1;
    if (f < 16) begin
      value = ((f % 5) == 0) ? 48 + 2 * gx + gy : sign * (-12 + 2 * gx);
    end else if (f < 24) begin
      value = 8 * gx + 2 * gy - 16 * color;
    end else if (f < 28) begin
      value = sign * (-48 + 8 * gx) + gy;
    end else begin
      value = sign * (-60 + 10 * gx) - 2 * gy;
    end
    return value;
  endfunction

  // Beat builders
  function automatic logic [127:0] register_beat(int address, int data, bwx_random random);
    logic [127:0] beat;
    beat = random.word128();
    beat[15:14] = FLAG_PACKET;
    beat[13:12] = KIND_REGISTER;
    beat[11:0]  = address[11:0];
    beat[31:16] = data[15:0];
    return beat;
  endfunction

  function automatic logic [127:0] grid_header_beat(int color, int gy, int gx, grid_word_t word, bwx_random random);
    logic [127:0] beat;
    beat = '0;
    beat[15:14]  = FLAG_PACKET;
    beat[13:12]  = KIND_GRID;
    beat[11:10]  = color[1:0];
    beat[9:6]    = gy[3:0];
    beat[5:2]    = gx[3:0];
    beat[127:16] = word[111:0];
    return beat;
  endfunction

  function automatic logic [127:0] grid_payload_beat(int index, grid_word_t word, bwx_random random);
    logic [127:0] beat;
    beat = random.word128();
    beat[15:14] = FLAG_PACKET;
    beat[13:12] = KIND_PAYLOAD;
    if (index == 0) begin
      beat[127:16] = word[223:112];
    end else begin
      beat[47:16] = word[255:224];
    end
    return beat;
  endfunction

  function automatic logic [127:0] reserved_beat(bwx_random random);
    logic [127:0] beat;
    beat = random.word128();
    beat[15:14] = FLAG_PACKET;
    beat[13:12] = KIND_RESERVED;
    return beat;
  endfunction

  // Pixel beat; flag bits of lanes 1 to 7 carry noise that the block must ignore
  function automatic logic [127:0] pixel_beat(logic [1:0] flag, int values[8], bwx_random random);
    logic [127:0] beat;
    beat = random.word128();
    for (int i = 0; i < 8; i++) begin
      beat[16*i +: 14] = values[i][13:0];
    end
    beat[15:14] = flag;
    return beat;
  endfunction

  // Grid word generators
  function automatic grid_word_t random_word(bwx_random random, int leak_low, int leak_high, bit full_range);
    grid_word_t word;
    word = '0;
    for (int f = 0; f < FIELDS; f++) begin
      int value;
      if (full_range) begin
        value = random.range(-128, 127);
      end else if (f < 16) begin
        value = ((f % 5) == 0) ? 64 + random.range(-20, 20) : random.range(-14, 14);
      end else if (f < 24) begin
        value = random.range(leak_low, leak_high);
      end else if (f < 28) begin
        value = random.range(-64, 64);
      end else begin
        value = random.range(-40, 40);
      end
      word = set_field(word, f, value);
    end
    return word;
  endfunction

  // Beats waiting for the receiver port, and the generators behind them
  class bwx_stimulus;
    bwx_random  random;
    tx_item_t   items [$];
    tx_item_t   captured [$];
    bit         capture;
    grid_word_t grid_words [COLORS][GRID_ROWS][GRID_COLUMNS];
    int         gap_percent;

    function new(bwx_random random);
      this.random = random;
      capture = 1'b0;
      gap_percent = 0;
    endfunction

    // Queue a beat, after a few idle rx cycles now and then when gaps are on
    function void push(logic [127:0] data);
      tx_item_t item;
      item.data = data;
      item.gap = 0;
      if (gap_percent > 0 && random.chance(gap_percent)) begin
        item.gap = random.range(1, 6);
      end
      if (capture) begin
        captured.push_back(item);
      end else begin
        items.push_back(item);
      end
    endfunction

    // Pixel beats with no line in progress
    function void send_stray_beats(int count);
      int values [8];
      for (int b = 0; b < count; b++) begin
        for (int i = 0; i < 8; i++) begin
          values[i] = random.range(0, 16383);
        end
        push(pixel_beat(FLAG_NEXT, values, random));
      end
    endfunction

    // Build beats aside, to be offered through a reset
    function void capture_begin();
      captured.delete();
      capture = 1'b1;
    endfunction

    function void capture_end(ref tx_item_t items [$]);
      capture = 1'b0;
      items = captured;
    endfunction

    function void send_register(int address, int data);
      push(register_beat(address, data, random));
    endfunction

    function void send_settings(settings_t s);
      send_register(ADDR_WIDTH, s.width);
      send_register(ADDR_HEIGHT, s.height);
      send_register(ADDR_CFA_PHASE, s.cfa_phase);
      send_register(ADDR_GRID_SX, s.grid_sx);
      send_register(ADDR_GRID_SY, s.grid_sy);
      send_register(ADDR_GRID_RX, s.grid_rx);
      send_register(ADDR_GRID_RY, s.grid_ry);
      send_register(ADDR_CTRL, s.grid_en);
    endfunction

    function void send_grid_word(int color, int gy, int gx, grid_word_t word);
      push(grid_header_beat(color, gy, gx, word, random));
      push(grid_payload_beat(0, word, random));
      push(grid_payload_beat(1, word, random));
    endfunction

    // Send every node of grid_words, in a shuffled order
    function void send_grid();
      int order [$];
      int swap;
      int other;
      for (int i = 0; i < GRID_WORDS; i++) begin
        order.push_back(i);
      end
      for (int i = GRID_WORDS - 1; i > 0; i--) begin
        other = random.range(0, i);
        swap = order[i];
        order[i] = order[other];
        order[other] = swap;
      end
      foreach (order[i]) begin
        int color;
        int gy;
        int gx;
        color = order[i] / (GRID_ROWS * GRID_COLUMNS);
        gy = (order[i] / GRID_COLUMNS) % GRID_ROWS;
        gx = order[i] % GRID_COLUMNS;
        send_grid_word(color, gy, gx, grid_words[color][gy][gx]);
      end
    endfunction

    function void make_grid(int leak_low, int leak_high, bit full_range);
      for (int c = 0; c < COLORS; c++) begin
        for (int gy = 0; gy < GRID_ROWS; gy++) begin
          for (int gx = 0; gx < GRID_COLUMNS; gx++) begin
            grid_words[c][gy][gx] = random_word(random, leak_low, leak_high, full_range);
          end
        end
      end
    endfunction

    // Images: 0 random, 1 flat, 2 random with many values at the rails
    function void make_image(ref int pixels [$], input int width, input int height, input int kind,
                                       input int level = 8000);
      pixels.delete();
      for (int i = 0; i < width * height; i++) begin
        case (kind)
          1: pixels.push_back(level);
          2: pixels.push_back(random.chance(20) ? (random.chance(50) ? 0 : 16383) : random.range(0, 16383));
          default: pixels.push_back(random.range(0, 16383));
        endcase
      end
    endfunction

    function void send_line(ref int pixels [$], input int width, input int y, input logic [1:0] first_flag,
                             input int beats = -1);
      int values [8];
      int count;
      count = (beats < 0) ? width / 8 : beats;
      for (int b = 0; b < count; b++) begin
        for (int i = 0; i < 8; i++) begin
          values[i] = pixels[y * width + 8 * b + i];
        end
        push(pixel_beat((b == 0) ? first_flag : FLAG_NEXT, values, random));
      end
    endfunction

    function void send_lines(ref int pixels [$], input int width, input int first, input int last);
      for (int y = first; y <= last; y++) begin
        send_line(pixels, width, y, (y == 0) ? FLAG_FRAME : FLAG_LINE);
      end
    endfunction

    function void send_frame(int width, int height, int kind = 0, int level = 8000);
      int pixels [$];
      make_image(pixels, width, height, kind, level);
      send_lines(pixels, width, 0, height - 1);
    endfunction
    // Every field ramps along gx, with a smaller step along gy
    function void make_ramp_grid();
      int color;
      int gy;
      int gx;
      for (int index = 0; index < GRID_WORDS; index++) begin
        color = index / (GRID_ROWS * GRID_COLUMNS);
        gy = (index / GRID_COLUMNS) % GRID_ROWS;
        gx = index % GRID_COLUMNS;
        for (int f = 0; f < FIELDS; f++) begin
          grid_words[color][gy][gx][8*f +: 8] = 8'(ramp_value(f, color, gy, gx));
        end
      end
    endfunction

    // Identity words whose offsets alone ramp
    function void make_offset_ramp_grid();
      int color;
      int gy;
      int gx;
      int value;
      for (int index = 0; index < GRID_WORDS; index++) begin
        color = index / (GRID_ROWS * GRID_COLUMNS);
        gy = (index / GRID_COLUMNS) % GRID_ROWS;
        gx = index % GRID_COLUMNS;
        grid_words[color][gy][gx] = identity_word();
        for (int k = 0; k < 4; k++) begin
          value = (((color + k) & 1) ? 1 : -1) * (-48 + 8 * gx) + 3 * gy + k;
          grid_words[color][gy][gx][8*(28 + k) +: 8] = 8'(value);
        end
      end
    endfunction
  endclass

  // Output scoreboard
  class bwx_scoreboard;
    bwx_model    model;
    string       name;
    int          errors;
    int          printed;

    bit          open;
    logic [63:0] status_word;
    int          quads_seen;
    bit          broken;
    bit          alive [$];
    int          frame_number;

    int          status_beats;
    int          quads_total;
    int          frames_checked;
    int          sum_bad_packets;
    int          sum_grid_dropped;
    int          sum_framing_errors;
    int          aborted_bits;

    bit          row_open;
    bit          row_armed;
    int          idle_run;
    longint      row_first_cycle;
    longint      last_ready_low;
    int          quad_row_width;
    int          full_width;
    int          min_rate;
    int          rows_measured;
    int          gap_errors;
    logic [63:0] seen_quads [$];
    logic [63:0] last_quads [$];
    bwx_frame    last_frame;

    function new(bwx_model model);
      this.model = model;
      errors = 0;
      printed = 0;
      quads_total = 0;
      frames_checked = 0;
      status_word = '0;
      quad_row_width = 1;
      row_first_cycle = 0;
      full_width = 4096;
      min_rate = 1000000;
      rows_measured = 0;
      gap_errors = 0;
      idle_run = 0;
      last_ready_low = -1000;
      last_frame = null;
      isp_reset();
    endfunction

    function void error(string text);
      errors++;
      if (printed < 20) begin
        $display("ERROR %s", text);
        printed++;
      end
    endfunction

    function void isp_reset();
      open = 1'b0;
      broken = 1'b0;
      quads_seen = 0;
      alive.delete();
      frame_number = 0;
      status_beats = 0;
      sum_bad_packets = 0;
      sum_grid_dropped = 0;
      sum_framing_errors = 0;
      aborted_bits = 0;
      row_open = 1'b0;
      row_armed = 1'b0;
    endfunction

    // Leading frames that this output frame may belong to
    function void start_candidates();
      alive.delete();
      for (int i = 0; i < model.frames.size(); i++) begin
        alive.push_back(1'b1);
        if (!model.frames[i].abortable) begin
          break;
        end
      end
    endfunction

    function bit fits(int index);
      bwx_frame frame;
      frame = model.frames[index];
      if (!alive[index]) begin
        return 1'b0;
      end
      if (frame.abortable) begin
        return (quads_seen % frame.quad_width()) == 0 && quads_seen <= frame.quads.size();
      end
      return frame.finished && quads_seen == frame.total_quads();
    endfunction

    // Match the finished output frame to its input frame
    function void close_frame(string reason);
      int chosen;
      bwx_frame frame;
      if (!open) begin
        return;
      end
      open = 1'b0;
      row_open = 1'b0;
      chosen = -1;
      for (int i = 0; i < alive.size(); i++) begin
        if (fits(i)) begin
          chosen = i;
          break;
        end
      end

      if (chosen < 0) begin
        if (!broken) begin
          if (model.frames.size() > 0) begin
            error($sformatf("%s: output frame %0d ends after %0d quads at %s, input frame %0d has %0d",
                            name, frame_number - 1, quads_seen, reason, model.frames[0].number,
                            model.frames[0].total_quads()));
          end else begin
            error($sformatf("%s: output frame %0d has no input frame", name, frame_number - 1));
          end
        end
        if (model.frames.size() > 0) begin
          void'(model.frames.pop_front());
        end
        return;
      end

      frame = model.frames[chosen];
      if (status_word[42] !== frame.settings.grid_en) begin
        error($sformatf("%s: status of frame %0d has GRID_EN %b, expected %b",
                        name, frame_number - 1, status_word[42], frame.settings.grid_en));
      end
      if (status_word[40] !== frame.grid_loaded) begin
        error($sformatf("%s: status of frame %0d has GRID_LOADED %b, expected %b",
                        name, frame_number - 1, status_word[40], frame.grid_loaded));
      end
      if (!broken) begin
        string note;
        note = (quads_seen < frame.total_quads()) ? " (aborted)" : "";
        frames_checked++;
        $display("  frame %0d (input %0d, %0dx%0d) checked: %0d quads%s", frame_number - 1, frame.number,
                 frame.settings.width, frame.settings.height, quads_seen, note);
      end
      last_frame = frame;
      last_quads = seen_quads;
      for (int i = 0; i <= chosen; i++) begin
        void'(model.frames.pop_front());
      end
    endfunction

    function void status_beat(logic [63:0] word);
      close_frame("a status beat");
      status_beats++;
      if (word[15:12] !== 4'b1110) begin
        error($sformatf("%s: status beat with flag and kind %b", name, word[15:12]));
      end
      if (word[11:0] !== 12'(frame_number)) begin
        error($sformatf("%s: status beat numbers frame %0d, expected %0d", name, word[11:0], frame_number % 4096));
      end
      if (word[63:43] !== '0) begin
        error($sformatf("%s: status beat has reserved bits %h", name, word[63:43]));
      end
      if (word[41] === 1'b1) begin
        aborted_bits++;
        if (model.aborts_possible == 0) begin
          error($sformatf("%s: status of frame %0d has ABORTED with no abort", name, frame_number));
        end
      end
      sum_bad_packets += word[23:16];
      sum_grid_dropped += word[31:24];
      sum_framing_errors += word[39:32];
      frame_number++;
      open = 1'b1;
      broken = 1'b0;
      quads_seen = 0;
      seen_quads.delete();
      status_word = word;
      start_candidates();
      if (alive.size() == 0) begin
        error($sformatf("%s: status beat %0d before any input frame", name, frame_number - 1));
        broken = 1'b1;
      end
    endfunction

    function void quad_beat(logic [63:0] word, longint cycle);
      bit any;
      int position;
      bwx_frame frame;
      quads_total++;
      if (!open) begin
        error($sformatf("%s: quad %h without a status beat", name, word));
        return;
      end

      // Keep the candidates whose next quad matches
      any = 1'b0;
      for (int i = 0; i < alive.size(); i++) begin
        if (alive[i]) begin
          frame = model.frames[i];
          if (quads_seen < frame.quads.size() && frame.quads[quads_seen] === word) begin
            any = 1'b1;
          end else begin
            alive[i] = 1'b0;
          end
        end
      end
      if (!any && !broken) begin
        broken = 1'b1;
        frame = model.frames[0];
        if (quads_seen < frame.quads.size()) begin
          error($sformatf("%s: frame %0d quad row %0d column %0d: expected %h, seen %h",
                          name, frame_number - 1, quads_seen / frame.quad_width(),
                          quads_seen % frame.quad_width(), frame.quads[quads_seen], word));
        end else begin
          error($sformatf("%s: frame %0d: quad %0d %h beyond the %0d expected",
                          name, frame_number - 1, quads_seen, word, frame.quads.size()));
        end
      end

      seen_quads.push_back(word);

      // Row timing, on the first input frame that still matches
      for (int i = 0; i < alive.size(); i++) begin
        if (alive[i] || i == alive.size() - 1) begin
          quad_row_width = model.frames[i].quad_width();
          break;
        end
      end
      if (alive.size() > 0) begin
        position = quads_seen % quad_row_width;
        if (position == 0) begin
          row_first_cycle = cycle;
          row_open = 1'b1;
          row_armed = (cycle - last_ready_low) > 20;
        end
        if (position == quad_row_width - 1) begin
          row_open = 1'b0;
          if (2 * quad_row_width == full_width) begin
            int rate;
            rate = int'((longint'(quad_row_width) * 1000) / (cycle - row_first_cycle + 1));
            rows_measured++;
            if (rate < min_rate) begin
              min_rate = rate;
            end
          end
        end
      end
      quads_seen++;
    endfunction

    // Sample the port once per isp_clk edge, before the beat itself
    function void clock(bit valid, bit ready, longint cycle);
      if (!ready) begin
        last_ready_low = cycle;
        row_armed = 1'b0;
      end
      // Allow the idle cycles between quads that a two-lane datapath needs
      if (valid) begin
        idle_run = 0;
      end else begin
        idle_run++;
      end
      if (row_open && row_armed && idle_run > 4 / LANES - 1) begin
        gap_errors++;
        row_armed = 1'b0;
        error($sformatf("%s: output paused inside a quad row at cycle %0d with out_ready high", name, cycle));
      end
    endfunction

    function void beat(logic [63:0] word, longint cycle);
      if (word[15:14] === FLAG_PACKET) begin
        status_beat(word);
      end else begin
        quad_beat(word, cycle);
      end
    endfunction

    // Compare the quad before each node crossing with the node quad of its color,
    // on a flat image whose offsets alone ramp
    function int check_offset_ramp(grid_word_t grid [COLORS][GRID_ROWS][GRID_COLUMNS], settings_t s, int level);
      int quad_width;
      int rows;
      int checked;
      int difference;
      int color;
      int expected;
      int spacing;
      logic [63:0] previous;
      logic [63:0] at_node;

      quad_width = s.width / 2;
      rows = s.height / 2;
      spacing = s.grid_sx;
      checked = 0;
      if (last_quads.size() != quad_width * rows) begin
        error($sformatf("%s: offset ramp frame has %0d quads", name, last_quads.size()));
        return 0;
      end
      for (int qy = 0; qy < rows; qy++) begin
        for (int gx = 1; gx <= 12 && gx * spacing + 1 < quad_width; gx++) begin
          for (int parity = 0; parity < 2; parity++) begin
            previous = last_quads[qy * quad_width + gx * spacing - 2 + parity];
            at_node = last_quads[qy * quad_width + gx * spacing + parity];
            color = color_of(s.cfa_phase, qy, parity);
            for (int k = 0; k < 4; k++) begin
              difference = int'(previous[16*k +: 14]) - int'(at_node[16*k +: 14]);
              if (difference > 4 || difference < -4) begin
                error($sformatf("%s: quad row %0d column %0d subpixel %0d is %0d LSB from node column %0d",
                                name, qy, gx * spacing - 2 + parity, k, difference, gx));
              end

              // Quad rows on a node row show the node's offset exactly
              if (qy % s.grid_sy == 0) begin
                expected = level + 4 * field_of(grid[color][qy / s.grid_sy][gx], 28 + k);
                if (int'(at_node[16*k +: 14]) != expected) begin
                  error($sformatf("%s: node quad row %0d column %0d subpixel %0d is %0d, node gives %0d",
                                  name, qy, gx * spacing + parity, k, at_node[16*k +: 14], expected));
                end
              end
              checked++;
            end
          end
        end
      end
      return checked;
    endfunction

    // True once every expected quad has been seen
    function bit drained();
      int last;
      if (model.frames.size() == 0) begin
        return 1'b1;
      end
      last = model.frames.size() - 1;
      if (open && alive.size() == model.frames.size() && alive[last] && model.frames[last].finished
          && !model.frames[last].abortable && quads_seen == model.frames[last].total_quads()) begin
        return 1'b1;
      end
      return 1'b0;
    endfunction
  endclass

endpackage
