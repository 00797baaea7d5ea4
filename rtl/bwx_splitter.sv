// Stream splitter

module bwx_splitter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rx_rst_n,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         in_ready,

  output logic         reg_wr_en,
  output logic [11:0]  reg_wr_addr,
  output logic [15:0]  reg_wr_data,
  output logic         settings_in_copy,
  output logic         settings_in_cancel,
  input  logic         settings_in_pending,
  input  logic [12:0]  in_width,
  input  logic [15:0]  in_height,

  output logic         ev_bad_packet,
  output logic         ev_grid_dropped,
  output logic         ev_framing,
  output logic         ev_abort,
  output logic         ev_grid_applied,

  input  logic         lb_wr_ready,
  output logic         lb_wr_en,
  output logic [8:0]   lb_wr_group,
  output logic [127:0] lb_wr_data,
  output logic         lb_line_push,
  output logic         lb_line_first,
  output logic         lb_line_drop,
  output logic         frame_parity,
  output logic         frame_abort,

  output logic         grid_wr_en,
  output logic         grid_wr_sel,
  output logic [7:0]   grid_wr_addr,
  output logic [255:0] grid_wr_data,

  input  logic         pipe_idle
);

  // Wait this many cycles after a line push or an abort before trusting lb_wr_ready and
  // pipe_idle. Both pass through a register here and may be registered at their source too.
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  localparam logic [1:0] PACKET_IDLE    = 2'd0;
  localparam logic [1:0] PACKET_HEADER  = 2'd1;
  localparam logic [1:0] PACKET_PAYLOAD = 2'd2;

  // Hold the head beat
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_take;
  logic         head_load;

  assign in_ready = !head_valid || head_take;
  assign head_load = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || !rx_rst_n) begin
      head_valid <= 1'b0;
    end else if (in_ready) begin
      head_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= in_data;
    end
  end

  // Sample the status of the line ring and the pipe
  logic lb_ready_q;
  logic pipe_idle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lb_ready_q <= 1'b0;
      pipe_idle_q <= 1'b0;
    end else begin
      lb_ready_q <= lb_wr_ready;
      pipe_idle_q <= pipe_idle;
    end
  end

  // Convert the frame settings to line units
  // The input-side settings change only in reset and on a copy, so the conversion loads in the cycle after each.
  logic        settings_loaded;
  logic        settings_compared;
  logic [8:0]  last_group;
  logic [15:0] last_line;

  always_ff @(posedge clk) begin
    settings_loaded <= !rst_n || settings_in_copy;
    settings_compared <= settings_loaded;
  end

  always_ff @(posedge clk) begin
    if (settings_loaded) begin
      last_group <= 9'(in_width[12:3] - 10'd1);
      last_line <= in_height - 16'd1;
    end
  end

  logic        frame_active;
  logic        line_active;
  logic        lines_pushed;
  logic [8:0]  group_count;
  logic [15:0] line_count;
  logic        on_last_line;
  logic        hold;
  logic [2:0]  settle;
  logic [1:0]  packet_state;
  logic        header_bad;
  logic        parity;

  // Split the head beat into fields
  logic [1:0]  head_code;
  logic [1:0]  head_kind;
  logic [11:0] head_address;
  logic        head_packet;
  logic        head_payload;
  logic        address_ok;

  assign head_code = head_data[15:14];
  assign head_kind = head_data[13:12];
  assign head_address = head_data[11:0];
  assign head_packet = head_code == 2'b11;
  assign head_payload = head_packet && head_kind == 2'b11;
  assign address_ok = head_address[11:3] == '0;

  // Decode one action per cycle
  logic settled;
  logic converting;
  logic line_start_ok;
  logic serving;
  logic packet_cut;
  logic decode;

  logic reg_write;
  logic header;
  logic reserved;
  logic payload_orphan;
  logic payload_first;
  logic payload_last;
  logic grid_bad;
  logic grid_dropped;
  logic grid_apply;

  logic line_beat;
  logic stray_beat;
  logic line_cut;
  logic line_open;
  logic frame_cut;
  logic frame_open;

  logic abort;
  logic line_drop;
  logic write;
  logic [8:0] write_group;
  logic push;
  logic frame_end;

  assign settled = settle == '0;
  assign line_start_ok = settled && lb_ready_q;

  // Decode nothing from a frame start beat until the frame's line units and last-line compare have loaded, because
  // until then they still hold the previous frame's settings
  assign converting = settings_in_copy || settings_loaded || settings_compared;
  assign serving = head_valid && rx_rst_n && !hold && !converting;
  assign packet_cut = serving && packet_state != PACKET_IDLE && !head_payload;
  assign decode = serving && !packet_cut;

  // Classify packet beats
  assign reg_write = decode && head_packet && head_kind == 2'b00;
  assign header = decode && head_packet && head_kind == 2'b01;
  assign reserved = decode && head_packet && head_kind == 2'b10;
  assign payload_orphan = decode && head_payload && packet_state == PACKET_IDLE;
  assign payload_first = decode && head_payload && packet_state == PACKET_HEADER;
  assign payload_last = decode && head_payload && packet_state == PACKET_PAYLOAD;
  assign grid_bad = payload_last && header_bad;
  assign grid_dropped = payload_last && !header_bad && frame_active;
  assign grid_apply = payload_last && !header_bad && !frame_active && settled && pipe_idle_q;

  // Classify pixel beats
  assign line_beat = decode && head_code == 2'b00 && line_active;
  assign stray_beat = decode && ((head_code == 2'b00 && !line_active) || (head_code == 2'b01 && !frame_active));
  assign line_cut = decode && head_code == 2'b01 && line_active;
  assign line_open = decode && head_code == 2'b01 && frame_active && !line_active && line_start_ok;
  assign frame_cut = decode && head_code == 2'b10 && frame_active;
  assign frame_open = decode && head_code == 2'b10 && !frame_active && !settings_in_pending && line_start_ok;

  // Leave a cutting beat at the head, to be decoded again once the cut is handled
  assign head_take = reg_write || header || reserved || payload_orphan || payload_first ||
                     grid_bad || grid_dropped || grid_apply ||
                     line_beat || stray_beat || line_open || frame_open;

  // Derive line writes and frame events
  assign abort = frame_active && (!rx_rst_n || line_cut || frame_cut);
  assign line_drop = line_active && abort;
  assign write = line_beat || line_open || frame_open;
  assign write_group = line_beat ? group_count : 9'd0;
  assign push = line_beat && group_count == last_group;
  assign frame_end = push && on_last_line;

  // Track frame and line state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      line_active <= 1'b0;
      lines_pushed <= 1'b0;
      parity <= 1'b0;
      hold <= 1'b0;
      settle <= '0;
    end else begin
      if (frame_open) begin
        frame_active <= 1'b1;
        parity <= !parity;
      end else if (abort || frame_end) begin
        frame_active <= 1'b0;
      end

      if (line_open || frame_open) begin
        line_active <= 1'b1;
      end else if (push || line_drop) begin
        line_active <= 1'b0;
      end

      if (frame_open) begin
        lines_pushed <= 1'b0;
      end else if (push) begin
        lines_pushed <= 1'b1;
      end

      if (frame_end) begin
        hold <= 1'b1;
      end else if (settled && pipe_idle_q) begin
        hold <= 1'b0;
      end

      if (push || abort) begin
        settle <= SETTLE_CYCLES;
      end else if (!settled) begin
        settle <= settle - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      group_count <= write_group + 9'd1;
    end

    if (frame_open) begin
      line_count <= '0;
    end else if (push) begin
      line_count <= line_count + 16'd1;
    end

    on_last_line <= line_count == last_line;
  end

  // Gather grid packets
  logic [7:0]   grid_word;
  logic [223:0] grid_gather;
  logic [31:0]  grid_tail;
  logic         grid_select;
  logic [7:0]   grid_address;
  logic [1:0]   head_color;
  logic [3:0]   head_gy;
  logic [3:0]   head_gx;

  assign head_color = head_address[11:10];
  assign head_gy = head_address[9:6];
  assign head_gx = head_address[5:2];

  // Map greens to macro 0 and red and blue to macro 1, with Gb and B in the upper half
  assign grid_word = {4'd0, head_gy} * 8'd13 + {4'd0, head_gx} + (head_color[1] ? 8'd117 : 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_state <= PACKET_IDLE;
    end else if (!rx_rst_n || packet_cut) begin
      packet_state <= PACKET_IDLE;
    end else if (header) begin
      packet_state <= PACKET_HEADER;
    end else if (payload_first) begin
      packet_state <= PACKET_PAYLOAD;
    end else if (grid_bad || grid_dropped || grid_apply) begin
      packet_state <= PACKET_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      header_bad <= head_gy > 4'd8 || head_gx > 4'd12;
      grid_select <= head_color == 2'd1 || head_color == 2'd2;
      grid_address <= grid_word;
      grid_gather[111:0] <= head_data[127:16];
    end

    if (payload_first) begin
      grid_gather[223:112] <= head_data[127:16];
    end

    if (grid_apply) begin
      grid_tail <= head_data[47:16];
    end
  end

  assign grid_wr_sel = grid_select;
  assign grid_wr_addr = grid_address;
  assign grid_wr_data = {grid_tail, grid_gather};

  // Register the outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lb_wr_en <= 1'b0;
      lb_line_push <= 1'b0;
      lb_line_first <= 1'b0;
      lb_line_drop <= 1'b0;
      frame_abort <= 1'b0;
      settings_in_copy <= 1'b0;
      settings_in_cancel <= 1'b0;
      reg_wr_en <= 1'b0;
      grid_wr_en <= 1'b0;
      ev_bad_packet <= 1'b0;
      ev_grid_dropped <= 1'b0;
      ev_framing <= 1'b0;
      ev_abort <= 1'b0;
      ev_grid_applied <= 1'b0;
    end else begin
      lb_wr_en <= write;
      lb_line_push <= push;
      lb_line_first <= !lines_pushed;
      lb_line_drop <= line_drop;
      frame_abort <= abort && lines_pushed;
      settings_in_copy <= frame_open;
      settings_in_cancel <= abort && !lines_pushed;
      reg_wr_en <= reg_write && address_ok;
      grid_wr_en <= grid_apply;
      ev_bad_packet <= packet_cut || reserved || payload_orphan || grid_bad || (reg_write && !address_ok);
      ev_grid_dropped <= grid_dropped;
      ev_framing <= stray_beat;
      ev_abort <= abort;
      ev_grid_applied <= grid_apply;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      lb_wr_group <= write_group;
      lb_wr_data <= head_data;
    end

    if (reg_write) begin
      reg_wr_addr <= head_address;
      reg_wr_data <= head_data[31:16];
    end
  end

  assign frame_parity = parity;

endmodule
