// Bronzewing-XTC reference model

package bwx_model_pkg;

  localparam int LANES = 2;

  localparam int GRID_ROWS    = 9;
  localparam int GRID_COLUMNS = 13;
  localparam int COLORS       = 4;
  localparam int FIELDS       = 32;
  localparam int GRID_WORDS   = GRID_ROWS * GRID_COLUMNS * COLORS;

  // Flag codes
  localparam logic [1:0] FLAG_NEXT   = 2'b00;
  localparam logic [1:0] FLAG_LINE   = 2'b01;
  localparam logic [1:0] FLAG_FRAME  = 2'b10;
  localparam logic [1:0] FLAG_PACKET = 2'b11;

  // Packet kinds
  localparam logic [1:0] KIND_REGISTER = 2'b00;
  localparam logic [1:0] KIND_GRID     = 2'b01;
  localparam logic [1:0] KIND_RESERVED = 2'b10;
  localparam logic [1:0] KIND_PAYLOAD  = 2'b11;

  // Register addresses
  localparam int ADDR_CTRL      = 12'h000;
  localparam int ADDR_WIDTH     = 12'h001;
  localparam int ADDR_HEIGHT    = 12'h002;
  localparam int ADDR_CFA_PHASE = 12'h003;
  localparam int ADDR_GRID_SX   = 12'h004;
  localparam int ADDR_GRID_SY   = 12'h005;
  localparam int ADDR_GRID_RX   = 12'h006;
  localparam int ADDR_GRID_RY   = 12'h007;

  typedef logic [255:0] grid_word_t;

  typedef struct {
    bit grid_en;
    int width;
    int height;
    int cfa_phase;
    int grid_sx;
    int grid_sy;
    int grid_rx;
    int grid_ry;
  } settings_t;

  // Reset values of the register table
  function automatic settings_t reset_settings();
    settings_t s;
    s.grid_en   = 1'b0;
    s.width     = 4096;
    s.height    = 3072;
    s.cfa_phase = 0;
    s.grid_sx   = 172;
    s.grid_sy   = 192;
    s.grid_rx   = 762;
    s.grid_ry   = 341;
    return s;
  endfunction

  // Reciprocals as firmware writes them
  function automatic int reciprocal_x(int grid_sx);
    return (65536 + grid_sx / 4) / (grid_sx / 2);
  endfunction

  function automatic int reciprocal_y(int grid_sy);
    return (65536 + grid_sy / 2) / grid_sy;
  endfunction

  function automatic int field_of(grid_word_t word, int f);
    logic signed [7:0] value;
    value = word[8*f +: 8];
    return int'(value);
  endfunction

  function automatic grid_word_t set_field(grid_word_t word, int f, int value);
    grid_word_t result;
    result = word;
    result[8*f +: 8] = value[7:0];
    return result;
  endfunction

  function automatic grid_word_t identity_word();
    grid_word_t word;
    word = '0;
    for (int k = 0; k < 4; k++) begin
      word[8*(4*k+k) +: 8] = 8'd64;
    end
    return word;
  endfunction

  function automatic int color_of(int cfa_phase, int qy, int qx);
    int cx;
    int cy;
    cx = (qx & 1) ^ (cfa_phase & 1);
    cy = (qy & 1) ^ ((cfa_phase >> 1) & 1);
    return 2 * cy + cx;
  endfunction

  // Arithmetic shift right
  function automatic longint asr(longint value, int amount);
    return value >>> amount;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  // Wrap to the 24-bit accumulator
  function automatic longint wrap24(longint value);
    logic signed [23:0] narrow;
    narrow = value[23:0];
    return longint'(narrow);
  endfunction

  // Correct one quad with its coefficients (each C/16 of a field LSB)
  function automatic logic [63:0] correct_quad(
    int p[4],
    int n[4][2],
    int coef[FIELDS],
    logic [1:0] flag
  );
    longint leak;
    longint q[4];
    longint s;
    longint gain;
    longint value;
    logic [63:0] word;

    for (int j = 0; j < 4; j++) begin
      leak = asr(longint'(coef[16 + 2*j]) * n[j][0] + longint'(coef[16 + 2*j + 1]) * n[j][1] + 8192, 14);
      q[j] = p[j] - leak;
    end

    word = '0;
    for (int k = 0; k < 4; k++) begin
      s = 512;
      for (int j = 0; j < 4; j++) begin
        s += longint'(coef[4*k + j]) * q[j];
      end
      s = asr(s, 10);
      gain = 4096 + coef[24 + k];
      value = asr(gain * s + longint'(coef[28 + k]) * 1024 + 2048, 12);
      word[16*k +: 14] = 14'(clamp(value, 0, 16383));
    end
    word[15:14] = flag;
    return word;
  endfunction

  // Expected output of one input frame
  class bwx_frame;
    int         number;
    settings_t  settings;
    grid_word_t grid [COLORS][GRID_ROWS][GRID_COLUMNS];
    bit         grid_loaded;
    bit         abortable;
    bit         finished;
    int         lines_done;
    int         rows_ready;
    int         pixels [$];
    logic [63:0] quads [$];
    int         cross_error_max;
    int         cross_count;

    function new(int number, settings_t settings);
      this.number = number;
      this.settings = settings;
      grid_loaded = 1'b0;
      abortable = 1'b0;
      finished = 1'b0;
      lines_done = 0;
      rows_ready = 0;
      cross_error_max = 0;
      cross_count = 0;
    endfunction

    function int quad_width();
      return settings.width / 2;
    endfunction

    function int quad_height();
      return settings.height / 2;
    endfunction

    function int total_quads();
      return quad_width() * quad_height();
    endfunction

    function int pixel(int y, int x);
      y = int'(clamp(y, 0, settings.height - 1));
      x = int'(clamp(x, 0, settings.width - 1));
      return pixels[y * settings.width + x];
    endfunction

    function grid_word_t node(int color, int gy, int gx);
      if (!settings.grid_en) begin
        return identity_word();
      end
      return grid[color][gy][gx];
    endfunction

    // Compute one quad row, interpolating the grid as the hardware does
    function void compute_row(int qy);
      int gy;
      int gy1;
      int ry;
      longint wy;
      int quad_columns;
      longint v [2][GRID_COLUMNS][FIELDS];
      longint step [2][GRID_COLUMNS][FIELDS];
      longint acc [2][FIELDS];
      int coef [FIELDS];
      int p [4];
      int n [4][2];
      logic [1:0] flag;
      int color;
      int gx;
      int gx1;
      int u;
      int parity;
      int f0;
      int f1;
      int y0;
      int x0;

      quad_columns = quad_width();

      // Vertical position
      gy = qy / settings.grid_sy;
      if (gy <= 8) begin
        ry = qy - gy * settings.grid_sy;
      end else begin
        gy = 8;
        ry = 0;
      end
      wy = asr(longint'(ry) * settings.grid_ry, 8);
      gy1 = (gy + 1 > 8) ? 8 : gy + 1;

      // Node columns and steps for both colors of the row
      for (int side = 0; side < 2; side++) begin
        color = color_of(settings.cfa_phase, qy, side);
        for (int column = 0; column < GRID_COLUMNS; column++) begin
          for (int f = 0; f < FIELDS; f++) begin
            f0 = field_of(node(color, gy, column), f);
            f1 = field_of(node(color, gy1, column), f);
            v[side][column][f] = longint'(f0) * 256 + longint'(f1 - f0) * wy;
          end
        end
        for (int column = 0; column < GRID_COLUMNS; column++) begin
          gx1 = (column + 1 > 12) ? 12 : column + 1;
          for (int f = 0; f < FIELDS; f++) begin
            step[side][column][f] = asr((v[side][gx1][f] - v[side][column][f]) * settings.grid_rx, 8);
          end
        end
        for (int f = 0; f < FIELDS; f++) begin
          acc[side][f] = 0;
        end
      end

      // Quads along the row
      for (int qx = 0; qx < quad_columns; qx++) begin
        parity = qx & 1;
        gx = qx / settings.grid_sx;
        if (gx > 12) begin
          gx = 12;
        end
        u = qx - gx * settings.grid_sx;

        // Record how far the accumulator is from the node it reloads to
        if (u <= 1 && qx >= 2) begin
          for (int f = 0; f < FIELDS; f++) begin
            int error;
            error = int'(asr(acc[parity][f], 12) - asr(v[parity][gx][f] * 256, 12));
            if (error < 0) begin
              error = -error;
            end
            if (error > cross_error_max) begin
              cross_error_max = error;
            end
          end
          cross_count++;
        end

        for (int f = 0; f < FIELDS; f++) begin
          if (u <= 1) begin
            acc[parity][f] = v[parity][gx][f] * 256;
          end else begin
            acc[parity][f] = wrap24(acc[parity][f] + step[parity][gx][f]);
          end
          coef[f] = int'(clamp(asr(acc[parity][f], 12), -2048, 2047));
        end

        // Window with clamped neighbors
        y0 = 2 * qy;
        x0 = 2 * qx;
        p[0] = pixel(y0, x0);
        p[1] = pixel(y0, x0 + 1);
        p[2] = pixel(y0 + 1, x0);
        p[3] = pixel(y0 + 1, x0 + 1);
        n[0][0] = pixel(y0 - 1, x0);
        n[0][1] = pixel(y0, x0 - 1);
        n[1][0] = pixel(y0 - 1, x0 + 1);
        n[1][1] = pixel(y0, x0 + 2);
        n[2][0] = pixel(y0 + 2, x0);
        n[2][1] = pixel(y0 + 1, x0 - 1);
        n[3][0] = pixel(y0 + 2, x0 + 1);
        n[3][1] = pixel(y0 + 1, x0 + 2);

        if (qx != 0) begin
          flag = FLAG_NEXT;
        end else if (qy == 0) begin
          flag = FLAG_FRAME;
        end else begin
          flag = FLAG_LINE;
        end
        quads.push_back(correct_quad(p, n, coef, flag));
      end
    endfunction

    // Compute every row whose lines are complete
    function void advance_rows();
      int needed;
      while (rows_ready < quad_height()) begin
        needed = 2 * rows_ready + 2;
        if (needed > settings.height - 1) begin
          needed = settings.height - 1;
        end
        if (needed >= lines_done) begin
          break;
        end
        compute_row(rows_ready);
        rows_ready++;
      end
    endfunction
  endclass

  // Input decoding, registers, grid and expected events
  class bwx_model;
    settings_t  shadow;
    grid_word_t grid [COLORS][GRID_ROWS][GRID_COLUMNS];
    bit         grid_written [COLORS][GRID_ROWS][GRID_COLUMNS];
    bit         grid_loaded;

    // Splitter state
    bit         frame_active;
    bit         line_active;
    int         line_beats;
    int         line_pixels [$];
    bwx_frame   current;
    int         grid_state;
    grid_word_t grid_pending;
    int         grid_color;
    int         grid_gy;
    int         grid_gx;
    int         frames_started;
    int         beats_since_frame_end;
    int         frame_beats;
    bwx_frame   last_finished;

    // Expected events since the ISP reset
    int         bad_packets;
    int         grid_dropped;
    int         framing_errors;
    int         aborts_certain;
    int         aborts_possible;
    int         grid_applied;

    // Frames in input order, waiting for the output
    bwx_frame   frames [$];

    function new();
      for (int c = 0; c < COLORS; c++) begin
        for (int gy = 0; gy < GRID_ROWS; gy++) begin
          for (int gx = 0; gx < GRID_COLUMNS; gx++) begin
            grid[c][gy][gx] = '0;
            grid_written[c][gy][gx] = 1'b0;
          end
        end
      end
      isp_reset();
    endfunction

    // ISP reset clears configuration, counters and every beat in flight
    function void isp_reset();
      shadow = reset_settings();
      grid_loaded = 1'b0;
      frame_active = 1'b0;
      line_active = 1'b0;
      line_beats = 0;
      line_pixels.delete();
      current = null;
      last_finished = null;
      grid_state = 0;
      frames_started = 0;
      beats_since_frame_end = 1000;
      frame_beats = 0;
      bad_packets = 0;
      grid_dropped = 0;
      framing_errors = 0;
      aborts_certain = 0;
      aborts_possible = 0;
      grid_applied = 0;
      frames.delete();
    endfunction

    // The rx reset drops the partial packet and aborts the frame in progress.
    // Up to a FIFO's depth of the latest beats may be lost with it, so a frame
    // that ended within that window may be cut short too.
    function void rx_reset();
      grid_state = 0;
      if (frame_active) begin
        abort_frame(frame_beats > 24);
      end
      if (last_finished != null && beats_since_frame_end <= 24) begin
        last_finished.abortable = 1'b1;
        aborts_possible++;
      end
    endfunction

    function bit grid_complete();
      for (int c = 0; c < COLORS; c++) begin
        for (int gy = 0; gy < GRID_ROWS; gy++) begin
          for (int gx = 0; gx < GRID_COLUMNS; gx++) begin
            if (!grid_written[c][gy][gx]) begin
              return 1'b0;
            end
          end
        end
      end
      return 1'b1;
    endfunction

    function void write_register(int address, int data);
      case (address)
        ADDR_CTRL:      shadow.grid_en   = data[0];
        ADDR_WIDTH:     shadow.width     = data & 16'h1fff;
        ADDR_HEIGHT:    shadow.height    = data & 16'hffff;
        ADDR_CFA_PHASE: shadow.cfa_phase = data & 16'h0003;
        ADDR_GRID_SX:   shadow.grid_sx   = data & 16'h0fff;
        ADDR_GRID_SY:   shadow.grid_sy   = data & 16'h0fff;
        ADDR_GRID_RX:   shadow.grid_rx   = data & 16'h0fff;
        ADDR_GRID_RY:   shadow.grid_ry   = data & 16'hffff;
        default:        bad_packets++;
      endcase
    endfunction

    function void abort_frame(bit certain);
      current.abortable = 1'b1;
      current.finished = 1'b1;
      if (certain) begin
        aborts_certain++;
      end
      aborts_possible++;

      // A frame with no complete row never reaches the output
      if (current.rows_ready == 0) begin
        void'(frames.pop_back());
      end
      frame_active = 1'b0;
      line_active = 1'b0;
      line_pixels.delete();
      current = null;
    endfunction

    function void start_frame();
      current = new(frames_started, shadow);
      current.grid = grid;
      current.grid_loaded = grid_loaded;
      if (shadow.grid_en && !grid_complete()) begin
        $display("WARNING model: frame %0d uses grid nodes that were never written", frames_started);
      end
      frames_started++;
      frame_beats = 0;
      frames.push_back(current);
      frame_active = 1'b1;
      line_active = 1'b0;
    endfunction

    function void complete_line();
      foreach (line_pixels[i]) begin
        current.pixels.push_back(line_pixels[i]);
      end
      line_pixels.delete();
      line_active = 1'b0;
      current.lines_done++;
      current.advance_rows();
      if (current.lines_done == current.settings.height) begin
        current.finished = 1'b1;
        last_finished = current;
        beats_since_frame_end = 0;
        frame_active = 1'b0;
        current = null;
      end
    endfunction

    function void pixel_beat(logic [127:0] beat);
      for (int i = 0; i < 8; i++) begin
        line_pixels.push_back(int'(beat[16*i +: 14]));
      end
      line_beats++;
      if (line_beats == current.settings.width / 8) begin
        complete_line();
      end
    endfunction

    function void packet_beat(logic [127:0] beat);
      logic [1:0] kind;
      kind = beat[13:12];

      // A grid write cut short is dropped before its cutter is decoded
      if (grid_state != 0 && kind != KIND_PAYLOAD) begin
        bad_packets++;
        grid_state = 0;
      end

      case (kind)
        KIND_REGISTER: begin
          write_register(int'(beat[11:0]), int'(beat[31:16]));
        end
        KIND_GRID: begin
          grid_color = int'(beat[11:10]);
          grid_gy = int'(beat[9:6]);
          grid_gx = int'(beat[5:2]);
          grid_pending = '0;
          grid_pending[111:0] = beat[127:16];
          grid_state = 1;
        end
        KIND_PAYLOAD: begin
          if (grid_state == 1) begin
            grid_pending[223:112] = beat[127:16];
            grid_state = 2;
          end else if (grid_state == 2) begin
            grid_pending[255:224] = beat[47:16];
            grid_state = 0;
              if (grid_gy > 8 || grid_gx > 12) begin
              bad_packets++;
            end else if (frame_active) begin
              grid_dropped++;
            end else begin
              grid[grid_color][grid_gy][grid_gx] = grid_pending;
              grid_written[grid_color][grid_gy][grid_gx] = 1'b1;
              grid_loaded = 1'b1;
              grid_applied++;
            end
          end else begin
            bad_packets++;
          end
        end
        default: begin
          bad_packets++;
        end
      endcase
    endfunction

    // Decode one beat accepted at the rx port
    function void accept(logic [127:0] beat);
      logic [1:0] code;
      code = beat[15:14];
      if (beats_since_frame_end < 1000) begin
        beats_since_frame_end++;
      end
      frame_beats++;

      if (code == FLAG_PACKET) begin
        packet_beat(beat);
        return;
      end

      if (grid_state != 0) begin
        bad_packets++;
        grid_state = 0;
      end

      case (code)
        FLAG_FRAME: begin
          if (frame_active) begin
            abort_frame(1'b1);
          end
          start_frame();
          line_active = 1'b1;
          line_beats = 0;
          pixel_beat(beat);
        end
        FLAG_LINE: begin
          if (line_active) begin
            abort_frame(1'b1);
            framing_errors++;
          end else if (!frame_active) begin
            framing_errors++;
          end else begin
            line_active = 1'b1;
            line_beats = 0;
            pixel_beat(beat);
          end
        end
        default: begin
          if (line_active) begin
            pixel_beat(beat);
          end else begin
            framing_errors++;
          end
        end
      endcase
    endfunction
  endclass

endpackage
