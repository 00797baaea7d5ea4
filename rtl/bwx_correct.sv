// Correction datapath

module bwx_correct #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic                  in_status,
  input  logic [1:0]            in_flag,
  input  logic [3:0][13:0]      in_p,
  input  logic [3:0][1:0][13:0] in_n,
  input  logic [15:0][11:0]     coef_m,
  input  logic [7:0][11:0]      coef_w,
  input  logic [3:0][11:0]      coef_g,
  input  logic [3:0][11:0]      coef_o,
  output logic                  out_valid,
  output logic                  out_status,
  output logic [1:0]            out_flag,
  output logic [3:0][13:0]      out_pix,
  output logic                  busy
);

  localparam int LATENCY = 9;

  // Shift the stage valid bits
  logic [LATENCY:1]      valid;
  logic [LATENCY:1]      status;
  logic [LATENCY:1][1:0] flag;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= {valid[LATENCY-1:1], in_valid};
  end

  // Shift status and flags with their quad
  always_ff @(posedge clk) begin
    if (in_valid) begin
      status[1] <= in_status;
      flag[1] <= in_flag;
    end

    for (int stage = 2; stage <= LATENCY; stage++) begin
      if (valid[stage-1]) begin
        status[stage] <= status[stage-1];
        flag[stage] <= flag[stage-1];
      end
    end
  end

  // Stage loads
  // A stage holds its last quad between quads. That is safe because each stage is read only in the cycle after
  // its load, and out_pix only with out_valid. At two lanes the product registers load for both passes.
  logic leak_product_load;
  logic unmix_product_load;
  logic gain_product_load;

  assign leak_product_load = in_valid || (LANES == 2 && valid[1]);
  assign unmix_product_load = valid[3] || (LANES == 2 && valid[4]);
  assign gain_product_load = valid[6] || (LANES == 2 && valid[7]);

  assign out_valid = valid[LATENCY];
  assign out_status = status[LATENCY];
  assign out_flag = flag[LATENCY];
  assign busy = |valid;

  // Delay coefficients and pixels to their stages
  // With two lanes, columns 2 and 3 of the matrix and gains 2 and 3 are moved
  // into places 0 and 1 for the second pass. This keeps selects away from the
  // multiplier inputs.
  logic [3:1][15:0][11:0] unmix_coef;
  logic [6:1][3:0][11:0]  gain_coef;
  logic [8:1][3:0][11:0]  offset_coef;
  logic [2:1][3:0][13:0]  pixel;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      unmix_coef[1] <= coef_m;
      gain_coef[1] <= coef_g;
      offset_coef[1] <= coef_o;
      pixel[1] <= in_p;
    end

    for (int stage = 2; stage <= 8; stage++) begin
      if (valid[stage-1]) begin
        if (stage <= 3)
          unmix_coef[stage] <= unmix_coef[stage-1];
        if (stage <= 6)
          gain_coef[stage] <= gain_coef[stage-1];
        offset_coef[stage] <= offset_coef[stage-1];
        if (stage <= 2)
          pixel[stage] <= pixel[stage-1];
      end
    end

    if (LANES == 2 && valid[3]) begin
      for (int k = 0; k < 4; k++) begin
        unmix_coef[3][4*k] <= unmix_coef[3][4*k+2];
        unmix_coef[3][4*k+1] <= unmix_coef[3][4*k+3];
      end
    end

    if (LANES == 2 && valid[6])
      gain_coef[6][1:0] <= gain_coef[6][3:2];
  end

  // Hold the second-pass leakage operands
  // The window register may change in the cycle after a quad, so the operands
  // of subpixels 2 and 3 are captured here. The phase registers are separate
  // from the valid bits to keep the select nets lightly loaded.
  logic [1:0][1:0][11:0] second_weight;
  logic [1:0][1:0][13:0] second_neighbor;
  logic                  leak_phase;
  logic                  gain_phase;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      second_weight <= coef_w[7:4];
      second_neighbor <= in_n[3:2];
    end

    leak_phase <= (LANES == 2) && in_valid;
    gain_phase <= (LANES == 2) && valid[6];
  end

  // Form the leakage partial products
  // Every product is registered as two partial products, over the low and the
  // high seven bits of the neighbor, and summed in the next cycle.
  logic signed [11:0] leak_weight [LANES][2];
  logic        [13:0] leak_neighbor [LANES][2];
  logic signed [18:0] leak_low [LANES][2];
  logic signed [18:0] leak_high [LANES][2];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int d = 0; d < 2; d++) begin
        if (leak_phase) begin
          leak_weight[lane][d] = $signed(second_weight[lane%2][d]);
          leak_neighbor[lane][d] = second_neighbor[lane%2][d];
        end else begin
          leak_weight[lane][d] = $signed(coef_w[2*lane+d]);
          leak_neighbor[lane][d] = in_n[lane][d];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (leak_product_load) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int d = 0; d < 2; d++) begin
          leak_low[lane][d] <= leak_weight[lane][d] * $signed({1'b0, leak_neighbor[lane][d][6:0]});
          leak_high[lane][d] <= leak_weight[lane][d] * $signed({1'b0, leak_neighbor[lane][d][13:7]});
        end
      end
    end
  end

  // Sum the leakage products
  function automatic logic signed [26:0] leak_product(
    input logic signed [18:0] low,
    input logic signed [18:0] high
  );
    return (27'(high) <<< 7) + 27'(low);
  endfunction

  function automatic logic signed [12:0] leak_of(
    input logic signed [18:0] low [2],
    input logic signed [18:0] high [2]
  );
    logic signed [26:0] total;

    total = leak_product(low[0], high[0]) + leak_product(low[1], high[1]) + 27'sd8192;
    return total[26:14];
  endfunction

  logic signed [12:0] leak [LANES];

  always_ff @(posedge clk) begin
    if (valid[1]) begin
      for (int lane = 0; lane < LANES; lane++)
        leak[lane] <= leak_of(leak_low[lane], leak_high[lane]);
    end
  end

  // Subtract the leakage
  // With two lanes, q of subpixels 2 and 3 is taken straight from their
  // partial products as (p*16384 + 8191 - products) >> 14. This equals
  // p - leak and absorbs the extra cycle of the second pass.
  function automatic logic signed [16:0] leak_removed(
    input logic        [13:0] value,
    input logic signed [18:0] low [2],
    input logic signed [18:0] high [2]
  );
    logic signed [30:0] total;

    total = (31'($signed({1'b0, value})) <<< 14) + 31'sd8191
          - 31'(leak_product(low[0], high[0])) - 31'(leak_product(low[1], high[1]));
    return total[30:14];
  endfunction

  logic [3:0][16:0] q;

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      for (int lane = 0; lane < LANES; lane++)
        q[lane] <= $signed({3'b000, pixel[2][lane]}) - 17'(leak[lane]);

      if (LANES == 2) begin
        for (int lane = 0; lane < 2; lane++)
          q[lane+2] <= leak_removed(pixel[2][lane+2], leak_low[lane], leak_high[lane]);
      end
    end

    // Move q(2) and q(3) to the lanes for the second pass
    if (LANES == 2 && valid[3])
      q[1:0] <= q[3:2];
  end

  // Form the unmixing partial products
  // Lane l multiplies q(l) by column l of the matrix, and q is split into its
  // low byte and its signed high part.
  logic signed [20:0] unmix_low [LANES][4];
  logic signed [20:0] unmix_high [LANES][4];

  always_ff @(posedge clk) begin
    if (unmix_product_load) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int k = 0; k < 4; k++) begin
          unmix_low[lane][k] <= $signed(unmix_coef[3][4*k+lane]) * $signed({1'b0, q[lane][7:0]});
          unmix_high[lane][k] <= $signed(unmix_coef[3][4*k+lane]) * $signed(q[lane][16:8]);
        end
      end
    end
  end

  // Add the products in pairs of lanes
  function automatic logic signed [29:0] unmix_product(
    input logic signed [20:0] low,
    input logic signed [20:0] high
  );
    return (30'(high) <<< 8) + 30'(low);
  endfunction

  logic signed [29:0] pair [4][2];

  always_ff @(posedge clk) begin
    if (valid[4]) begin
      for (int k = 0; k < 4; k++) begin
        for (int half = 0; half < LANES / 2; half++) begin
          pair[k][half] <= unmix_product(unmix_low[2*half][k], unmix_high[2*half][k])
                         + unmix_product(unmix_low[2*half+1][k], unmix_high[2*half+1][k]);
        end
      end
    end
  end

  // Round the four-term sums
  // With two lanes the second-pass products are still in the product
  // registers here and go into the sum without a pair stage.
  function automatic logic signed [19:0] unmix_round(
    input logic signed [29:0] first,
    input logic signed [29:0] second
  );
    logic signed [29:0] total;

    total = first + second + 30'sd512;
    return total[29:10];
  endfunction

  logic [3:0][19:0] unmixed;

  always_ff @(posedge clk) begin
    if (valid[5]) begin
      for (int k = 0; k < 4; k++) begin
        if (LANES == 4)
          unmixed[k] <= unmix_round(pair[k][0], pair[k][1]);
        else
          unmixed[k] <= unmix_round(pair[k][0],
                                    unmix_product(unmix_low[0][k], unmix_high[0][k])
                                    + unmix_product(unmix_low[1][k], unmix_high[1][k]));
      end
    end
  end

  // Form the gain partial products
  // Unlike the other operands, unmixed(2) and unmixed(3) are selected in front
  // of the multipliers, because moving them in the register would lengthen the
  // four-term sum path.
  logic        [12:0] gain [LANES];
  logic signed [19:0] gain_input [LANES];
  logic signed [23:0] gain_low [LANES];
  logic signed [23:0] gain_high [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      gain[lane] = 13'(13'd4096 + 13'($signed(gain_coef[6][lane])));

      if (gain_phase)
        gain_input[lane] = unmixed[(lane%2)+2];
      else
        gain_input[lane] = unmixed[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (gain_product_load) begin
      for (int lane = 0; lane < LANES; lane++) begin
        gain_low[lane] <= $signed({1'b0, gain[lane]}) * $signed({1'b0, gain_input[lane][9:0]});
        gain_high[lane] <= $signed({1'b0, gain[lane]}) * $signed(gain_input[lane][19:10]);
      end
    end
  end

  // Sum the gain partial products
  function automatic logic signed [31:0] gain_product(
    input logic signed [23:0] low,
    input logic signed [23:0] high
  );
    return (32'(high) <<< 10) + 32'(low);
  endfunction

  logic signed [31:0] scaled [LANES];

  always_ff @(posedge clk) begin
    if (valid[7]) begin
      for (int lane = 0; lane < LANES; lane++)
        scaled[lane] <= gain_product(gain_low[lane], gain_high[lane]);
    end
  end

  // Add the offset, round and clamp
  function automatic logic [13:0] clamp_pixel(
    input logic signed [31:0] product,
    input logic        [11:0] offset
  );
    logic signed [31:0] total;

    total = product + (32'($signed(offset)) <<< 10) + 32'sd2048;
    if (total[31])
      return '0;
    else if (|total[30:26])
      return '1;
    else
      return total[25:12];
  endfunction

  always_ff @(posedge clk) begin
    if (valid[8]) begin
      for (int lane = 0; lane < LANES; lane++)
        out_pix[lane] <= clamp_pixel(scaled[lane], offset_coef[8][lane]);

      // Finish outputs 2 and 3 from the second-pass gain products
      if (LANES == 2) begin
        for (int lane = 0; lane < 2; lane++)
          out_pix[lane+2] <= clamp_pixel(gain_product(gain_low[lane], gain_high[lane]),
                                         offset_coef[8][lane+2]);
      end
    end
  end

  // Check the two-lane issue rate
  if (LANES == 2) begin : g_two_lanes
    assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && valid[1]));
  end

endmodule
