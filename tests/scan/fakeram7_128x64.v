// Port-only model of the 128x64 SRAM macro for the scan shift simulation, which never reads it.
module fakeram7_128x64 (
  output [63:0] rd_out,
  input [6:0] addr_in,
  input we_in,
  input [63:0] wd_in,
  input clk,
  input ce_in
);

  assign rd_out = 64'b0;

endmodule
