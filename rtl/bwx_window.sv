// Quad window and issue control

module bwx_window #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  settings_pending,
  output logic                  settings_copy,
  input  logic [12:0]           width,
  input  logic [15:0]           height,
  input  logic                  frame_abort,
  input  logic                  abort_parity,
  output logic                  lb_rd_en,
  output logic [3:0][2:0]       lb_rd_buf,
  output logic [8:0]            lb_rd_group,
  input  logic [3:0][127:0]     lb_rd_data,
  output logic                  lb_release,
  input  logic [2:0]            lb_count,
  input  logic [2:0]            lb_tail,
  input  logic [5:0]            lb_first,
  input  logic [5:0]            lb_parity,
  output logic                  coef_row_start,
  output logic                  coef_row_first,
  input  logic                  coef_row_ready,
  output logic                  coef_issue,
  output logic [10:0]           coef_qx,
  input  logic                  credit_return,
  output logic                  win_valid,
  output logic                  win_status,
  output logic [1:0]            win_flag,
  output logic [3:0][13:0]      win_p,
  output logic [3:0][1:0][13:0] win_n,
  output logic                  idle
);

  localparam int CREDITS = 20;

  typedef enum logic [2:0] {
    IDLE,
    START,
    WAIT_ROW,
    PREPARE,
    TOKEN,
    STREAM,
    ROW_END,
    FLUSH
  } state_t;

  state_t          state;
  logic            frame_parity;
  logic            first_line_held;
  logic [1:0][1:0] aborts;
  logic [1:0]      settle;

  // Ring view, one cycle behind the line buffers
  logic            tail_present;
  logic            tail_first;
  logic            tail_parity;
  logic [3:0][2:0] ring_buffer;
  logic [3:0][2:0] ring_buffer_next;
  logic [3:0]      member;
  logic [3:0]      member_next;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [3:0] position;
      position            = {1'b0, lb_tail} + 4'(i);
      ring_buffer_next[i] = (position >= 4'd6) ? 3'(position - 4'd6) : position[2:0];
      member_next[i]      = (lb_count > 3'(i))
                            && (lb_parity[ring_buffer_next[i]] == frame_parity)
                            && (!lb_first[ring_buffer_next[i]] || (i == 0 && first_line_held));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_present <= 1'b0;
      tail_first   <= 1'b0;
      tail_parity  <= 1'b0;
      ring_buffer  <= '0;
      member       <= '0;
    end else begin
      tail_present <= lb_count != 3'd0;
      tail_first   <= lb_first[lb_tail];
      tail_parity  <= lb_parity[lb_tail];
      ring_buffer  <= ring_buffer_next;
      member       <= member_next;
    end
  end

  // Frame geometry
  // A frame of one to three lines is one quad row, first and last at once, that reads those lines alone. Without
  // this the row would wait for lines that never come, and the pipe would never go idle.
  logic [10:0] penultimate_qx;
  logic [8:0]  last_group;
  logic [14:0] penultimate_row;
  logic        single_row;
  logic [1:0]  single_lines;

  always_ff @(posedge clk) begin
    if (state == START) begin
      penultimate_qx  <= 11'(width[12:1] - 12'd2);
      last_group      <= 9'(width[12:3] - 10'd1);
      penultimate_row <= height[15:1] - 15'd2;
      single_row      <= height[15:2] == '0 && height[1:0] != 2'd0;
      single_lines    <= height[1:0];
    end
  end

  // Credits
  logic [4:0] credits;
  logic       credit_free;
  logic       gap;
  logic       fire;
  logic       token_fire;
  logic [4:0] credits_next;

  assign fire       = (state == STREAM) && credit_free && !gap;
  assign token_fire = (state == TOKEN) && credit_free;

  always_comb begin
    credits_next = credits;
    if ((fire || token_fire) && !credit_return) begin
      credits_next = credits - 5'd1;
    end else if (credit_return && !(fire || token_fire)) begin
      credits_next = credits + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits     <= 5'(CREDITS);
      credit_free <= 1'b1;
      gap         <= 1'b0;
    end else begin
      credits     <= credits_next;
      credit_free <= credits_next != 5'd0;
      gap         <= (LANES == 2) && (fire || token_fire);
    end
  end

  // Row and quad position
  logic [14:0] row;
  logic        row_first;
  logic        row_last;
  logic [10:0] qx;
  logic        qx_first;
  logic        qx_last;
  logic [1:0]  release_left;
  logic [1:0]  prepare_count;
  logic [8:0]  read_group;
  logic        reads_left;
  logic        read_shift;
  logic        row_lines_ready;

  always_comb begin
    if (single_row) begin
      row_lines_ready = member[0] && (single_lines < 2'd2 || member[1]) && (single_lines < 2'd3 || member[2]);
    end else if (row_first || row_last) begin
      row_lines_ready = &member[2:0];
    end else begin
      row_lines_ready = &member;
    end
  end

  // Abort arrivals and completions per parity
  logic [1:0] abort_in;
  logic [1:0] abort_done;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      abort_in[p]   = frame_abort && abort_parity == 1'(p);
      abort_done[p] = frame_parity == 1'(p) && state == FLUSH && settle == 2'd0 && !member[0];
    end
  end

  // Control sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= IDLE;
      frame_parity    <= 1'b0;
      first_line_held <= 1'b0;
      aborts          <= '0;
      settle          <= '0;
      settings_copy   <= 1'b0;
      coef_row_start  <= 1'b0;
      coef_row_first  <= 1'b0;
      lb_release      <= 1'b0;
      lb_rd_en        <= 1'b0;
      lb_rd_buf       <= '0;
      lb_rd_group     <= '0;
      read_shift      <= 1'b0;
      read_group      <= '0;
      reads_left      <= 1'b0;
      row             <= '0;
      row_first       <= 1'b0;
      row_last        <= 1'b0;
      qx              <= '0;
      qx_first        <= 1'b0;
      qx_last         <= 1'b0;
      release_left    <= '0;
      prepare_count   <= '0;
    end else begin
      settings_copy  <= 1'b0;
      coef_row_start <= 1'b0;
      lb_release     <= 1'b0;
      lb_rd_en       <= 1'b0;
      read_shift     <= 1'b0;

      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end

      case (state)
        // Drop stray lines, or take the next frame's settings
        IDLE: begin
          if (settle == 2'd0 && tail_present) begin
            if (!tail_first) begin
              lb_release <= 1'b1;
              settle     <= 2'd2;
            end else if (settings_pending) begin
              settings_copy   <= 1'b1;
              frame_parity    <= tail_parity;
              first_line_held <= 1'b1;
              settle          <= 2'd2;
              state           <= START;
            end
          end
        end

        START: begin
          if (settle == 2'd0) begin
            row       <= '0;
            row_first <= 1'b1;
            row_last  <= single_row;
            state     <= WAIT_ROW;
          end
        end

        // Start the row once its lines are in the ring
        WAIT_ROW: begin
          if (settle == 2'd0) begin
            if (aborts[frame_parity] != 2'd0) begin
              state <= FLUSH;
            end else if (row_lines_ready) begin
              coef_row_start <= 1'b1;
              coef_row_first <= row_first;
              lb_rd_buf[0]   <= ring_buffer[0];
              lb_rd_buf[1]   <= row_first ? ring_buffer[0] : ring_buffer[1];
              if (single_row) begin
                lb_rd_buf[2] <= (single_lines == 2'd1) ? ring_buffer[0] : ring_buffer[1];
                lb_rd_buf[3] <= ring_buffer[single_lines - 2'd1];
              end else begin
                lb_rd_buf[2] <= row_first ? ring_buffer[1] : ring_buffer[2];
                lb_rd_buf[3] <= (row_first || row_last) ? ring_buffer[2] : ring_buffer[3];
              end
              lb_rd_en       <= 1'b1;
              lb_rd_group    <= '0;
              qx             <= '0;
              qx_first       <= 1'b1;
              qx_last        <= 1'b0;
              prepare_count  <= '0;
              state          <= PREPARE;
            end
          end
        end

        // Read the first two groups while the engine prepares the row
        PREPARE: begin
          if (prepare_count == 2'd0) begin
            lb_rd_en    <= 1'b1;
            lb_rd_group <= 9'd1;
            read_shift  <= 1'b1;
            read_group  <= 9'd2;
            reads_left  <= 1'b1;
          end

          if (prepare_count != 2'd3) begin
            prepare_count <= prepare_count + 2'd1;
          end else if (coef_row_ready) begin
            state <= row_first ? TOKEN : STREAM;
          end
        end

        TOKEN: begin
          if (token_fire) begin
            state <= STREAM;
          end
        end

        // One quad per issue, reading two groups ahead
        STREAM: begin
          if (fire) begin
            qx       <= qx + 11'd1;
            qx_first <= 1'b0;
            qx_last  <= qx == penultimate_qx;

            if (qx[1:0] == 2'd3 && reads_left) begin
              lb_rd_en    <= 1'b1;
              lb_rd_group <= read_group;
              read_group  <= read_group + 9'd1;
              reads_left  <= read_group != last_group;
            end

            if (qx_last) begin
              release_left <= single_row ? single_lines : (row_first ? 2'd1 : (row_last ? 2'd3 : 2'd2));
              state        <= ROW_END;
            end
          end
        end

        // Release the lines that no later row reads
        ROW_END: begin
          if (release_left != 2'd0) begin
            lb_release      <= 1'b1;
            first_line_held <= 1'b0;
            settle          <= 2'd2;
            release_left    <= release_left - 2'd1;
          end else if (row_last) begin
            state <= IDLE;
          end else begin
            row       <= row + 15'd1;
            row_first <= 1'b0;
            row_last  <= row == penultimate_row;
            state     <= WAIT_ROW;
          end
        end

        // Release what is left of an aborted frame
        FLUSH: begin
          if (settle == 2'd0) begin
            if (member[0]) begin
              lb_release      <= 1'b1;
              first_line_held <= 1'b0;
              settle          <= 2'd2;
            end else begin
              state <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // Count aborts per parity. A frame whose parity has an abort pending is
      // the aborted one, because the splitter moves past a frame that is still
      // in the window only by aborting it.
      for (int p = 0; p < 2; p++) begin
        if (abort_in[p] && !abort_done[p]) begin
          aborts[p] <= aborts[p] + 2'd1;
        end else if (abort_done[p] && !abort_in[p]) begin
          aborts[p] <= aborts[p] - 2'd1;
        end
      end
    end
  end

  // Read data arrives two cycles after the request
  logic [1:0] arrive;
  logic [1:0] arrive_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive       <= '0;
      arrive_shift <= '0;
    end else begin
      arrive       <= {arrive[0], lb_rd_en};
      arrive_shift <= {arrive_shift[0], read_shift};
    end
  end

  // Line registers
  logic [3:0][7:0][13:0] line_next;
  logic [3:0][7:0][13:0] line_current;
  logic [2:1][13:0]      line_previous;
  logic                  shift;

  assign shift = (fire && qx[1:0] == 2'd3) || (arrive[1] && arrive_shift[1]);

  always_ff @(posedge clk) begin
    if (arrive[1]) begin
      for (int s = 0; s < 4; s++) begin
        for (int k = 0; k < 8; k++) begin
          line_next[s][k] <= lb_rd_data[s][16*k +: 14];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      line_current     <= line_next;
      line_previous[1] <= line_current[1][7];
      line_previous[2] <= line_current[2][7];
    end
  end

  // Select the quad within the group
  logic [3:0][1:0][13:0] column_pair;
  logic [2:1][13:0]      left_pixel;
  logic [2:1][13:0]      right_pixel;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      case (qx[1:0])
        2'd0:    column_pair[s] = {line_current[s][1], line_current[s][0]};
        2'd1:    column_pair[s] = {line_current[s][3], line_current[s][2]};
        2'd2:    column_pair[s] = {line_current[s][5], line_current[s][4]};
        default: column_pair[s] = {line_current[s][7], line_current[s][6]};
      endcase
    end

    for (int s = 1; s < 3; s++) begin
      case (qx[1:0])
        2'd0: begin
          left_pixel[s]  = line_previous[s];
          right_pixel[s] = line_current[s][2];
        end
        2'd1: begin
          left_pixel[s]  = line_current[s][1];
          right_pixel[s] = line_current[s][4];
        end
        2'd2: begin
          left_pixel[s]  = line_current[s][3];
          right_pixel[s] = line_current[s][6];
        end
        default: begin
          left_pixel[s]  = line_current[s][5];
          right_pixel[s] = line_next[s][0];
        end
      endcase
    end
  end

  // Window register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid  <= 1'b0;
      win_status <= 1'b0;
      win_flag   <= 2'b00;
    end else begin
      win_valid  <= fire || token_fire;
      win_status <= token_fire;
      if (token_fire) begin
        win_flag <= 2'b11;
      end else if (qx_first) begin
        win_flag <= row_first ? 2'b10 : 2'b01;
      end else begin
        win_flag <= 2'b00;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      win_p[0]    <= column_pair[1][0];
      win_p[1]    <= column_pair[1][1];
      win_p[2]    <= column_pair[2][0];
      win_p[3]    <= column_pair[2][1];
      win_n[0][0] <= column_pair[0][0];
      win_n[1][0] <= column_pair[0][1];
      win_n[2][0] <= column_pair[3][0];
      win_n[3][0] <= column_pair[3][1];
      win_n[0][1] <= qx_first ? column_pair[1][0] : left_pixel[1];
      win_n[1][1] <= qx_last ? column_pair[1][1] : right_pixel[1];
      win_n[2][1] <= qx_first ? column_pair[2][0] : left_pixel[2];
      win_n[3][1] <= qx_last ? column_pair[2][1] : right_pixel[2];
    end
  end

  // Engine issue at the window register edge
  assign coef_issue = fire;
  assign coef_qx    = qx;

  assign idle = (state == IDLE) && (lb_count == 3'd0);

  no_credit_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(credit_return && !(fire || token_fire) && credits == 5'(CREDITS)));

  // Keep every read of lb_first and lb_parity inside the six line buffers, where synthesis and simulation agree
  ring_index_bound: assert property (@(posedge clk) disable iff (!rst_n)
    lb_tail < 3'd6 && ring_buffer_next[0] < 3'd6 && ring_buffer_next[1] < 3'd6
    && ring_buffer_next[2] < 3'd6 && ring_buffer_next[3] < 3'd6);

endmodule
