// Input FIFO

module bwx_rx_fifo (
  input  logic         wr_clk,
  input  logic         wr_rst_n,
  input  logic [1:0]   wr_gate_n,
  input  logic         wr_valid,
  input  logic [127:0] wr_data,
  output logic         wr_ready,

  input  logic         rd_clk,
  input  logic         rd_rst_n,
  output logic         rd_valid,
  output logic [127:0] rd_data,
  input  logic         rd_ready,

  input  logic         scan_en
);

  localparam int DEPTH = 16;

  logic [4:0]   write_count;
  logic [4:0]   write_gray;
  logic [4:0]   read_count;
  logic [4:0]   read_gray;
  logic [4:0]   write_gray_synced;
  logic [4:0]   read_gray_synced;
  logic [127:0] storage [DEPTH];

  // Cross the pointers
  bwx_sync #(.WIDTH(5), .STAGES(3)) u_write_to_read (
    .clk (rd_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  bwx_sync #(.WIDTH(5), .STAGES(3)) u_read_to_write (
    .clk (wr_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  // Advance the write pointer
  logic       ready_q;
  logic       write_accept;
  logic [4:0] write_count_next;
  logic [4:0] read_count_synced;
  logic       full_next;

  // Gate the registered ready with the resets, which can assert between edges
  assign wr_ready = ready_q & wr_gate_n[0] & wr_gate_n[1];

  assign write_accept = wr_valid & wr_ready;
  assign write_count_next = write_count + {4'd0, write_accept};

  // Convert the synchronized read pointer to binary
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_read_count
    assign read_count_synced[bit_index] = ^(read_gray_synced >> bit_index);
  end

  assign full_next = (write_count_next[4] != read_count_synced[4]) &&
                     (write_count_next[3:0] == read_count_synced[3:0]);

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      write_count <= '0;
      write_gray <= '0;
      ready_q <= 1'b0;
    end else begin
      write_count <= write_count_next;
      write_gray <= write_count_next ^ (write_count_next >> 1);
      ready_q <= !full_next;
    end
  end

  // Store beats, one clock gate per row
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic         row_write;
    logic         row_clk;
    logic [127:0] row_data;

    assign row_write = write_accept && (write_count[3:0] == 4'(row));

    bwx_clock_gate u_row_gate (
      .clk         (wr_clk),
      .enable      (row_write),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_data <= wr_data;
    end

    assign storage[row] = row_data;
  end

  // Advance the read pointer
  logic       read_accept;
  logic [4:0] read_count_next;

  // Hide stale entries while the read side is held in reset
  assign rd_valid = rd_rst_n && (write_gray_synced != read_gray);

  assign rd_data = storage[read_count[3:0]];
  assign read_accept = rd_valid & rd_ready;
  assign read_count_next = read_count + 5'd1;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (read_accept) begin
      read_count <= read_count_next;
      read_gray <= read_count_next ^ (read_count_next >> 1);
    end
  end

endmodule
