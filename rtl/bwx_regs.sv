// Configuration registers and status counters

module bwx_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        wr_en,
  input  logic [11:0] wr_addr,
  input  logic [15:0] wr_data,

  input  logic        in_copy,
  input  logic        in_cancel,
  output logic        in_pending,
  output logic [12:0] in_width,
  output logic [15:0] in_height,

  input  logic        out_copy,
  output logic [12:0] out_width,
  output logic [15:0] out_height,
  output logic [1:0]  out_cfa_phase,
  output logic [11:0] out_grid_sx,
  output logic [11:0] out_grid_sy,
  output logic [11:0] out_grid_rx,
  output logic [15:0] out_grid_ry,
  output logic        out_grid_en,

  input  logic        ev_bad_packet,
  input  logic        ev_grid_dropped,
  input  logic        ev_framing,
  input  logic        ev_abort,
  input  logic        ev_grid_applied,
  input  logic        status_take,
  output logic [63:0] status_word
);

  typedef struct packed {
    logic        grid_en;
    logic [12:0] width;
    logic [15:0] height;
    logic [1:0]  cfa_phase;
    logic [11:0] grid_sx;
    logic [11:0] grid_sy;
    logic [11:0] grid_rx;
    logic [15:0] grid_ry;
  } settings_t;

  localparam settings_t RESET_SETTINGS = '{
    grid_en:   1'b0,
    width:     13'd4096,
    height:    16'd3072,
    cfa_phase: 2'd0,
    grid_sx:   12'd172,
    grid_sy:   12'd192,
    grid_rx:   12'd762,
    grid_ry:   16'd341
  };

  settings_t shadow;
  settings_t input_side;
  settings_t output_side;

  // Write the shadow copy
  settings_t shadow_written;

  always_comb begin
    shadow_written = shadow;
    case (wr_addr)
      12'h000: shadow_written.grid_en = wr_data[0];
      12'h001: shadow_written.width = wr_data[12:0];
      12'h002: shadow_written.height = wr_data;
      12'h003: shadow_written.cfa_phase = wr_data[1:0];
      12'h004: shadow_written.grid_sx = wr_data[11:0];
      12'h005: shadow_written.grid_sy = wr_data[11:0];
      12'h006: shadow_written.grid_rx = wr_data[11:0];
      12'h007: shadow_written.grid_ry = wr_data;
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow <= RESET_SETTINGS;
    end else if (wr_en) begin
      shadow <= shadow_written;
    end
  end

  // Copy to the input side at the frame start beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_side <= RESET_SETTINGS;
    end else if (in_copy) begin
      input_side <= shadow;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_pending <= 1'b0;
    end else if (in_copy) begin
      in_pending <= 1'b1;
    end else if (out_copy || in_cancel) begin
      in_pending <= 1'b0;
    end
  end

  assign in_width = input_side.width;
  assign in_height = input_side.height;

  // Copy to the output side when the window begins the frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_side <= RESET_SETTINGS;
    end else if (out_copy) begin
      output_side <= input_side;
    end
  end

  assign out_grid_en = output_side.grid_en;
  assign out_width = output_side.width;
  assign out_height = output_side.height;
  assign out_cfa_phase = output_side.cfa_phase;
  assign out_grid_sx = output_side.grid_sx;
  assign out_grid_sy = output_side.grid_sy;
  assign out_grid_rx = output_side.grid_rx;
  assign out_grid_ry = output_side.grid_ry;

  logic [7:0]  bad_packets;
  logic [7:0]  dropped_grid_writes;
  logic [7:0]  framing_errors;
  logic        aborted;
  logic        grid_loaded;
  logic [11:0] frame_number;

  // Restart a counter at its own event when the status beat takes it, so no event is lost
  function automatic logic [7:0] count_event(logic [7:0] count, logic event_pulse, logic take);
    if (take) begin
      return {7'd0, event_pulse};
    end else if (event_pulse && count != 8'hff) begin
      return count + 8'd1;
    end else begin
      return count;
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_packets <= '0;
      dropped_grid_writes <= '0;
      framing_errors <= '0;
      aborted <= 1'b0;
      grid_loaded <= 1'b0;
      frame_number <= '0;
    end else begin
      bad_packets <= count_event(bad_packets, ev_bad_packet, status_take);
      dropped_grid_writes <= count_event(dropped_grid_writes, ev_grid_dropped, status_take);
      framing_errors <= count_event(framing_errors, ev_framing, status_take);
      aborted <= ev_abort | (aborted & !status_take);
      grid_loaded <= grid_loaded | ev_grid_applied;
      frame_number <= frame_number + {11'd0, status_take};
    end
  end

  // Assemble the status beat
  assign status_word = {
    21'd0,
    output_side.grid_en,
    aborted,
    grid_loaded,
    framing_errors,
    dropped_grid_writes,
    bad_packets,
    2'b11,
    2'b10,
    frame_number
  };

endmodule
