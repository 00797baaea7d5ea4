// Grid SRAM wrapper

module bwx_sram_256x256 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic ram_clk;

  // Clock the macro only in cycles with a read or a write. Its clock pin is charged on every edge, accessed or
  // not, and the macro holds rd_out between accesses.
  bwx_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gated_clk   (ram_clk)
  );

  fakeram7_256x256 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
