// Simulation model of fakeram7_256x256

module fakeram7_256x256 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [7:0]     addr_in,
  input  logic [255:0]  wd_in,
  output logic [255:0]  rd_out
);

  logic [255:0] mem [0:255];

  // Write through the port, read the old word; no access leaves the output unknown
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
