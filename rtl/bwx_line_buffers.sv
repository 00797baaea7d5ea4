// Line buffer ring

module bwx_line_buffers (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  output logic              wr_ready,
  input  logic              wr_en,
  input  logic [8:0]        wr_group,
  input  logic [127:0]      wr_data,
  input  logic              line_push,
  input  logic              line_first,
  input  logic              line_parity,
  input  logic              line_drop,
  input  logic              rd_en,
  input  logic [3:0][2:0]   rd_buf,
  input  logic [8:0]        rd_group,
  output logic [3:0][127:0] rd_data,
  input  logic              release_line,
  output logic [2:0]        count,
  output logic [2:0]        tail,
  output logic [5:0]        first,
  output logic [5:0]        parity
);

  localparam int BUFFERS = 6;

  // Writer side head and allocation
  logic [2:0] head;
  logic [2:0] allocated;
  logic [2:0] allocated_next;

  always_comb begin
    allocated_next = allocated;
    if (line_push && !release_line) begin
      allocated_next = allocated + 3'd1;
    end else if (release_line && !line_push) begin
      allocated_next = allocated - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head      <= '0;
      allocated <= '0;
      wr_ready  <= 1'b1;
    end else begin
      allocated <= allocated_next;
      wr_ready  <= allocated_next != 3'(BUFFERS);
      if (line_push) begin
        head <= (head == 3'(BUFFERS - 1)) ? 3'd0 : head + 3'd1;
      end
    end
  end

  // Register the write in front of the macros
  logic [BUFFERS-1:0] write_select;
  logic [8:0]         write_group;
  logic [127:0]       write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= '0;
    end else begin
      for (int b = 0; b < BUFFERS; b++) begin
        write_select[b] <= wr_en && (head == 3'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wr_en) begin
      write_group <= wr_group;
      write_data  <= wr_data;
    end
  end

  // Delay the push with the last write so that a counted line is in the macro
  logic       push_pending;
  logic [2:0] push_buffer;
  logic       push_first;
  logic       push_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_pending <= 1'b0;
    end else begin
      push_pending <= line_push;
    end
  end

  always_ff @(posedge clk) begin
    if (line_push) begin
      push_buffer <= head;
      push_first  <= line_first;
      push_parity <= line_parity;
    end
  end

  // Ring of complete lines
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail   <= '0;
      count  <= '0;
      first  <= '0;
      parity <= '0;
    end else begin
      if (push_pending && !release_line) begin
        count <= count + 3'd1;
      end else if (release_line && !push_pending) begin
        count <= count - 3'd1;
      end

      if (release_line) begin
        tail <= (tail == 3'(BUFFERS - 1)) ? 3'd0 : tail + 3'd1;
      end

      if (push_pending) begin
        first[push_buffer]  <= push_first;
        parity[push_buffer] <= push_parity;
      end
    end
  end

  // Decode reads per buffer
  logic [BUFFERS-1:0] read_select;

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      read_select[b] = 1'b0;
      for (int s = 0; s < 4; s++) begin
        if (rd_buf[s] == 3'(b)) begin
          read_select[b] = rd_en;
        end
      end
    end
  end

  // Buffers and their read registers
  logic [BUFFERS-1:0][127:0] channel_data;

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    logic [1:0]        macro_enable;
    logic [7:0]        macro_address;
    logic [1:0][127:0] macro_data;
    logic              read_done;
    logic              read_high;

    assign macro_enable[0] = (write_select[b] && !write_group[8]) || (read_select[b] && !rd_group[8]);
    assign macro_enable[1] = (write_select[b] && write_group[8]) || (read_select[b] && rd_group[8]);
    assign macro_address   = write_select[b] ? write_group[7:0] : rd_group[7:0];

    for (genvar h = 0; h < 2; h++) begin : g_half
      bwx_sram_256x128 u_sram (
        .clk         (clk),
        .test_enable (scan_en),
        .ce          (macro_enable[h]),
        .we          (write_select[b]),
        .addr        (macro_address),
        .wdata       (write_data),
        .rdata       (macro_data[h])
      );
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_done <= 1'b0;
      end else begin
        read_done <= read_select[b];
      end
    end

    always_ff @(posedge clk) begin
      if (read_select[b]) begin
        read_high <= rd_group[8];
      end
    end

    always_ff @(posedge clk) begin
      if (read_done) begin
        channel_data[b] <= read_high ? macro_data[1] : macro_data[0];
      end
    end
  end

  // Route each buffer to the slots that named it
  logic [3:0][2:0] slot_buffer_1;
  logic [3:0][2:0] slot_buffer_2;

  always_ff @(posedge clk) begin
    slot_buffer_1 <= rd_buf;
    slot_buffer_2 <= slot_buffer_1;
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      rd_data[s] = '0;
      for (int b = 0; b < BUFFERS; b++) begin
        if (slot_buffer_2[s] == 3'(b)) begin
          rd_data[s] = channel_data[b];
        end
      end
    end
  end

  // Ring rules
  no_read_write_collision: assert property (@(posedge clk) disable iff (!rst_n)
    (write_select & read_select) == '0);

  no_push_when_full: assert property (@(posedge clk) disable iff (!rst_n)
    !(line_push && !release_line && allocated == 3'(BUFFERS)));

  no_release_when_empty: assert property (@(posedge clk) disable iff (!rst_n)
    !(release_line && count == 3'd0));

  no_drop_with_push: assert property (@(posedge clk) disable iff (!rst_n)
    !(line_drop && line_push));

endmodule
