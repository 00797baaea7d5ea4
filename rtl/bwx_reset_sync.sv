// Reset synchronizer

module bwx_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic rst_n_sync
);

  logic meta_active;
  logic hold_active;
  logic test_mode_n;

  // Assert asynchronously, release on the second edge. The stages hold the reset as active high, so that the
  // flops' inverting output gives the active-low reset with no inverter on the port gating path.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta_active <= 1'b1;
      hold_active <= 1'b1;
    end else begin
      meta_active <= 1'b0;
      hold_active <= meta_active;
    end
  end

  assign rst_n_sync = ~hold_active;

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
    .B2 (rst_n_sync),
    .Y  (rst_n_out)
  );

endmodule
