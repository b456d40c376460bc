// Four-state model of the 128x64 macro: an unknown control corrupts what it could have written.
module fakeram7_128x64 (
  output reg [63:0] rd_out,
  input [6:0] addr_in,
  input we_in,
  input [63:0] wd_in,
  input clk,
  input ce_in
);

  reg [63:0] memory [0:127];
  integer index;

  // A write returns the word it replaces, and the output holds through a cycle without ce_in
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= rd_out;
    end else if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      rd_out <= memory[addr_in];
      memory[addr_in] <= wd_in;
    end else begin
      rd_out <= 64'bx;
      if (we_in !== 1'b0 && !$isunknown(addr_in)) begin
        memory[addr_in] <= 64'bx;
      end else if (we_in !== 1'b0) begin
        for (index = 0; index < 128; index = index + 1) begin
          memory[index] <= 64'bx;
        end
      end
    end
  end

endmodule
