// Coefficient engine

module bwx_coef_engine (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [1:0]        cfa_phase,
  input  logic [11:0]       grid_sx,
  input  logic [11:0]       grid_sy,
  input  logic [11:0]       grid_rx,
  input  logic [15:0]       grid_ry,
  input  logic              grid_en,
  input  logic              row_start,
  input  logic              row_first,
  output logic              row_ready,
  input  logic              issue,
  input  logic [10:0]       issue_qx,
  output logic [15:0][11:0] coef_m,
  output logic [7:0][11:0]  coef_w,
  output logic [3:0][11:0]  coef_g,
  output logic [3:0][11:0]  coef_o,
  input  logic              grid_wr_en,
  input  logic              grid_wr_sel,
  input  logic [7:0]        grid_wr_addr,
  input  logic [255:0]      grid_wr_data
);

  localparam int FIELDS = 32;
  localparam int CHUNK = 4;
  localparam int LAST_COLUMN = 12;
  localparam int LAST_ROW = 8;

  // Grid row of the quad row
  logic        row_parity;
  logic [3:0]  grid_row;
  logic [3:0]  grid_row_below;
  logic [11:0] row_offset;
  logic [16:0] row_weight_sum;
  logic [8:0]  row_weight;

  // Keep only the low 17 bits of ry * GRID_RY. wy fits in 9 bits for every
  // GRID_RY that matches GRID_SY, and past the last grid row it multiplies a
  // zero difference.
  always_ff @(posedge clk) begin
    if (row_start) begin
      if (row_first) begin
        row_parity <= 1'b0;
        grid_row <= 4'd0;
        grid_row_below <= 4'd1;
        row_offset <= 12'd0;
        row_weight_sum <= 17'd0;
      end else begin
        row_parity <= ~row_parity;
        if (row_offset + 12'd1 == grid_sy) begin
          row_offset <= 12'd0;
          row_weight_sum <= 17'd0;
          if (grid_row != 4'(LAST_ROW)) begin
            grid_row <= grid_row + 4'd1;
          end
          if (grid_row_below != 4'(LAST_ROW)) begin
            grid_row_below <= grid_row_below + 4'd1;
          end
        end else begin
          row_offset <= row_offset + 12'd1;
          row_weight_sum <= row_weight_sum + {1'b0, grid_ry};
        end
      end
    end
  end

  assign row_weight = row_weight_sum[16:8];

  // Colors of the row
  logic color_row;
  logic color_swap;

  assign color_row = row_parity ^ cfa_phase[1];
  assign color_swap = color_row ^ cfa_phase[0];

  // Word addresses of the two grid rows
  logic [7:0] top_base;
  logic [7:0] bottom_base;

  always_ff @(posedge clk) begin
    top_base <= (color_row ? 8'd117 : 8'd0) + 8'd13 * {4'd0, grid_row};
    bottom_base <= (color_row ? 8'd117 : 8'd0) + 8'd13 * {4'd0, grid_row_below};
  end

  // Horizontal position of the next quad
  logic [11:0] quad_offset;
  logic [3:0]  interval;
  logic        interval_last;
  logic        interval_end;
  logic        quad_second;
  logic        following_reload;

  assign interval_end = !interval_last && quad_offset + 12'd1 == grid_sx;
  assign following_reload = interval_end || quad_offset == 12'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || row_start) begin
      quad_offset <= 12'd0;
      interval <= 4'd0;
      interval_last <= 1'b0;
      quad_second <= 1'b0;
    end else if (issue) begin
      quad_second <= !interval_end && quad_offset == 12'd0;
      if (interval_end) begin
        quad_offset <= 12'd0;
        interval <= interval + 4'd1;
        interval_last <= interval == 4'(LAST_COLUMN - 1);
      end else begin
        quad_offset <= quad_offset + 12'd1;
      end
    end
  end

  // Crossing work requests
  logic crossing_start;
  logic work_request;

  assign crossing_start = issue && quad_second && !interval_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work_request <= 1'b0;
    end else begin
      work_request <= row_start || crossing_start;
    end
  end

  // Grid columns of the work item
  logic [3:0] column_left;
  logic [3:0] column_right;

  always_ff @(posedge clk) begin
    if (row_start) begin
      column_left <= 4'd0;
      column_right <= 4'd1;
    end else if (crossing_start) begin
      column_left <= column_right;
      if (column_right != 4'(LAST_COLUMN)) begin
        column_right <= column_right + 4'd1;
      end
    end
  end

  // Read sequence, four words for each chunk of four fields: left top, left
  // bottom, right top and right bottom
  logic       read_active;
  logic [4:0] read_count;

  always_ff @(posedge clk) begin
    if (!rst_n || row_start) begin
      read_active <= 1'b0;
    end else if (work_request) begin
      read_active <= 1'b1;
    end else if (read_count == 5'd31) begin
      read_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (work_request) begin
      read_count <= 5'd0;
    end else if (read_active) begin
      read_count <= read_count + 5'd1;
    end
  end

  // Macro access
  logic       access_valid;
  logic [4:0] access_index;
  logic       access_read;
  logic [7:0] access_addr;

  always_ff @(posedge clk) begin
    if (!rst_n || row_start) begin
      access_valid <= 1'b0;
      access_read <= 1'b0;
    end else begin
      access_valid <= read_active;
      access_read <= read_active && grid_en;
    end
  end

  always_ff @(posedge clk) begin
    if (read_active) begin
      access_index <= read_count;
      access_addr <= (read_count[0] ? bottom_base : top_base)
                   + {4'd0, read_count[1] ? column_right : column_left};
    end
  end

  // Grid macros
  logic [1:0]        ram_ce;
  logic [1:0]        ram_we;
  logic [7:0]        ram_addr;
  logic [1:0][255:0] ram_rdata;

  assign ram_we[0] = grid_wr_en && !grid_wr_sel;
  assign ram_we[1] = grid_wr_en && grid_wr_sel;
  assign ram_ce[0] = ram_we[0] || access_read;
  assign ram_ce[1] = ram_we[1] || access_read;
  assign ram_addr = grid_wr_en ? grid_wr_addr : access_addr;

  bwx_sram_256x256 u_grid_green (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (ram_ce[0]),
    .we          (ram_we[0]),
    .addr        (ram_addr),
    .wdata       (grid_wr_data),
    .rdata       (ram_rdata[0])
  );

  bwx_sram_256x256 u_grid_red_blue (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (ram_ce[1]),
    .we          (ram_we[1]),
    .addr        (ram_addr),
    .wdata       (grid_wr_data),
    .rdata       (ram_rdata[1])
  );

  // Capture the chunk's fields, color 0 being the color at even qx
  logic                       capture_valid;
  logic [4:0]                 capture_index;
  logic [1:0][CHUNK-1:0][7:0] capture_field;
  logic [1:0][CHUNK-1:0][7:0] node_top;
  logic [1:0][CHUNK-1:0][8:0] node_difference;

  always_ff @(posedge clk) begin
    if (!rst_n || row_start) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      capture_index <= access_index;
    end
  end

  // Substitute the identity word when the grid is off
  always_comb begin
    for (int color = 0; color < 2; color++) begin
      for (int lane = 0; lane < CHUNK; lane++) begin
        if (grid_en) begin
          capture_field[color][lane] = ram_rdata[color ^ int'(color_swap)][8 * (CHUNK * capture_index[4:2] + lane) +: 8];
        end else if (!capture_index[4] && capture_index[3:2] == 2'(lane)) begin
          capture_field[color][lane] = 8'd64;
        end else begin
          capture_field[color][lane] = 8'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid && !capture_index[0]) begin
      node_top <= capture_field;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid && capture_index[0]) begin
      for (int color = 0; color < 2; color++) begin
        for (int lane = 0; lane < CHUNK; lane++) begin
          node_difference[color][lane] <= {capture_field[color][lane][7], capture_field[color][lane]}
                                        - {node_top[color][lane][7], node_top[color][lane]};
        end
      end
    end
  end

  // Vertical products
  logic                        pair_valid;
  logic [3:0]                  pair_index;
  logic [1:0][CHUNK-1:0][17:0] vertical_product;
  logic [1:0][CHUNK-1:0][7:0]  product_top;

  always_ff @(posedge clk) begin
    if (!rst_n || row_start) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= capture_valid && capture_index[0];
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid && capture_index[0]) begin
      pair_index <= capture_index[4:1];
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      for (int color = 0; color < 2; color++) begin
        for (int lane = 0; lane < CHUNK; lane++) begin
          vertical_product[color][lane] <= 18'($signed(node_difference[color][lane]) * $signed({1'b0, row_weight}));
          product_top[color][lane] <= node_top[color][lane];
        end
      end
    end
  end

  // Node values V, then the difference to the left column
  logic                        sum_valid;
  logic [3:0]                  sum_index;
  logic [1:0][CHUNK-1:0][16:0] node_value;
  logic [1:0][CHUNK-1:0][16:0] left_value;
  logic [1:0][CHUNK-1:0][17:0] value_difference;

  always_ff @(posedge clk) begin
    if (!rst_n || row_start) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      sum_index <= pair_index;
    end
  end

  // Form the right column's difference as one three-operand sum. It matches
  // the difference of 17-bit values, which V never exceeds.
  always_comb begin
    for (int color = 0; color < 2; color++) begin
      for (int lane = 0; lane < CHUNK; lane++) begin
        node_value[color][lane] = {product_top[color][lane][7], product_top[color][lane], 8'd0}
                                + vertical_product[color][lane][16:0];
        value_difference[color][lane] = {{2{product_top[color][lane][7]}}, product_top[color][lane], 8'd0}
                                      + vertical_product[color][lane]
                                      - {left_value[color][lane][16], left_value[color][lane]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid && !sum_index[0]) begin
      left_value <= node_value;
    end
  end

  // Step lanes, shifted into the step multipliers one field per cycle
  logic [1:0][CHUNK-1:0][17:0] lane_difference;
  logic [CHUNK-1:0]            lane_valid;
  logic [4:0]                  lane_field;

  always_ff @(posedge clk) begin
    if (!rst_n || row_start) begin
      lane_valid <= '0;
    end else if (sum_valid && sum_index[0]) begin
      lane_valid <= '1;
    end else begin
      lane_valid <= lane_valid >> 1;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid && sum_index[0]) begin
      lane_difference <= value_difference;
      lane_field <= {sum_index[3:1], 2'd0};
    end else begin
      for (int color = 0; color < 2; color++) begin
        for (int lane = 0; lane < CHUNK - 1; lane++) begin
          lane_difference[color][lane] <= lane_difference[color][lane + 1];
        end
      end
      lane_field <= lane_field + 5'd1;
    end
  end

  // Step products, split at bit 6 of GRID_RX and added in the next cycle
  logic             product_valid;
  logic [4:0]       product_field;
  logic [1:0][23:0] step_product_low;
  logic [1:0][23:0] step_product_high;
  logic [11:0]      step_scale;
  logic [1:0][29:0] step_sum;

  // Hold GRID_RX beside the multipliers, so that the register bank is not on
  // the multiplier path
  always_ff @(posedge clk) begin
    step_scale <= grid_rx;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || row_start) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= lane_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (lane_valid[0]) begin
      product_field <= lane_field;
      for (int color = 0; color < 2; color++) begin
        step_product_low[color] <= 24'($signed(lane_difference[color][0]) * $signed({1'b0, step_scale[5:0]}));
        step_product_high[color] <= 24'($signed(lane_difference[color][0]) * $signed({1'b0, step_scale[11:6]}));
      end
    end
  end

  always_comb begin
    for (int color = 0; color < 2; color++) begin
      step_sum[color] = {step_product_high[color], 6'd0}
                      + {{6{step_product_low[color][23]}}, step_product_low[color]};
    end
  end

  // Row preparation ends with the last step of the first work item
  logic prepared;

  always_ff @(posedge clk) begin
    if (!rst_n || row_start) begin
      prepared <= 1'b0;
    end else if (product_valid && product_field == 5'(FIELDS - 1)) begin
      prepared <= 1'b1;
    end
  end

  assign row_ready = prepared && !row_start;

  // Accumulators, each serving both colors of the row
  logic [FIELDS-1:0][11:0] coefficient;

  for (genvar field = 0; field < FIELDS; field++) begin : g_field
    logic [1:0][16:0] reload_value;
    logic [1:0][21:0] step_next;
    logic [1:0][21:0] step_current;
    logic [1:0][23:0] accumulator;
    logic [23:0]      accumulator_sum;
    logic [23:0]      accumulator_new;
    logic [16:0]      reload_selected;
    logic [11:0]      reload_coefficient;
    logic             field_parity;
    logic             field_reload;

    // Keep the color and reload flag of the next quad in every field, so
    // that their select fanout stays out of the accumulator loop
    always_ff @(posedge clk) begin
      if (row_start) begin
        field_parity <= 1'b0;
        field_reload <= 1'b1;
      end else if (issue) begin
        field_parity <= !field_parity;
        field_reload <= following_reload;
      end
    end

    always_ff @(posedge clk) begin
      if (sum_valid && !sum_index[0] && sum_index[3:1] == 3'(field / CHUNK)) begin
        for (int color = 0; color < 2; color++) begin
          reload_value[color] <= node_value[color][field % CHUNK];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (product_valid && product_field == 5'(field)) begin
        for (int color = 0; color < 2; color++) begin
          step_next[color] <= step_sum[color][29:8];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (issue && quad_second) begin
        step_current <= step_next;
      end
    end

    assign accumulator_sum = accumulator[field_parity]
                           + {{2{step_current[field_parity][21]}}, step_current[field_parity]};
    assign reload_selected = reload_value[field_parity];
    assign accumulator_new = field_reload ? {reload_selected[15:0], 8'd0} : accumulator_sum;

    // Clamp a reload value beyond the accumulator's range. Sums are kept to
    // 24 bits, so their shifted value always lies in -2048..2047.
    always_comb begin
      if (reload_selected[16] != reload_selected[15]) begin
        reload_coefficient = {reload_selected[16], {11{!reload_selected[16]}}};
      end else begin
        reload_coefficient = reload_selected[15:4];
      end
    end

    always_ff @(posedge clk) begin
      if (issue && !field_parity) begin
        accumulator[0] <= accumulator_new;
      end
    end

    always_ff @(posedge clk) begin
      if (issue && field_parity) begin
        accumulator[1] <= accumulator_new;
      end
    end

    always_ff @(posedge clk) begin
      if (issue) begin
        coefficient[field] <= field_reload ? reload_coefficient : accumulator_sum[23:12];
      end
    end
  end

  // Coefficient registers by field
  for (genvar index = 0; index < 16; index++) begin : g_unmix
    assign coef_m[index] = coefficient[index];
  end

  for (genvar index = 0; index < 8; index++) begin : g_leak
    assign coef_w[index] = coefficient[16 + index];
  end

  for (genvar index = 0; index < 4; index++) begin : g_phase
    assign coef_g[index] = coefficient[24 + index];
    assign coef_o[index] = coefficient[28 + index];
  end

  // Quads arrive in order within a row, after its preparation
  first_quad_in_order: assert property (@(posedge clk) disable iff (!rst_n)
    issue |-> (issue_qx == 11'd0) == (quad_offset == 12'd0 && interval == 4'd0));

  issue_after_preparation: assert property (@(posedge clk) disable iff (!rst_n)
    issue |-> prepared);

  crossing_work_in_time: assert property (@(posedge clk) disable iff (!rst_n)
    issue && interval_end |-> !(read_active || access_valid || capture_valid || pair_valid
                                || sum_valid || lane_valid != '0 || product_valid));

endmodule
