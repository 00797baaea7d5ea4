// Output FIFO and port register

module bwx_out_stage (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            gate_n,

  input  logic            in_valid,
  input  logic            in_status,
  input  logic [1:0]      in_flag,
  input  logic [3:0][13:0] in_pix,

  input  logic [63:0]     status_word,
  output logic            status_take,
  output logic            credit_return,

  output logic            out_valid,
  output logic [63:0]     out_data,
  input  logic            out_ready,

  input  logic            scan_en
);

  localparam int DEPTH = 20;

  // Format the beat
  logic [63:0] in_beat;

  assign status_take = in_valid & in_status;

  assign in_beat = in_status ? status_word : {2'b00, in_pix[3],
                                              2'b00, in_pix[2],
                                              2'b00, in_pix[1],
                                              in_flag, in_pix[0]};

  // Keep one-hot slot pointers
  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] read_slot;
  logic [4:0]       fifo_count;
  logic             fifo_empty;
  logic [63:0]      storage [DEPTH];
  logic [63:0]      fifo_head;

  logic             port_valid;
  logic [63:0]      port_data;

  function automatic logic [DEPTH-1:0] next_slot(logic [DEPTH-1:0] slot);
    return {slot[DEPTH-2:0], slot[DEPTH-1]};
  endfunction

  // Write every incoming beat, a bypassed one too. The read slot then steps past it.
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic        row_write;
    logic        row_clk;
    logic [63:0] row_data;

    assign row_write = in_valid && write_slot[row];

    bwx_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_write),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_data <= in_beat;
    end

    assign storage[row] = row_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= DEPTH'(1);
    end else if (in_valid) begin
      write_slot <= next_slot(write_slot);
    end
  end

  // Read the head slot
  always_comb begin
    fifo_head = '0;
    for (int row = 0; row < DEPTH; row++) begin
      fifo_head = fifo_head | (storage[row] & {64{read_slot[row]}});
    end
  end

  // Prepare the next state for a load and for a stall, so that out_ready selects it late
  logic        port_load;
  logic [4:0]  count_load;
  logic [4:0]  count_stall;
  logic        empty_load;
  logic        empty_stall;
  logic        port_valid_load;
  logic [63:0] port_data_load;
  logic        read_step;

  assign port_load = !port_valid || out_ready;

  always_comb begin
    count_stall = fifo_count + {4'd0, in_valid};
    empty_stall = fifo_empty && !in_valid;

    if (fifo_empty) begin
      count_load = '0;
      empty_load = 1'b1;
      port_valid_load = in_valid;
      port_data_load = in_beat;
      read_step = in_valid;
    end else begin
      count_load = in_valid ? fifo_count : fifo_count - 5'd1;
      empty_load = (fifo_count == 5'd1) && !in_valid;
      port_valid_load = 1'b1;
      port_data_load = fifo_head;
      read_step = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= DEPTH'(1);
      fifo_count <= '0;
      fifo_empty <= 1'b1;
    end else if (port_load) begin
      if (read_step) begin
        read_slot <= next_slot(read_slot);
      end
      fifo_count <= count_load;
      fifo_empty <= empty_load;
    end else begin
      fifo_count <= count_stall;
      fifo_empty <= empty_stall;
    end
  end

  // Load the port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else if (port_load) begin
      port_valid <= port_valid_load;
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      port_data <= port_data_load;
    end
  end

  // Drop out_valid as soon as the reset asserts, ahead of the next edge
  assign out_valid = port_valid & gate_n;
  assign out_data = port_data;

  // Return a credit per accepted beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= port_valid & out_ready;
    end
  end

  // Check that credits keep every beat out of a full FIFO
  fifo_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && fifo_count == 5'(DEPTH)));

endmodule
