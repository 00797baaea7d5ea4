// Reset synchronizer

module bwx_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta_q;
  logic sync_q;
  logic test_mode_n;

  // Assert asynchronously, release on the second edge
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // Bypass for scan with kit cells, so that test_mode = 0 cuts the port reset off by case analysis.
  // A synthesized multiplexer keeps a consensus term through which the raw reset still reaches every register.
  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (test_mode_n),
    .B2 (sync_q),
    .Y  (rst_n_out)
  );

endmodule
