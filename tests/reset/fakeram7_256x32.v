// Four-state model of the 256x32 macro: an unknown control corrupts what it could have written.
module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [31:0] wd_in,
  input clk,
  input ce_in
);

  reg [31:0] memory [0:255];
  integer index;

  // A write returns the word it replaces, and a cycle without ce_in leaves no data
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 32'bx;
    end else if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      rd_out <= memory[addr_in];
      memory[addr_in] <= wd_in;
    end else begin
      rd_out <= 32'bx;
      if (we_in !== 1'b0 && !$isunknown(addr_in)) begin
        memory[addr_in] <= 32'bx;
      end else if (we_in !== 1'b0) begin
        for (index = 0; index < 256; index = index + 1) begin
          memory[index] <= 32'bx;
        end
      end
    end
  end

endmodule
