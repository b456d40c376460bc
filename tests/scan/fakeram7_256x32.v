// Port-only model of the 256x32 SRAM macro for the scan shift simulation, which never reads it.
module fakeram7_256x32 (
  output [31:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [31:0] wd_in,
  input clk,
  input ce_in
);

  assign rd_out = 32'b0;

endmodule
