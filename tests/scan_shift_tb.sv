// Scan shift check of a netlist

`timescale 1ps/1ps

module scan_shift_tb;

  `include "scan_lengths.svh"

  localparam int PERIOD = 5000;
  localparam int MARGIN = 96;
  localparam int WALK_BITS = 16;
  localparam int SHIFT_CYCLES = max_length() + MARGIN;
  localparam int REPORT_MISMATCHES = 5;

  logic         rx_clk = 1'b0;
  logic         isp_clk = 1'b0;

  // Shift mode with both resets released
  logic         rx_rst_n = 1'b1;
  logic         isp_rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [15:0]  scan_in = '0;

  // Functional inputs held idle
  logic         rx_valid = 1'b0;
  logic [127:0] rx_data = '0;
  logic         out_ready = 1'b0;

  wire          rx_ready;
  wire          out_valid;
  wire [63:0]   out_data;
  wire [15:0]   scan_out;

  logic [SHIFT_CYCLES-1:0] pattern [CHAIN_COUNT];
  logic [SHIFT_CYCLES:0]   observed [CHAIN_COUNT];
  int                      compared [CHAIN_COUNT];
  int                      mismatches [CHAIN_COUNT];

  always #(PERIOD / 2) rx_clk = ~rx_clk;
  always #(PERIOD / 2) isp_clk = ~isp_clk;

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

  function automatic int max_length();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain]) longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    return longest;
  endfunction

  function automatic int min_length();
    int shortest = max_length();
    foreach (CHAIN_LENGTH[chain]) shortest = CHAIN_LENGTH[chain] < shortest ? CHAIN_LENGTH[chain] : shortest;
    return shortest;
  endfunction

  // Start each pattern with a walking 1 and a walking 0, then run a 16-bit LFSR seeded by the chain number
  function automatic void build_patterns();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      logic [15:0] lfsr = 16'hACE1 ^ (16'(chain) << 4) ^ 16'(chain + 1);
      for (int bit_index = 0; bit_index < SHIFT_CYCLES; bit_index++) begin
        if (bit_index < WALK_BITS) begin
          pattern[chain][bit_index] = (bit_index == WALK_BITS / 2);
        end else if (bit_index < 2 * WALK_BITS) begin
          pattern[chain][bit_index] = (bit_index != WALK_BITS + WALK_BITS / 2);
        end else begin
          pattern[chain][bit_index] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  endfunction

  // Expected scan_out after a number of shifts. Every SDFH stage has only QN, so a chain of odd length inverts.
  function automatic logic expected_bit(int chain, int shifts);
    return pattern[chain][shifts - CHAIN_LENGTH[chain]] ^ CHAIN_LENGTH[chain][0];
  endfunction

  // Find the length and polarity that explain a failing chain's output, or -1
  function automatic int apparent_length(int chain, output logic inverted);
    for (int length = 1; length <= SHIFT_CYCLES; length++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit fits = 1'b1;
        for (int shifts = length; shifts <= SHIFT_CYCLES && fits; shifts++) begin
          fits = observed[chain][shifts] === (pattern[chain][shifts - length] ^ polarity[0]);
        end
        if (fits && SHIFT_CYCLES - length >= 2 * WALK_BITS) begin
          inverted = polarity[0];
          return length;
        end
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  // Sample scan_out and compare it with the bit that entered each chain its length earlier
  task automatic check_outputs(int shifts);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      observed[chain][shifts] = scan_out[chain];
      if (shifts < CHAIN_LENGTH[chain]) continue;
      compared[chain]++;
      if (scan_out[chain] !== expected_bit(chain, shifts)) begin
        mismatches[chain]++;
        if (mismatches[chain] <= REPORT_MISMATCHES) begin
          $display("scan_shift: chain %0d after %0d shifts: scan_out=%b, expected %b (pattern bit %0d)", chain,
                   shifts, scan_out[chain], expected_bit(chain, shifts), shifts - CHAIN_LENGTH[chain]);
        end
      end
    end
  endtask

  initial begin
    int failed_chains;

    if (CHAIN_COUNT != $bits(scan_in)) begin
      $fatal(1, "scan_shift: %0d chains listed for %0d scan ports", CHAIN_COUNT, $bits(scan_in));
    end
    build_patterns();
    foreach (compared[chain]) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    failed_chains = 0;
    $display("scan_shift: %0d chains of %0d to %0d flops, %0d shifts at %0d ps on both clocks", CHAIN_COUNT,
             min_length(), max_length(), SHIFT_CYCLES, PERIOD);

    // Drive and sample between the rising edges, which both clocks share
    for (int shifts = 0; shifts <= SHIFT_CYCLES; shifts++) begin
      @(negedge isp_clk);
      check_outputs(shifts);
      if (shifts < SHIFT_CYCLES) begin
        for (int chain = 0; chain < CHAIN_COUNT; chain++) scan_in[chain] = pattern[chain][shifts];
      end
      if (shifts > 0 && shifts % 200 == 0) begin
        $display("scan_shift: %0d of %0d shifts at %0t ps", shifts, SHIFT_CYCLES, $time);
      end
    end

    // Report every chain
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("scan_shift: chain %2d %7s %4d flops, %3d bits compared, pass", chain, CHAIN_CLOCK[chain],
                 CHAIN_LENGTH[chain], compared[chain]);
      end else begin
        logic inverted;
        int   length;
        length = apparent_length(chain, inverted);
        failed_chains++;
        $display("scan_shift: chain %2d %7s %4d flops, %3d bits compared, %0d mismatches, FAIL", chain,
                 CHAIN_CLOCK[chain], CHAIN_LENGTH[chain], compared[chain], mismatches[chain]);
        if (length > 0) begin
          $display("scan_shift: chain %2d shifts like a chain of %0d flops%s", chain, length,
                   inverted ^ length[0] ? " with an extra inversion" : "");
        end else begin
          $display("scan_shift: chain %2d matches no chain length", chain);
        end
      end
    end

    if (failed_chains > 0) begin
      $error("scan_shift: %0d of %0d chains failed", failed_chains, CHAIN_COUNT);
    end else begin
      $display("scan_shift: passed, all %0d chains shift their pattern", CHAIN_COUNT);
    end
    $finish;
  end

endmodule
