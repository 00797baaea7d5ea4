// Bronzewing-XTC top

module bronzewing #(
  parameter int LANES = 2
) (
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         rx_valid,
  input  logic [127:0] rx_data,
  output logic         rx_ready,

  input  logic         isp_clk,
  input  logic         isp_rst_n,
  output logic         out_valid,
  output logic [63:0]  out_data,
  input  logic         out_ready,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Own-domain resets
  logic isp_rst_n_s;
  logic rx_rst_n_s;
  logic isp_rst_n_sync;
  logic rx_rst_n_sync;

  bwx_reset_sync u_isp_reset_sync (
    .clk        (isp_clk),
    .rst_n_in   (isp_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (isp_rst_n_s),
    .rst_n_sync (isp_rst_n_sync)
  );

  bwx_reset_sync u_rx_reset_sync (
    .clk        (rx_clk),
    .rst_n_in   (rx_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (rx_rst_n_s),
    .rst_n_sync (rx_rst_n_sync)
  );

  // Cross-domain reset indications, asserted and released synchronously. They start at the synchronizer flops
  // rather than after the scan bypass, so that a clocked register launches them in every mode.
  logic isp_rst_n_in_rx_raw;
  logic rx_rst_n_in_isp_raw;
  logic isp_rst_n_in_rx;
  logic rx_rst_n_in_isp;

  bwx_sync #(.WIDTH(1), .STAGES(2)) u_isp_reset_to_rx (
    .clk (rx_clk),
    .d   (isp_rst_n_sync),
    .q   (isp_rst_n_in_rx_raw)
  );

  bwx_sync #(.WIDTH(1), .STAGES(2)) u_rx_reset_to_isp (
    .clk (isp_clk),
    .d   (rx_rst_n_sync),
    .q   (rx_rst_n_in_isp_raw)
  );

  // Hold the other domain's reset inactive in test mode
  assign isp_rst_n_in_rx = isp_rst_n_in_rx_raw | test_mode;
  assign rx_rst_n_in_isp = rx_rst_n_in_isp_raw | test_mode;

  // Close the receiver port as soon as isp_rst_n asserts. The indication above falls only two or three rx_clk
  // edges later, and beats taken in between would be flushed with the FIFO.
  logic isp_rst_n_rx_s;
  logic isp_rst_n_rx_sync;

  bwx_reset_sync u_isp_reset_rx_sync (
    .clk        (rx_clk),
    .rst_n_in   (isp_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (isp_rst_n_rx_s),
    .rst_n_sync (isp_rst_n_rx_sync)
  );

  logic       fifo_wr_rst_n;
  logic [1:0] fifo_wr_gate_n;
  logic       fifo_rd_rst_n;

  assign fifo_wr_rst_n = rx_rst_n_s & isp_rst_n_rx_s & isp_rst_n_in_rx;

  // Gate rx_ready straight from the synchronizer flops, past the scan bypass, to keep the reset-to-port paths short.
  // rx_rst_n's flop meets the ready flop at the FIFO's last gate, because its path has only 179 ps.
  assign fifo_wr_gate_n = {isp_rst_n_rx_sync & isp_rst_n_in_rx, rx_rst_n_sync};
  assign fifo_rd_rst_n = isp_rst_n_s & rx_rst_n_in_isp;

  // Input FIFO
  logic         fifo_valid;
  logic [127:0] fifo_data;
  logic         fifo_ready;

  bwx_rx_fifo u_rx_fifo (
    .wr_clk    (rx_clk),
    .wr_rst_n  (fifo_wr_rst_n),
    .wr_gate_n (fifo_wr_gate_n),
    .wr_valid  (rx_valid),
    .wr_data   (rx_data),
    .wr_ready  (rx_ready),
    .rd_clk    (isp_clk),
    .rd_rst_n  (fifo_rd_rst_n),
    .rd_valid  (fifo_valid),
    .rd_data   (fifo_data),
    .rd_ready  (fifo_ready),
    .scan_en   (scan_en)
  );

  // Stream splitter
  logic         reg_wr_en;
  logic [11:0]  reg_wr_addr;
  logic [15:0]  reg_wr_data;
  logic         settings_in_copy;
  logic         settings_in_cancel;
  logic         settings_in_pending;
  logic [12:0]  in_width;
  logic [15:0]  in_height;

  logic         ev_bad_packet;
  logic         ev_grid_dropped;
  logic         ev_framing;
  logic         ev_abort;
  logic         ev_grid_applied;

  logic         lb_wr_ready;
  logic         lb_wr_en;
  logic [8:0]   lb_wr_group;
  logic [127:0] lb_wr_data;
  logic         lb_line_push;
  logic         lb_line_first;
  logic         lb_line_drop;
  logic         frame_parity;
  logic         frame_abort;

  logic         grid_wr_en;
  logic         grid_wr_sel;
  logic [7:0]   grid_wr_addr;
  logic [255:0] grid_wr_data;

  logic         window_idle;
  logic         datapath_busy;
  logic         pipe_idle;

  assign pipe_idle = window_idle & ~datapath_busy;

  bwx_splitter u_splitter (
    .clk                 (isp_clk),
    .rst_n               (isp_rst_n_s),
    .rx_rst_n            (rx_rst_n_in_isp),
    .in_valid            (fifo_valid),
    .in_data             (fifo_data),
    .in_ready            (fifo_ready),
    .reg_wr_en           (reg_wr_en),
    .reg_wr_addr         (reg_wr_addr),
    .reg_wr_data         (reg_wr_data),
    .settings_in_copy    (settings_in_copy),
    .settings_in_cancel  (settings_in_cancel),
    .settings_in_pending (settings_in_pending),
    .in_width            (in_width),
    .in_height           (in_height),
    .ev_bad_packet       (ev_bad_packet),
    .ev_grid_dropped     (ev_grid_dropped),
    .ev_framing          (ev_framing),
    .ev_abort            (ev_abort),
    .ev_grid_applied     (ev_grid_applied),
    .lb_wr_ready         (lb_wr_ready),
    .lb_wr_en            (lb_wr_en),
    .lb_wr_group         (lb_wr_group),
    .lb_wr_data          (lb_wr_data),
    .lb_line_push        (lb_line_push),
    .lb_line_first       (lb_line_first),
    .lb_line_drop        (lb_line_drop),
    .frame_parity        (frame_parity),
    .frame_abort         (frame_abort),
    .grid_wr_en          (grid_wr_en),
    .grid_wr_sel         (grid_wr_sel),
    .grid_wr_addr        (grid_wr_addr),
    .grid_wr_data        (grid_wr_data),
    .pipe_idle           (pipe_idle)
  );

  // Registers and status counters
  logic         settings_out_copy;
  logic [12:0]  out_width;
  logic [15:0]  out_height;
  logic [1:0]   out_cfa_phase;
  logic [11:0]  out_grid_sx;
  logic [11:0]  out_grid_sy;
  logic [11:0]  out_grid_rx;
  logic [15:0]  out_grid_ry;
  logic         out_grid_en;
  logic         status_take;
  logic [63:0]  status_word;

  bwx_regs u_regs (
    .clk                 (isp_clk),
    .rst_n               (isp_rst_n_s),
    .wr_en               (reg_wr_en),
    .wr_addr             (reg_wr_addr),
    .wr_data             (reg_wr_data),
    .in_copy             (settings_in_copy),
    .in_cancel           (settings_in_cancel),
    .in_pending          (settings_in_pending),
    .in_width            (in_width),
    .in_height           (in_height),
    .out_copy            (settings_out_copy),
    .out_width           (out_width),
    .out_height          (out_height),
    .out_cfa_phase       (out_cfa_phase),
    .out_grid_sx         (out_grid_sx),
    .out_grid_sy         (out_grid_sy),
    .out_grid_rx         (out_grid_rx),
    .out_grid_ry         (out_grid_ry),
    .out_grid_en         (out_grid_en),
    .ev_bad_packet       (ev_bad_packet),
    .ev_grid_dropped     (ev_grid_dropped),
    .ev_framing          (ev_framing),
    .ev_abort            (ev_abort),
    .ev_grid_applied     (ev_grid_applied),
    .status_take         (status_take),
    .status_word         (status_word)
  );

  // Line buffers and window
  logic                 lb_rd_en;
  logic [3:0][2:0]      lb_rd_buf;
  logic [8:0]           lb_rd_group;
  logic [3:0][127:0]    lb_rd_data;
  logic                 lb_release;
  logic [2:0]           lb_count;
  logic [2:0]           lb_tail;
  logic [5:0]           lb_first;
  logic [5:0]           lb_parity;

  bwx_line_buffers u_line_buffers (
    .clk          (isp_clk),
    .rst_n        (isp_rst_n_s),
    .scan_en      (scan_en),
    .wr_ready     (lb_wr_ready),
    .wr_en        (lb_wr_en),
    .wr_group     (lb_wr_group),
    .wr_data      (lb_wr_data),
    .line_push    (lb_line_push),
    .line_first   (lb_line_first),
    .line_parity  (frame_parity),
    .line_drop    (lb_line_drop),
    .rd_en        (lb_rd_en),
    .rd_buf       (lb_rd_buf),
    .rd_group     (lb_rd_group),
    .rd_data      (lb_rd_data),
    .release_line (lb_release),
    .count        (lb_count),
    .tail         (lb_tail),
    .first        (lb_first),
    .parity       (lb_parity)
  );

  logic                 coef_row_start;
  logic                 coef_row_first;
  logic                 coef_row_ready;
  logic                 coef_issue;
  logic [10:0]          coef_qx;

  logic                 win_valid;
  logic                 win_status;
  logic [1:0]           win_flag;
  logic [3:0][13:0]     win_p;
  logic [3:0][1:0][13:0] win_n;
  logic                 credit_return;

  bwx_window #(.LANES(LANES)) u_window (
    .clk            (isp_clk),
    .rst_n          (isp_rst_n_s),
    .settings_pending (settings_in_pending),
    .settings_copy  (settings_out_copy),
    .width          (out_width),
    .height         (out_height),
    .frame_abort    (frame_abort),
    .abort_parity   (frame_parity),
    .lb_rd_en       (lb_rd_en),
    .lb_rd_buf      (lb_rd_buf),
    .lb_rd_group    (lb_rd_group),
    .lb_rd_data     (lb_rd_data),
    .lb_release     (lb_release),
    .lb_count       (lb_count),
    .lb_tail        (lb_tail),
    .lb_first       (lb_first),
    .lb_parity      (lb_parity),
    .coef_row_start (coef_row_start),
    .coef_row_first (coef_row_first),
    .coef_row_ready (coef_row_ready),
    .coef_issue     (coef_issue),
    .coef_qx        (coef_qx),
    .credit_return  (credit_return),
    .win_valid      (win_valid),
    .win_status     (win_status),
    .win_flag       (win_flag),
    .win_p          (win_p),
    .win_n          (win_n),
    .idle           (window_idle)
  );

  // Coefficient engine
  logic [15:0][11:0] coef_m;
  logic [7:0][11:0]  coef_w;
  logic [3:0][11:0]  coef_g;
  logic [3:0][11:0]  coef_o;

  bwx_coef_engine u_coef_engine (
    .clk          (isp_clk),
    .rst_n        (isp_rst_n_s),
    .scan_en      (scan_en),
    .cfa_phase    (out_cfa_phase),
    .grid_sx      (out_grid_sx),
    .grid_sy      (out_grid_sy),
    .grid_rx      (out_grid_rx),
    .grid_ry      (out_grid_ry),
    .grid_en      (out_grid_en),
    .row_start    (coef_row_start),
    .row_first    (coef_row_first),
    .row_ready    (coef_row_ready),
    .issue        (coef_issue),
    .issue_qx     (coef_qx),
    .coef_m       (coef_m),
    .coef_w       (coef_w),
    .coef_g       (coef_g),
    .coef_o       (coef_o),
    .grid_wr_en   (grid_wr_en),
    .grid_wr_sel  (grid_wr_sel),
    .grid_wr_addr (grid_wr_addr),
    .grid_wr_data (grid_wr_data)
  );

  // Correction datapath
  logic             dp_valid;
  logic             dp_status;
  logic [1:0]       dp_flag;
  logic [3:0][13:0] dp_pix;

  bwx_correct #(.LANES(LANES)) u_correct (
    .clk        (isp_clk),
    .rst_n      (isp_rst_n_s),
    .in_valid   (win_valid),
    .in_status  (win_status),
    .in_flag    (win_flag),
    .in_p       (win_p),
    .in_n       (win_n),
    .coef_m     (coef_m),
    .coef_w     (coef_w),
    .coef_g     (coef_g),
    .coef_o     (coef_o),
    .out_valid  (dp_valid),
    .out_status (dp_status),
    .out_flag   (dp_flag),
    .out_pix    (dp_pix),
    .busy       (datapath_busy)
  );

  // Output stage
  // Gate out_valid straight from the synchronizer flop, like rx_ready
  bwx_out_stage u_out_stage (
    .clk           (isp_clk),
    .rst_n         (isp_rst_n_s),
    .gate_n        (isp_rst_n_sync),
    .in_valid      (dp_valid),
    .in_status     (dp_status),
    .in_flag       (dp_flag),
    .in_pix        (dp_pix),
    .status_word   (status_word),
    .status_take   (status_take),
    .credit_return (credit_return),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_ready     (out_ready),
    .scan_en       (scan_en)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Check the latency bound
  // A beat holds its credit from the cycle it leaves the window register until
  // two cycles after the port takes it, and credits come back in issue order.
  // Once the port has been empty and out_ready has stayed high since, no beat
  // waits in the output FIFO, so every beat still holding a credit must have
  // left the window register within the last 16 cycles. That is 14 cycles to
  // out_valid. The credit count is read from the window because no net of this
  // level carries it.
  latency_bound: assert property (@(posedge isp_clk) disable iff (!isp_rst_n_s)
    !((!$past(out_valid, 16) || !$past(out_valid, 17))
      && out_ready && $past(out_ready, 1) && $past(out_ready, 2) && $past(out_ready, 3)
      && $past(out_ready, 4) && $past(out_ready, 5) && $past(out_ready, 6) && $past(out_ready, 7)
      && $past(out_ready, 8) && $past(out_ready, 9) && $past(out_ready, 10) && $past(out_ready, 11)
      && $past(out_ready, 12) && $past(out_ready, 13) && $past(out_ready, 14) && $past(out_ready, 15)
      && $past(out_ready, 16) && $past(out_ready, 17)
      && u_window.CREDITS - u_window.credits > $countones({
        win_valid, $past(win_valid, 1), $past(win_valid, 2), $past(win_valid, 3),
        $past(win_valid, 4), $past(win_valid, 5), $past(win_valid, 6), $past(win_valid, 7),
        $past(win_valid, 8), $past(win_valid, 9), $past(win_valid, 10), $past(win_valid, 11),
        $past(win_valid, 12), $past(win_valid, 13), $past(win_valid, 14), $past(win_valid, 15)
      })))
    else $error("a beat took more than 14 cycles from the window register to out_valid");

endmodule
