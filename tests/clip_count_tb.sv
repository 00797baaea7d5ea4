// Clipped-subpixel count of the output stage

`timescale 1ns/1ps

module clip_count_tb;

  localparam int CLIP_MAX = 2097151;
  localparam int DEPTH = 20;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             gate_n = 1'b0;
  logic             in_valid = 1'b0;
  logic             in_status = 1'b0;
  logic [1:0]       in_flag = '0;
  logic [3:0][13:0] in_pix = '0;
  logic [3:0]       in_clip = '0;
  logic [63:0]      status_word = '0;
  logic             out_ready = 1'b1;
  logic             scan_en = 1'b0;

  wire              status_take;
  wire              credit_return;
  wire              out_valid;
  wire [63:0]       out_data;

  bwx_out_stage dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .gate_n        (gate_n),
    .in_valid      (in_valid),
    .in_status     (in_status),
    .in_flag       (in_flag),
    .in_pix        (in_pix),
    .in_clip       (in_clip),
    .status_word   (status_word),
    .status_take   (status_take),
    .credit_return (credit_return),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_ready     (out_ready),
    .scan_en       (scan_en)
  );

  always #0.5 clk = ~clk;

  // Reference count at the FIFO's write side, and the beats due at the port in order
  int          count = 0;
  logic [63:0] expected [$];
  bit          expected_status [$];
  int          token_counts [$];
  int          credits = DEPTH;
  int          beats_checked = 0;
  int          status_checked = 0;
  int          failures = 0;
  bit          ready_random = 1'b0;

  function automatic int clipped(logic [3:0] clip);
    return int'(clip[0]) + int'(clip[1]) + int'(clip[2]) + int'(clip[3]);
  endfunction

  function automatic void fail(string text);
    failures++;
    if (failures <= 20) begin
      $error("clip_count_tb: %s at %0t", text, $time);
    end
  endfunction

  // Check the port, then take the beat that enters the stage at this edge
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      count = 0;
      expected.delete();
      expected_status.delete();
      credits = DEPTH;
    end else begin
      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        check_port();
      end
      if (credit_return === 1'b1) begin
        credits++;
      end
      if (in_valid) begin
        if (status_take !== in_status) begin
          fail("status_take does not follow the token");
        end
        if (in_status) begin
          expected.push_back({21'(count), status_word[42:0]});
          expected_status.push_back(1'b1);
          token_counts.push_back(count);
          count = 0;
        end else begin
          expected.push_back({2'b00, in_pix[3], 2'b00, in_pix[2], 2'b00, in_pix[1], in_flag, in_pix[0]});
          expected_status.push_back(1'b0);
          count = (count + clipped(in_clip) > CLIP_MAX) ? CLIP_MAX : count + clipped(in_clip);
        end
      end
    end
  end

  function automatic void check_port();
    logic [63:0] beat;
    bit          status;
    if (expected.size() == 0) begin
      fail($sformatf("beat %h with none due", out_data));
      return;
    end
    beat = expected.pop_front();
    status = expected_status.pop_front();
    beats_checked++;
    if (status) begin
      status_checked++;
      if (out_data[63:43] !== beat[63:43]) begin
        fail($sformatf("status beat %0d carries CLIPPED %0d, expected %0d", status_checked, out_data[63:43],
                       beat[63:43]));
      end
      if (out_data[42:0] !== beat[42:0]) begin
        fail($sformatf("status beat %0d carries %h in bits 42:0, expected %h", status_checked, out_data[42:0],
                       beat[42:0]));
      end
    end else if (out_data !== beat) begin
      fail($sformatf("quad %h, expected %h", out_data, beat));
    end
  endfunction

  // Drop out_ready in a third of the cycles when asked
  always @(negedge clk) begin
    if (ready_random) begin
      out_ready = ($urandom % 3) != 0;
    end
  end

  // Offer beats on the falling edge, each once a credit is free. The flags of idle cycles and status
  // tokens carry noise that the count must ignore.
  task automatic offer(bit status, logic [3:0] clip);
    while (credits == 0) begin
      in_valid = 1'b0;
      @(negedge clk);
    end
    in_valid = 1'b1;
    in_status = status;
    in_clip = status ? 4'($urandom) : clip;
    in_flag = 2'($urandom);
    in_pix = {14'($urandom), 14'($urandom), 14'($urandom), 14'($urandom)};
    status_word = {$urandom, $urandom};
    credits--;
    @(negedge clk);
    in_valid = 1'b0;
    in_clip = 4'($urandom);
  endtask

  task automatic send_quads(int number, logic [3:0] clip);
    for (int i = 0; i < number; i++) begin
      offer(1'b0, clip);
    end
  endtask

  task automatic send_token(int due);
    offer(1'b1, '0);
    if (token_counts[$] != due) begin
      fail($sformatf("the reference holds %0d at the token, the sequence gives %0d", token_counts[$], due));
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      in_clip = 4'($urandom);
      @(negedge clk);
    end
  endtask

  // Let the port drain the stage
  task automatic drain();
    ready_random = 1'b0;
    out_ready = 1'b1;
    while (expected.size() > 0) begin
      @(negedge clk);
    end
    idle(4);
  endtask

  task automatic reset_pulse();
    rst_n = 1'b0;
    gate_n = 1'b0;
    idle(4);
    rst_n = 1'b1;
    gate_n = 1'b1;
    idle(2);
  endtask

  initial begin
    int due;
    logic [3:0] clip;

    $display("clip_count_tb: reset");
    idle(4);
    rst_n = 1'b1;
    gate_n = 1'b1;
    idle(2);
    send_token(0);

    $display("clip_count_tb: 524,288 quads to 2,097,150, just below the limit");
    send_quads(524287, 4'b1111);
    send_quads(1, 4'b0101);
    idle(3);
    send_token(2097150);
    drain();

    $display("clip_count_tb: to 2,097,151 and past it, held across stalls, idle cycles and 1,000 more quads");
    send_quads(524287, 4'b1111);
    send_quads(1, 4'b0011);
    send_quads(1, 4'b0100);
    send_quads(1, 4'b0001);
    send_quads(1, 4'b1111);
    idle(5);
    out_ready = 1'b0;
    while (credits > 0) begin
      send_quads(1, 4'b1010);
    end
    idle(30);
    out_ready = 1'b1;
    ready_random = 1'b1;
    for (int i = 0; i < 1000; i++) begin
      send_quads(1, 4'($urandom));
    end
    send_token(CLIP_MAX);

    $display("clip_count_tb: restart behind the saturated beat");
    send_token(0);
    send_quads(3, 4'b1111);
    send_quads(2, 4'b0000);
    send_quads(1, 4'b1000);
    send_token(13);
    drain();

    $display("clip_count_tb: the ISP reset clears the count");
    send_quads(100, 4'b1101);
    out_ready = 1'b0;
    while (credits > 4) begin
      send_quads(1, 4'b1111);
    end
    reset_pulse();
    out_ready = 1'b1;
    send_token(0);
    drain();

    // Random traffic with tokens between the quads and a random out_ready
    $display("clip_count_tb: random traffic");
    due = 0;
    ready_random = 1'b1;
    for (int i = 0; i < 20000; i++) begin
      if ($urandom % 50 == 0) begin
        send_token(due);
        due = 0;
      end else if ($urandom % 4 == 0) begin
        idle(1);
      end else begin
        clip = 4'($urandom);
        send_quads(1, clip);
        due += clipped(clip);
      end
    end
    send_token(due);
    drain();

    if (token_counts.size() != status_checked) begin
      fail($sformatf("%0d tokens sent, %0d status beats checked", token_counts.size(), status_checked));
    end
    if (failures == 0) begin
      $display("clip_count_tb: PASS, %0d beats and %0d status beats checked", beats_checked, status_checked);
    end else begin
      $display("clip_count_tb: FAIL, %0d errors", failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #3ms;
    fail("watchdog");
    $finish;
  end

endmodule
